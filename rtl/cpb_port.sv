module cpb_port
  import cpb_pkg::*;
(
  input  logic                        ck_root,
  input  logic                        tck,
  input  logic                        rst_sync_n,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  // scan_in reaches the swapped flops when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [7:0]                  scan_in, /* verilator lint_on UNUSEDSIGNAL */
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

  logic                       clk_root;
  logic                       clk_d2;
  logic                       clk_d4;
  logic [5:0]                 func_rst_n;
  logic [1:0]                 root_phase;
  logic                       d2_first;

  // ingress to gearbox and allocator
  logic [BEAT_W-1:0]          beat_data;
  logic                       beat_valid;
  logic                       beat_odd;
  logic                       header_valid;
  logic                       header_match;
  logic                       header_speculative;
  logic [VC_W-1:0]            header_vc;
  logic                       header_shared;
  logic                       verdict_valid;
  logic                       verdict_commit;
  logic [SLOT_W-1:0]          write_slot;
  logic                       write_slot_valid;
  logic                       slot_granted;

  // write side to read side
  logic                       commit_valid;
  logic [SLOT_W-1:0]          commit_slot;
  logic [VC_W-1:0]            commit_vc;
  logic                       commit_shared;
  logic [NUM_VC*SLOTS-1:0]    region_mask;
  logic [SLOTS-1:0]           shared_mask;
  logic                       masks_valid;
  logic                       free_valid;
  logic [SLOT_W-1:0]          free_slot;
  logic [VC_W-1:0]            free_vc;
  logic                       free_shared;

  // read side
  logic [SEQ_W-1:0]           acked_seq;
  logic                       replay;
  logic                       beat_release;
  logic [SEQ_W-1:0]           rd_seq;
  logic [SEQ_W-1:0]           sent_seq;
  logic                       flit_sent;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  cpb_port_clock_ctrl u_clock_ctrl (
    .ck_root       (ck_root),
    .tck           (tck),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_sync_n    (rst_sync_n),
    .clk_root      (clk_root),
    .clk_d2        (clk_d2),
    .clk_d4        (clk_d4),
    .func_rst_n    (func_rst_n),
    .root_phase    (root_phase),
    .d2_first      (d2_first),
    .sts_div_phase (sts_div_phase)
  );

  // write side
  cpb_ingress u_ingress (
    .clk_root           (clk_root),
    .rst_n              (func_rst_n[1]),
    .die_flit_data      (die_flit_data),
    .die_flit_valid     (die_flit_valid),
    .die_flit_ready     (die_flit_ready),
    .die_retry_valid    (die_retry_valid),
    .die_retry_seq      (die_retry_seq),
    .sts_flits_in       (sts_flits_in),
    .sts_crc_errors     (sts_crc_errors),
    .beat_data          (beat_data),
    .beat_valid         (beat_valid),
    .beat_odd           (beat_odd),
    .header_valid       (header_valid),
    .header_match       (header_match),
    .header_speculative (header_speculative),
    .header_vc          (header_vc),
    .header_shared      (header_shared),
    .verdict_valid      (verdict_valid),
    .verdict_commit     (verdict_commit),
    .masks_valid        (masks_valid),
    .slot_granted       (slot_granted)
  );

  cpb_write_gearbox u_write_gearbox (
    .clk_root         (clk_root),
    .clk_d2           (clk_d2),
    .rst_n            (func_rst_n[2]),
    .beat_data        (beat_data),
    .beat_valid       (beat_valid),
    .beat_odd         (beat_odd),
    .write_slot       (write_slot),
    .write_slot_valid (write_slot_valid),
    .buf_wr_data      (buf_wr_data),
    .buf_wr_addr      (buf_wr_addr),
    .buf_wr_en        (buf_wr_en)
  );

  cpb_allocator u_allocator (
    .clk_d2             (clk_d2),
    .rst_n              (func_rst_n[3]),
    .cfg_region_base    (cfg_region_base),
    .cfg_region_size    (cfg_region_size),
    .cfg_valid          (cfg_valid),
    .header_valid       (header_valid),
    .header_match       (header_match),
    .header_speculative (header_speculative),
    .header_vc          (header_vc),
    .header_shared      (header_shared),
    .verdict_valid      (verdict_valid),
    .verdict_commit     (verdict_commit),
    .write_slot         (write_slot),
    .write_slot_valid   (write_slot_valid),
    .slot_granted       (slot_granted),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_vc          (commit_vc),
    .commit_shared      (commit_shared),
    .region_mask        (region_mask),
    .shared_mask        (shared_mask),
    .masks_valid        (masks_valid),
    .free_valid         (free_valid),
    .free_slot          (free_slot)
  );

  // read side
  cpb_read_scheduler u_read_scheduler (
    .clk_d2        (clk_d2),
    .rst_n         (func_rst_n[4]),
    .d2_first      (d2_first),
    .commit_valid  (commit_valid),
    .commit_slot   (commit_slot),
    .commit_vc     (commit_vc),
    .commit_shared (commit_shared),
    .acked_seq     (acked_seq),
    .replay        (replay),
    .beat_release  (beat_release),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .rd_seq        (rd_seq),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .free_vc       (free_vc),
    .free_shared   (free_shared)
  );

  // the pcs_tx_valid gate is func_rst_n[0], timed as a multicycle at the port
  cpb_egress_gearbox u_egress_gearbox (
    .clk_d2        (clk_d2),
    .clk_d4        (clk_d4),
    .rst_n         (func_rst_n[4]),
    .tx_enable     (func_rst_n[0]),
    .d2_first      (d2_first),
    .link_seq_init (cfg_link_seq_init),
    .rd_valid      (buf_rd_en),
    .rd_beat       (buf_rd_addr[2:1]),
    .rd_seq        (rd_seq),
    .buf_rd_data   (buf_rd_data),
    .pcs_tx_data   (pcs_tx_data),
    .pcs_tx_valid  (pcs_tx_valid),
    .pcs_tx_ready  (pcs_tx_ready),
    .beat_release  (beat_release),
    .sent_seq      (sent_seq),
    .flit_sent     (flit_sent)
  );

  cpb_credit_ledger u_credit_ledger (
    .clk_root          (clk_root),
    .clk_d2            (clk_d2),
    .clk_d4            (clk_d4),
    .rst_n             (func_rst_n[5]),
    .root_phase        (root_phase),
    .d2_first          (d2_first),
    .far_ack_word      (far_ack_word),
    .far_ack_valid     (far_ack_valid),
    .sent_seq          (sent_seq),
    .flit_sent         (flit_sent),
    .acked_seq         (acked_seq),
    .replay            (replay),
    .free_valid        (free_valid),
    .free_vc           (free_vc),
    .free_shared       (free_shared),
    .masks_valid       (masks_valid),
    .region_mask       (region_mask),
    .shared_mask       (shared_mask),
    .cfg_credit_init   (cfg_credit_init),
    .cfg_link_seq_init (cfg_link_seq_init),
    .die_credit_valid  (die_credit_valid),
    .die_credit_vc     (die_credit_vc),
    .die_credit_shared (die_credit_shared),
    .sts_flits_out     (sts_flits_out),
    .sts_replays       (sts_replays),
    .sts_link_errors   (sts_link_errors)
  );

endmodule
