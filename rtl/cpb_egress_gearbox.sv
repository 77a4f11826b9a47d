module cpb_egress_gearbox
  import cpb_pkg::*;
(
  input  logic                  clk_d2,
  input  logic                  clk_d4,
  input  logic                  rst_n,
  input  logic                  tx_enable,
  input  logic                  d2_first,
  input  logic [SEQ_W-1:0]      link_seq_init,

  // read requests and data
  input  logic                  rd_valid,
  input  logic [1:0]            rd_beat,
  input  logic [SEQ_W-1:0]      rd_seq,
  input  logic [WORD_W-1:0]     buf_rd_data,

  // PCS stream
  output logic [PCS_W-1:0]      pcs_tx_data,
  output logic                  pcs_tx_valid,
  input  logic                  pcs_tx_ready,

  // progress towards scheduler and ledger
  output logic                  beat_release,
  output logic [SEQ_W-1:0]      sent_seq,
  output logic                  flit_sent
);

  localparam int CRC_W = 32;
  localparam int FIFO_DEPTH = 3;
  localparam int CRC_BEAT_LSB = CRC_LSB % PCS_W;

  // crc over one beat
  // Entry b of row i is the effect of beat bit b on bit i of the register after all
  // PCS_W bits. A set bit entering at b adds CRC_POLY, which then shifts through the
  // remaining PCS_W - 1 - b steps with zero data.
  function automatic logic [CRC_W-1:0][PCS_W-1:0] crc_matrix();
    logic [CRC_W-1:0][PCS_W-1:0] matrix;
    logic [CRC_W-1:0]            column;
    column = CRC_POLY;
    for (int b = PCS_W - 1; b >= 0; b--) begin
      for (int i = 0; i < CRC_W; i++) begin
        matrix[i][b] = column[i];
      end
      column = {column[CRC_W-2:0], 1'b0} ^ (column[CRC_W-1] ? CRC_POLY : '0);
    end
    return matrix;
  endfunction

  localparam logic [CRC_W-1:0][PCS_W-1:0] CRC_MATRIX = crc_matrix();

  // link numbers count from the configured start, pointers from 0
  logic [SEQ_W-1:0] link_init_q;

  always_ff @(posedge clk_d4) begin
    link_init_q <= link_seq_init;
  end

  // word pairing
  logic [WORD_W-1:0] even_word_q;
  logic [WORD_W-1:0] odd_word_q;
  logic              beat_valid_q;
  logic [1:0]        beat_index_q;
  logic [SEQ_W-1:0]  beat_seq_q;

  always_ff @(posedge clk_d4) begin
    if (rd_valid) begin
      even_word_q <= buf_rd_data;
      beat_index_q <= rd_beat;
      beat_seq_q <= rd_seq;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (d2_first && beat_valid_q) begin
      odd_word_q <= buf_rd_data;
    end
  end

  // sequence rewrite and crc
  // The register value enters as the first 32 message bits, reversed, which is the
  // same linear map as running the register through the beat.
  logic [PCS_W-1:0]  beat;
  logic [PCS_W-1:0]  message;
  logic [CRC_W-1:0]  crc_seed;
  logic [CRC_W-1:0]  crc_next;
  logic [PCS_W-1:0]  out_beat;
  logic [CRC_W-1:0]  crc_q;

  always_comb begin
    beat = {odd_word_q, even_word_q};
    if (beat_index_q == 2'd0) begin
      beat[SEQ_LSB +: SEQ_W] = beat_seq_q + link_init_q;
    end

    message = beat;
    if (beat_index_q == 2'd3) begin
      message[CRC_BEAT_LSB +: CRC_W] = '0;
    end
    crc_seed = (beat_index_q == 2'd0) ? CRC_INIT : crc_q;
    for (int j = 0; j < CRC_W; j++) begin
      message[j] = message[j] ^ crc_seed[CRC_W-1-j];
    end

    for (int i = 0; i < CRC_W; i++) begin
      crc_next[i] = ^(message & CRC_MATRIX[i]);
    end

    out_beat = beat;
    if (beat_index_q == 2'd3) begin
      out_beat[CRC_BEAT_LSB +: CRC_W] = crc_next;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (beat_valid_q) begin
      crc_q <= crc_next;
    end
  end

  // beat fifo
  logic [PCS_W-1:0] fifo_q [FIFO_DEPTH];
  logic [1:0]       fifo_write_q;
  logic [1:0]       fifo_read_q;
  logic [1:0]       fifo_count_q;
  logic             fifo_empty;
  logic             fifo_push;
  logic             fifo_pop;

  assign fifo_empty = fifo_count_q == 2'd0;
  assign fifo_pop = pcs_tx_ready && !fifo_empty;
  assign fifo_push = beat_valid_q && !(pcs_tx_ready && fifo_empty);

  always_ff @(posedge clk_d4) begin
    if (fifo_push) begin
      fifo_q[fifo_write_q] <= out_beat;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= (fifo_write_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= (fifo_read_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // output register, loaded whenever the PCS is ready
  logic [PCS_W-1:0] tx_data_q;
  logic             tx_valid_q;
  logic             beat_release_q;

  always_ff @(posedge clk_d4) begin
    if (pcs_tx_ready) begin
      tx_data_q <= fifo_empty ? out_beat : fifo_q[fifo_read_q];
    end
  end

  always_ff @(posedge clk_d4) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      beat_release_q <= 1'b0;
    end else begin
      if (pcs_tx_ready) begin
        tx_valid_q <= beat_valid_q || !fifo_empty;
      end
      beat_release_q <= pcs_tx_ready && (beat_valid_q || !fifo_empty);
    end
  end

  // the CK_D4 valid keeps its value while the divider is held in reset
  assign pcs_tx_valid = tx_valid_q && tx_enable;
  assign pcs_tx_data = tx_data_q;
  assign beat_release = beat_release_q;

  // sent flits
  logic             transfer;
  logic [1:0]       tx_beat_q;
  logic [SEQ_W-1:0] sent_seq_q;
  logic             flit_sent_q;

  assign transfer = pcs_tx_valid && pcs_tx_ready;

  always_ff @(posedge clk_d4) begin
    if (!rst_n) begin
      tx_beat_q <= 2'd0;
      sent_seq_q <= '0;
      flit_sent_q <= 1'b0;
    end else begin
      if (transfer) begin
        tx_beat_q <= tx_beat_q + 2'd1;
      end
      if (transfer && tx_beat_q == 2'd0 && tx_data_q[SEQ_LSB +: SEQ_W] == sent_seq_q + link_init_q) begin
        sent_seq_q <= sent_seq_q + SEQ_W'(1);
      end
      flit_sent_q <= transfer && tx_beat_q == 2'd0;
    end
  end

  assign sent_seq = sent_seq_q;
  assign flit_sent = flit_sent_q;

endmodule
