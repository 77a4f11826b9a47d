module cpb_port
  import cpb_pkg::*;
(
  input  logic                        ck_root,
  input  logic                        tck,
  input  logic                        rst_sync_n,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out,

  // die stream and credits
  input  logic [BEAT_W-1:0]           die_flit_data,
  input  logic                        die_flit_valid,
  output logic                        die_flit_ready,
  output logic                        die_retry_valid,
  output logic [SEQ_W-1:0]            die_retry_seq,
  output logic                        die_credit_valid,
  output logic [VC_W-1:0]             die_credit_vc,
  output logic                        die_credit_shared,

  // far link
  output logic [PCS_W-1:0]            pcs_tx_data,
  output logic                        pcs_tx_valid,
  input  logic                        pcs_tx_ready,
  input  logic [63:0]                 far_ack_word,
  input  logic                        far_ack_valid,

  // flit buffer at the top
  output logic [WORD_W-1:0]           buf_wr_data,
  output logic [BUF_ADDR_W-1:0]       buf_wr_addr,
  output logic                        buf_wr_en,
  output logic [BUF_ADDR_W-1:0]       buf_rd_addr,
  output logic                        buf_rd_en,
  input  logic [WORD_W-1:0]           buf_rd_data,

  // configuration and status
  input  logic [4*NUM_VC-1:0]         cfg_region_base,
  input  logic [4*NUM_VC-1:0]         cfg_region_size,
  input  logic [4:0]                  cfg_credit_init,
  input  logic [SEQ_W-1:0]            cfg_link_seq_init,
  input  logic                        cfg_valid,
  output logic [COUNT_W-1:0]          sts_flits_in,
  output logic [COUNT_W-1:0]          sts_flits_out,
  output logic [COUNT_W-1:0]          sts_crc_errors,
  output logic [COUNT_W-1:0]          sts_replays,
  output logic [COUNT_W-1:0]          sts_link_errors,
  output logic [1:0]                  sts_div_phase
);

endmodule
