`timescale 1ns/1ps

module cpb_top_d32
  import cpb_pkg::*;
(
  input  logic                      ck_root,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      tck,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [35:0]               scan_in,
  output logic [35:0]               scan_out,

  // port 0
  input  logic [BEAT_W-1:0]         die0_flit_data,
  input  logic                      die0_flit_valid,
  output logic                      die0_flit_ready,
  output logic                      die0_retry_valid,
  output logic [SEQ_W-1:0]          die0_retry_seq,
  output logic                      die0_credit_valid,
  output logic [VC_W-1:0]           die0_credit_vc,
  output logic                      die0_credit_shared,
  output logic [PCS_W-1:0]          pcs0_tx_data,
  output logic                      pcs0_tx_valid,
  input  logic                      pcs0_tx_ready,
  input  logic [63:0]               far0_ack_word,
  input  logic                      far0_ack_valid,

  // port 1
  input  logic [BEAT_W-1:0]         die1_flit_data,
  input  logic                      die1_flit_valid,
  output logic                      die1_flit_ready,
  output logic                      die1_retry_valid,
  output logic [SEQ_W-1:0]          die1_retry_seq,
  output logic                      die1_credit_valid,
  output logic [VC_W-1:0]           die1_credit_vc,
  output logic                      die1_credit_shared,
  output logic [PCS_W-1:0]          pcs1_tx_data,
  output logic                      pcs1_tx_valid,
  input  logic                      pcs1_tx_ready,
  input  logic [63:0]               far1_ack_word,
  input  logic                      far1_ack_valid,

  // port 2
  input  logic [BEAT_W-1:0]         die2_flit_data,
  input  logic                      die2_flit_valid,
  output logic                      die2_flit_ready,
  output logic                      die2_retry_valid,
  output logic [SEQ_W-1:0]          die2_retry_seq,
  output logic                      die2_credit_valid,
  output logic [VC_W-1:0]           die2_credit_vc,
  output logic                      die2_credit_shared,
  output logic [PCS_W-1:0]          pcs2_tx_data,
  output logic                      pcs2_tx_valid,
  input  logic                      pcs2_tx_ready,
  input  logic [63:0]               far2_ack_word,
  input  logic                      far2_ack_valid,

  // port 3
  input  logic [BEAT_W-1:0]         die3_flit_data,
  input  logic                      die3_flit_valid,
  output logic                      die3_flit_ready,
  output logic                      die3_retry_valid,
  output logic [SEQ_W-1:0]          die3_retry_seq,
  output logic                      die3_credit_valid,
  output logic [VC_W-1:0]           die3_credit_vc,
  output logic                      die3_credit_shared,
  output logic [PCS_W-1:0]          pcs3_tx_data,
  output logic                      pcs3_tx_valid,
  input  logic                      pcs3_tx_ready,
  input  logic [63:0]               far3_ack_word,
  input  logic                      far3_ack_valid,

  // link-training pass-through
  input  logic [287:0]              lt_in,
  output logic [287:0]              lt_out,

  // register block
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp
);

  // outputs of the power-recovered build
  logic [35:0]               lp_scan_out;

  logic                      lp_die0_flit_ready;
  logic                      lp_die0_retry_valid;
  logic [SEQ_W-1:0]          lp_die0_retry_seq;
  logic                      lp_die0_credit_valid;
  logic [VC_W-1:0]           lp_die0_credit_vc;
  logic                      lp_die0_credit_shared;
  logic [PCS_W-1:0]          lp_pcs0_tx_data;
  logic                      lp_pcs0_tx_valid;

  logic                      lp_die1_flit_ready;
  logic                      lp_die1_retry_valid;
  logic [SEQ_W-1:0]          lp_die1_retry_seq;
  logic                      lp_die1_credit_valid;
  logic [VC_W-1:0]           lp_die1_credit_vc;
  logic                      lp_die1_credit_shared;
  logic [PCS_W-1:0]          lp_pcs1_tx_data;
  logic                      lp_pcs1_tx_valid;

  logic                      lp_die2_flit_ready;
  logic                      lp_die2_retry_valid;
  logic [SEQ_W-1:0]          lp_die2_retry_seq;
  logic                      lp_die2_credit_valid;
  logic [VC_W-1:0]           lp_die2_credit_vc;
  logic                      lp_die2_credit_shared;
  logic [PCS_W-1:0]          lp_pcs2_tx_data;
  logic                      lp_pcs2_tx_valid;

  logic                      lp_die3_flit_ready;
  logic                      lp_die3_retry_valid;
  logic [SEQ_W-1:0]          lp_die3_retry_seq;
  logic                      lp_die3_credit_valid;
  logic [VC_W-1:0]           lp_die3_credit_vc;
  logic                      lp_die3_credit_shared;
  logic [PCS_W-1:0]          lp_pcs3_tx_data;
  logic                      lp_pcs3_tx_valid;

  logic [287:0]              lp_lt_out;
  logic [31:0]               lp_ahb_hrdata;
  logic                      lp_ahb_hreadyout;
  logic                      lp_ahb_hresp;

  // Both builds take every input by name and the derivative drives the ports. A port that the pair
  // lacks, or an output of the power-recovered build left on a port, stops the elaboration.
  ref_cpb_top_d32 u_ref (.*);

  lp_cpb_top_d32lp u_lp (
    .*,
    .scan_out           (lp_scan_out),

    .die0_flit_ready    (lp_die0_flit_ready),
    .die0_retry_valid   (lp_die0_retry_valid),
    .die0_retry_seq     (lp_die0_retry_seq),
    .die0_credit_valid  (lp_die0_credit_valid),
    .die0_credit_vc     (lp_die0_credit_vc),
    .die0_credit_shared (lp_die0_credit_shared),
    .pcs0_tx_data       (lp_pcs0_tx_data),
    .pcs0_tx_valid      (lp_pcs0_tx_valid),

    .die1_flit_ready    (lp_die1_flit_ready),
    .die1_retry_valid   (lp_die1_retry_valid),
    .die1_retry_seq     (lp_die1_retry_seq),
    .die1_credit_valid  (lp_die1_credit_valid),
    .die1_credit_vc     (lp_die1_credit_vc),
    .die1_credit_shared (lp_die1_credit_shared),
    .pcs1_tx_data       (lp_pcs1_tx_data),
    .pcs1_tx_valid      (lp_pcs1_tx_valid),

    .die2_flit_ready    (lp_die2_flit_ready),
    .die2_retry_valid   (lp_die2_retry_valid),
    .die2_retry_seq     (lp_die2_retry_seq),
    .die2_credit_valid  (lp_die2_credit_valid),
    .die2_credit_vc     (lp_die2_credit_vc),
    .die2_credit_shared (lp_die2_credit_shared),
    .pcs2_tx_data       (lp_pcs2_tx_data),
    .pcs2_tx_valid      (lp_pcs2_tx_valid),

    .die3_flit_ready    (lp_die3_flit_ready),
    .die3_retry_valid   (lp_die3_retry_valid),
    .die3_retry_seq     (lp_die3_retry_seq),
    .die3_credit_valid  (lp_die3_credit_valid),
    .die3_credit_vc     (lp_die3_credit_vc),
    .die3_credit_shared (lp_die3_credit_shared),
    .pcs3_tx_data       (lp_pcs3_tx_data),
    .pcs3_tx_valid      (lp_pcs3_tx_valid),

    .lt_out             (lp_lt_out),
    .ahb_hrdata         (lp_ahb_hrdata),
    .ahb_hreadyout      (lp_ahb_hreadyout),
    .ahb_hresp          (lp_ahb_hresp)
  );

  // comparison
  int unsigned samples = 0;
  int unsigned output_bits = 0;
  bit          mismatched = 0;

`define LOCKSTEP_COMPARE(port) \
    bits += $bits(port); \
    if (port !== lp_``port) begin \
      $error("LOCKSTEP MISMATCH at %0.3f ns on the falling edge of %s: %s is %h in the derivative and %h in the power-recovered build", \
             $realtime, clock_name, `"port`", port, lp_``port); \
      mismatched = 1; \
    end

  task automatic compare(string clock_name);
    int unsigned bits = 0;

    `LOCKSTEP_COMPARE(scan_out)

    `LOCKSTEP_COMPARE(die0_flit_ready)
    `LOCKSTEP_COMPARE(die0_retry_valid)
    `LOCKSTEP_COMPARE(die0_retry_seq)
    `LOCKSTEP_COMPARE(die0_credit_valid)
    `LOCKSTEP_COMPARE(die0_credit_vc)
    `LOCKSTEP_COMPARE(die0_credit_shared)
    `LOCKSTEP_COMPARE(pcs0_tx_data)
    `LOCKSTEP_COMPARE(pcs0_tx_valid)

    `LOCKSTEP_COMPARE(die1_flit_ready)
    `LOCKSTEP_COMPARE(die1_retry_valid)
    `LOCKSTEP_COMPARE(die1_retry_seq)
    `LOCKSTEP_COMPARE(die1_credit_valid)
    `LOCKSTEP_COMPARE(die1_credit_vc)
    `LOCKSTEP_COMPARE(die1_credit_shared)
    `LOCKSTEP_COMPARE(pcs1_tx_data)
    `LOCKSTEP_COMPARE(pcs1_tx_valid)

    `LOCKSTEP_COMPARE(die2_flit_ready)
    `LOCKSTEP_COMPARE(die2_retry_valid)
    `LOCKSTEP_COMPARE(die2_retry_seq)
    `LOCKSTEP_COMPARE(die2_credit_valid)
    `LOCKSTEP_COMPARE(die2_credit_vc)
    `LOCKSTEP_COMPARE(die2_credit_shared)
    `LOCKSTEP_COMPARE(pcs2_tx_data)
    `LOCKSTEP_COMPARE(pcs2_tx_valid)

    `LOCKSTEP_COMPARE(die3_flit_ready)
    `LOCKSTEP_COMPARE(die3_retry_valid)
    `LOCKSTEP_COMPARE(die3_retry_seq)
    `LOCKSTEP_COMPARE(die3_credit_valid)
    `LOCKSTEP_COMPARE(die3_credit_vc)
    `LOCKSTEP_COMPARE(die3_credit_shared)
    `LOCKSTEP_COMPARE(pcs3_tx_data)
    `LOCKSTEP_COMPARE(pcs3_tx_valid)

    `LOCKSTEP_COMPARE(lt_out)
    `LOCKSTEP_COMPARE(ahb_hrdata)
    `LOCKSTEP_COMPARE(ahb_hreadyout)
    `LOCKSTEP_COMPARE(ahb_hresp)

    samples++;
    output_bits = bits;
    if (mismatched) begin
      $fatal(1, "LOCKSTEP stopped at the first mismatch");
    end
  endtask

`undef LOCKSTEP_COMPARE

  // Outputs change only in the nonblocking updates of rising edges. Where a falling edge meets a
  // rising edge of the other clock, the comparison runs before those updates in both builds.
  always @(negedge ck_root) begin
    compare("ck_root");
  end

  always @(negedge hclk) begin
    compare("hclk");
  end

  final begin
    $display("LOCKSTEP compared %0d samples of %0d output bits", samples, output_bits);
    if (samples == 0) begin
      $error("LOCKSTEP compared no sample");
    end
  end

endmodule
