module cpb_regs_read_phase
  import cpb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [16*NUM_VC-1:0]  reg_region_base,
  output logic [16*NUM_VC-1:0]  reg_region_size,
  output logic [19:0]           reg_credit_init,
  output logic [4*SEQ_W-1:0]    reg_link_seq_init,
  input  logic                  cfg_loaded,
  input  logic [3:0]            cfg_rejected,
  input  logic [3:0]            phase_error,
  input  logic [4*COUNT_W-1:0]  flits_in,
  input  logic [4*COUNT_W-1:0]  flits_out,
  input  logic [4*COUNT_W-1:0]  crc_errors,
  input  logic [4*COUNT_W-1:0]  replays,
  input  logic [4*COUNT_W-1:0]  link_errors
);

  logic [31:0] read_data;
  logic        read_phase_q;

  cpb_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (read_data),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .reg_region_base   (reg_region_base),
    .reg_region_size   (reg_region_size),
    .reg_credit_init   (reg_credit_init),
    .reg_link_seq_init (reg_link_seq_init),
    .cfg_loaded        (cfg_loaded),
    .cfg_rejected      (cfg_rejected),
    .phase_error       (phase_error),
    .flits_in          (flits_in),
    .flits_out         (flits_out),
    .crc_errors        (crc_errors),
    .replays           (replays),
    .link_errors       (link_errors)
  );

  // read data phase
  // It starts on an edge that takes a read and ends on the next edge with ahb_hready high. A
  // reset of the block ends it too, because no transfer is taken while the block is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase_q <= 1'b0;
    end else if (ahb_hready) begin
      read_phase_q <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    end
  end

  assign ahb_hrdata = read_phase_q ? read_data : 32'd0;

endmodule
