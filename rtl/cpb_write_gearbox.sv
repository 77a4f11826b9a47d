module cpb_write_gearbox
  import cpb_pkg::*;
(
  input  logic                    clk_root,
  input  logic                    clk_d2,
  input  logic                    rst_n,

  // beats from the ingress on CK_ROOT
  input  logic [BEAT_W-1:0]       beat_data,
  input  logic                    beat_valid,
  input  logic                    beat_odd,

  // slot of the flit being written, from the allocator
  input  logic [SLOT_W-1:0]       write_slot,
  input  logic                    write_slot_valid,

  output logic [WORD_W-1:0]       buf_wr_data,
  output logic [BUF_ADDR_W-1:0]   buf_wr_addr,
  output logic                    buf_wr_en
);

  localparam int WORD_INDEX_W = BUF_ADDR_W - SLOT_W;

  // beat pairing on CK_ROOT
  logic [BEAT_W-1:0] low_q;
  logic [BEAT_W-1:0] high_q;
  logic              late_q;

  always_ff @(posedge clk_root) begin
    if (beat_valid & ~beat_odd) begin
      low_q <= beat_data;
    end
    high_q <= beat_data;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      late_q <= 1'b0;
    end else begin
      late_q <= beat_valid & beat_odd;
    end
  end

  // a CK_D2 edge closes every other CK_ROOT cycle, so an odd beat is taken
  // either straight from the input register or, one cycle later, from high_q
  logic                    word_ready;
  logic [BEAT_W-1:0]       word_high;
  logic [WORD_INDEX_W-1:0] word_index_q;

  assign word_ready = (beat_valid & beat_odd) | late_q;
  assign word_high = late_q ? high_q : beat_data;

  // buffer write port on CK_D2
  always_ff @(posedge clk_d2) begin
    buf_wr_data <= {word_high, low_q};
    buf_wr_addr <= {write_slot, word_index_q};
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      buf_wr_en <= 1'b0;
      word_index_q <= '0;
    end else begin
      buf_wr_en <= word_ready & write_slot_valid;
      if (word_ready) begin
        word_index_q <= word_index_q + WORD_INDEX_W'(1);
      end
    end
  end

endmodule
