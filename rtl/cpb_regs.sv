module cpb_regs
  import cpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // bus
  input  logic                  ahb_hsel,
  // only whole words are decoded and no field reaches bit 12
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [11:0]           ahb_haddr, /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [1:0]            ahb_htrans, /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [2:0]            ahb_hsize, /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [31:0]           ahb_hwdata, /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // configuration of the four ports
  output logic [16*NUM_VC-1:0]  reg_region_base,
  output logic [16*NUM_VC-1:0]  reg_region_size,
  output logic [19:0]           reg_credit_init,
  output logic [4*SEQ_W-1:0]    reg_link_seq_init,

  // status from the crossing
  input  logic                  cfg_loaded,
  input  logic [3:0]            phase_error,
  input  logic [4*COUNT_W-1:0]  flits_in,
  input  logic [4*COUNT_W-1:0]  flits_out,
  input  logic [4*COUNT_W-1:0]  crc_errors,
  input  logic [4*COUNT_W-1:0]  replays,
  input  logic [4*COUNT_W-1:0]  link_errors
);

  // word offsets
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] PARAMS_WORD = 6'h02;
  localparam logic [5:0] CREDIT_INIT_WORD = 6'h08;
  localparam logic [5:0] LINK_SEQ_INIT_WORD = 6'h09;
  localparam logic [5:0] FLITS_IN_WORD = 6'h10;
  localparam logic [5:0] FLITS_OUT_WORD = 6'h11;
  localparam logic [5:0] CRC_ERRORS_WORD = 6'h12;
  localparam logic [5:0] REPLAYS_WORD = 6'h13;
  localparam logic [5:0] LINK_ERRORS_WORD = 6'h14;

  localparam logic [31:0] ID_VALUE = 32'h4350_4201;
  localparam logic [31:0] PARAMS_VALUE = 32'(NUM_VC) | 32'(SLOTS) << 8;

  logic                 transfer;
  logic                 write_q;
  logic [9:0]           addr_q;
  logic [3:0]           addr_block;
  logic [5:0]           addr_word;
  logic [16*NUM_VC-1:0] region_base_q;
  logic [16*NUM_VC-1:0] region_size_q;
  logic [19:0]          credit_init_q;
  logic [4*SEQ_W-1:0]   link_seq_init_q;
  logic [3:0]           phase_error_q;
  logic [3:0]           phase_error_clear;
  logic [31:0]          read_data;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      write_q <= transfer && ahb_hwrite && ahb_hsize[2:1] != 2'b00;
      if (transfer) begin
        addr_q <= ahb_haddr[11:2];
      end
    end
  end

  assign addr_block = addr_q[9:6];
  assign addr_word = addr_q[5:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        for (int vc = 0; vc < NUM_VC; vc++) begin
          region_base_q[4*(NUM_VC*port+vc) +: 4] <= 4'(vc);
          region_size_q[4*(NUM_VC*port+vc) +: 4] <= 4'd1;
        end
        credit_init_q[5*port +: 5] <= 5'(SLOTS - NUM_VC);
        link_seq_init_q[SEQ_W*port +: SEQ_W] <= '0;
      end
    end else if (write_q) begin
      for (int port = 0; port < 4; port++) begin
        for (int vc = 0; vc < NUM_VC; vc++) begin
          if (addr_block == 4'(port + 1) && addr_word == 6'(vc)) begin
            region_base_q[4*(NUM_VC*port+vc) +: 4] <= ahb_hwdata[3:0];
            region_size_q[4*(NUM_VC*port+vc) +: 4] <= ahb_hwdata[11:8];
          end
        end
        if (addr_block == 4'(port + 1) && addr_word == CREDIT_INIT_WORD) begin
          credit_init_q[5*port +: 5] <= ahb_hwdata[4:0];
        end
        if (addr_block == 4'(port + 1) && addr_word == LINK_SEQ_INIT_WORD) begin
          link_seq_init_q[SEQ_W*port +: SEQ_W] <= ahb_hwdata[SEQ_W-1:0];
        end
      end
    end
  end

  assign reg_region_base = region_base_q;
  assign reg_region_size = region_size_q;
  assign reg_credit_init = credit_init_q;
  assign reg_link_seq_init = link_seq_init_q;

  // phase error, sticky
  // a mismatch in the cycle of a clear sets the bit again
  assign phase_error_clear = {4{write_q && addr_block == 4'd0 && addr_word == STATUS_WORD}} & ahb_hwdata[7:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_error_q <= 4'd0;
    end else begin
      phase_error_q <= phase_error | (phase_error_q & ~phase_error_clear);
    end
  end

  // read data
  always_comb begin
    read_data = 32'd0;
    if (addr_block == 4'd0) begin
      case (addr_word)
        6'h00: read_data = ID_VALUE;
        STATUS_WORD: read_data = {24'd0, phase_error_q, {4{cfg_loaded}}};
        PARAMS_WORD: read_data = PARAMS_VALUE;
        default: read_data = 32'd0;
      endcase
    end
    for (int port = 0; port < 4; port++) begin
      if (addr_block == 4'(port + 1)) begin
        for (int vc = 0; vc < NUM_VC; vc++) begin
          if (addr_word == 6'(vc)) begin
            read_data = {20'd0, region_size_q[4*(NUM_VC*port+vc) +: 4], 4'd0, region_base_q[4*(NUM_VC*port+vc) +: 4]};
          end
        end
        case (addr_word)
          CREDIT_INIT_WORD: read_data = {27'd0, credit_init_q[5*port +: 5]};
          LINK_SEQ_INIT_WORD: read_data = 32'(link_seq_init_q[SEQ_W*port +: SEQ_W]);
          FLITS_IN_WORD: read_data = flits_in[COUNT_W*port +: COUNT_W];
          FLITS_OUT_WORD: read_data = flits_out[COUNT_W*port +: COUNT_W];
          CRC_ERRORS_WORD: read_data = crc_errors[COUNT_W*port +: COUNT_W];
          REPLAYS_WORD: read_data = replays[COUNT_W*port +: COUNT_W];
          LINK_ERRORS_WORD: read_data = link_errors[COUNT_W*port +: COUNT_W];
          default: ;
        endcase
      end
    end
  end

  assign ahb_hrdata = read_data;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
