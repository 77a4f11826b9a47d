module cpb_top
  import cpb_pkg::*;
(
  input  logic                        ck_root,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        tck,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [35:0]                 scan_in,
  output logic [35:0]                 scan_out,

  // port 0
  input  logic [BEAT_W-1:0]           die0_flit_data,
  input  logic                        die0_flit_valid,
  output logic                        die0_flit_ready,
  output logic                        die0_retry_valid,
  output logic [SEQ_W-1:0]            die0_retry_seq,
  output logic                        die0_credit_valid,
  output logic [VC_W-1:0]             die0_credit_vc,
  output logic                        die0_credit_shared,
  output logic [PCS_W-1:0]            pcs0_tx_data,
  output logic                        pcs0_tx_valid,
  input  logic                        pcs0_tx_ready,
  input  logic [63:0]                 far0_ack_word,
  input  logic                        far0_ack_valid,

  // port 1
  input  logic [BEAT_W-1:0]           die1_flit_data,
  input  logic                        die1_flit_valid,
  output logic                        die1_flit_ready,
  output logic                        die1_retry_valid,
  output logic [SEQ_W-1:0]            die1_retry_seq,
  output logic                        die1_credit_valid,
  output logic [VC_W-1:0]             die1_credit_vc,
  output logic                        die1_credit_shared,
  output logic [PCS_W-1:0]            pcs1_tx_data,
  output logic                        pcs1_tx_valid,
  input  logic                        pcs1_tx_ready,
  input  logic [63:0]                 far1_ack_word,
  input  logic                        far1_ack_valid,

  // port 2
  input  logic [BEAT_W-1:0]           die2_flit_data,
  input  logic                        die2_flit_valid,
  output logic                        die2_flit_ready,
  output logic                        die2_retry_valid,
  output logic [SEQ_W-1:0]            die2_retry_seq,
  output logic                        die2_credit_valid,
  output logic [VC_W-1:0]             die2_credit_vc,
  output logic                        die2_credit_shared,
  output logic [PCS_W-1:0]            pcs2_tx_data,
  output logic                        pcs2_tx_valid,
  input  logic                        pcs2_tx_ready,
  input  logic [63:0]                 far2_ack_word,
  input  logic                        far2_ack_valid,

  // port 3
  input  logic [BEAT_W-1:0]           die3_flit_data,
  input  logic                        die3_flit_valid,
  output logic                        die3_flit_ready,
  output logic                        die3_retry_valid,
  output logic [SEQ_W-1:0]            die3_retry_seq,
  output logic                        die3_credit_valid,
  output logic [VC_W-1:0]             die3_credit_vc,
  output logic                        die3_credit_shared,
  output logic [PCS_W-1:0]            pcs3_tx_data,
  output logic                        pcs3_tx_valid,
  input  logic                        pcs3_tx_ready,
  input  logic [63:0]                 far3_ack_word,
  input  logic                        far3_ack_valid,

  // link-training pass-through
  input  logic [287:0]                lt_in,
  output logic [287:0]                lt_out,

  // register block
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [2:0]                  ahb_hburst,
  input  logic [3:0]                  ahb_hprot,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp
);

endmodule
