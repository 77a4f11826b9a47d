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
  // chains 32 to 35 are stitched after synthesis, so their inputs are unread in RTL
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [35:0]                 scan_in, /* verilator lint_on UNUSEDSIGNAL */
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
  // burst and protection carry nothing that a zero-wait register block acts on
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [2:0]                  ahb_hburst, /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */ input  logic [3:0]                  ahb_hprot, /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp
);

  logic                  clk_root;
  logic                  clk_d2;
  logic                  clk_ahb;
  logic [3:0]            rst_sync_n;
  logic                  root_rst_n;
  logic                  ahb_rst_n;
  logic [7:0]            div_phase;
  logic [3:0]            phase_mismatch;

  logic [4*WORD_W-1:0]     buf_wr_data;
  logic [4*BUF_ADDR_W-1:0] buf_wr_addr;
  logic [3:0]              buf_wr_en;
  logic [4*BUF_ADDR_W-1:0] buf_rd_addr;
  logic [3:0]              buf_rd_en;
  logic [4*WORD_W-1:0]     buf_rd_data;

  logic [16*NUM_VC-1:0]  cfg_region_base;
  logic [16*NUM_VC-1:0]  cfg_region_size;
  logic [19:0]           cfg_credit_init;
  logic [4*SEQ_W-1:0]    cfg_link_seq_init;
  logic                  cfg_valid;
  logic [4*COUNT_W-1:0]  sts_flits_in;
  logic [4*COUNT_W-1:0]  sts_flits_out;
  logic [4*COUNT_W-1:0]  sts_crc_errors;
  logic [4*COUNT_W-1:0]  sts_replays;
  logic [4*COUNT_W-1:0]  sts_link_errors;

  logic [16*NUM_VC-1:0]  reg_region_base;
  logic [16*NUM_VC-1:0]  reg_region_size;
  logic [19:0]           reg_credit_init;
  logic [4*SEQ_W-1:0]    reg_link_seq_init;
  logic                  reg_cfg_loaded;
  logic [3:0]            reg_phase_error;
  logic [4*COUNT_W-1:0]  reg_flits_in;
  logic [4*COUNT_W-1:0]  reg_flits_out;
  logic [4*COUNT_W-1:0]  reg_crc_errors;
  logic [4*COUNT_W-1:0]  reg_replays;
  logic [4*COUNT_W-1:0]  reg_link_errors;

  // clocks and resets
  cpb_top_clock_ctrl u_clock_ctrl (
    .ck_root        (ck_root),
    .hclk           (hclk),
    .tck            (tck),
    .scan_mode      (scan_mode),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .port_div_phase (div_phase),
    .clk_root       (clk_root),
    .clk_d2         (clk_d2),
    .clk_ahb        (clk_ahb),
    .rst_sync_n     (rst_sync_n),
    .root_rst_n     (root_rst_n),
    .ahb_rst_n      (ahb_rst_n),
    .phase_mismatch (phase_mismatch)
  );

  // port 0
  cpb_port u_port0 (
    .ck_root           (ck_root),
    .tck               (tck),
    .rst_sync_n        (rst_sync_n[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .die_flit_data     (die0_flit_data),
    .die_flit_valid    (die0_flit_valid),
    .die_flit_ready    (die0_flit_ready),
    .die_retry_valid   (die0_retry_valid),
    .die_retry_seq     (die0_retry_seq),
    .die_credit_valid  (die0_credit_valid),
    .die_credit_vc     (die0_credit_vc),
    .die_credit_shared (die0_credit_shared),
    .pcs_tx_data       (pcs0_tx_data),
    .pcs_tx_valid      (pcs0_tx_valid),
    .pcs_tx_ready      (pcs0_tx_ready),
    .far_ack_word      (far0_ack_word),
    .far_ack_valid     (far0_ack_valid),
    .buf_wr_data       (buf_wr_data[0*WORD_W +: WORD_W]),
    .buf_wr_addr       (buf_wr_addr[0*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_wr_en         (buf_wr_en[0]),
    .buf_rd_addr       (buf_rd_addr[0*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_rd_en         (buf_rd_en[0]),
    .buf_rd_data       (buf_rd_data[0*WORD_W +: WORD_W]),
    .cfg_region_base   (cfg_region_base[0*4*NUM_VC +: 4*NUM_VC]),
    .cfg_region_size   (cfg_region_size[0*4*NUM_VC +: 4*NUM_VC]),
    .cfg_credit_init   (cfg_credit_init[4:0]),
    .cfg_link_seq_init (cfg_link_seq_init[0*SEQ_W +: SEQ_W]),
    .cfg_valid         (cfg_valid),
    .sts_flits_in      (sts_flits_in[0*COUNT_W +: COUNT_W]),
    .sts_flits_out     (sts_flits_out[0*COUNT_W +: COUNT_W]),
    .sts_crc_errors    (sts_crc_errors[0*COUNT_W +: COUNT_W]),
    .sts_replays       (sts_replays[0*COUNT_W +: COUNT_W]),
    .sts_link_errors   (sts_link_errors[0*COUNT_W +: COUNT_W]),
    .sts_div_phase     (div_phase[1:0])
  );

  cpb_flit_buffer u_buffer0 (
    .clk     (clk_d2),
    .wr_en   (buf_wr_en[0]),
    .wr_addr (buf_wr_addr[0*BUF_ADDR_W +: BUF_ADDR_W]),
    .wr_data (buf_wr_data[0*WORD_W +: WORD_W]),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr[0*BUF_ADDR_W +: BUF_ADDR_W]),
    .rd_data (buf_rd_data[0*WORD_W +: WORD_W])
  );

  // port 1
  cpb_port u_port1 (
    .ck_root           (ck_root),
    .tck               (tck),
    .rst_sync_n        (rst_sync_n[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .die_flit_data     (die1_flit_data),
    .die_flit_valid    (die1_flit_valid),
    .die_flit_ready    (die1_flit_ready),
    .die_retry_valid   (die1_retry_valid),
    .die_retry_seq     (die1_retry_seq),
    .die_credit_valid  (die1_credit_valid),
    .die_credit_vc     (die1_credit_vc),
    .die_credit_shared (die1_credit_shared),
    .pcs_tx_data       (pcs1_tx_data),
    .pcs_tx_valid      (pcs1_tx_valid),
    .pcs_tx_ready      (pcs1_tx_ready),
    .far_ack_word      (far1_ack_word),
    .far_ack_valid     (far1_ack_valid),
    .buf_wr_data       (buf_wr_data[1*WORD_W +: WORD_W]),
    .buf_wr_addr       (buf_wr_addr[1*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_wr_en         (buf_wr_en[1]),
    .buf_rd_addr       (buf_rd_addr[1*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_rd_en         (buf_rd_en[1]),
    .buf_rd_data       (buf_rd_data[1*WORD_W +: WORD_W]),
    .cfg_region_base   (cfg_region_base[1*4*NUM_VC +: 4*NUM_VC]),
    .cfg_region_size   (cfg_region_size[1*4*NUM_VC +: 4*NUM_VC]),
    .cfg_credit_init   (cfg_credit_init[9:5]),
    .cfg_link_seq_init (cfg_link_seq_init[1*SEQ_W +: SEQ_W]),
    .cfg_valid         (cfg_valid),
    .sts_flits_in      (sts_flits_in[1*COUNT_W +: COUNT_W]),
    .sts_flits_out     (sts_flits_out[1*COUNT_W +: COUNT_W]),
    .sts_crc_errors    (sts_crc_errors[1*COUNT_W +: COUNT_W]),
    .sts_replays       (sts_replays[1*COUNT_W +: COUNT_W]),
    .sts_link_errors   (sts_link_errors[1*COUNT_W +: COUNT_W]),
    .sts_div_phase     (div_phase[3:2])
  );

  cpb_flit_buffer u_buffer1 (
    .clk     (clk_d2),
    .wr_en   (buf_wr_en[1]),
    .wr_addr (buf_wr_addr[1*BUF_ADDR_W +: BUF_ADDR_W]),
    .wr_data (buf_wr_data[1*WORD_W +: WORD_W]),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr[1*BUF_ADDR_W +: BUF_ADDR_W]),
    .rd_data (buf_rd_data[1*WORD_W +: WORD_W])
  );

  // port 2
  cpb_port u_port2 (
    .ck_root           (ck_root),
    .tck               (tck),
    .rst_sync_n        (rst_sync_n[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .die_flit_data     (die2_flit_data),
    .die_flit_valid    (die2_flit_valid),
    .die_flit_ready    (die2_flit_ready),
    .die_retry_valid   (die2_retry_valid),
    .die_retry_seq     (die2_retry_seq),
    .die_credit_valid  (die2_credit_valid),
    .die_credit_vc     (die2_credit_vc),
    .die_credit_shared (die2_credit_shared),
    .pcs_tx_data       (pcs2_tx_data),
    .pcs_tx_valid      (pcs2_tx_valid),
    .pcs_tx_ready      (pcs2_tx_ready),
    .far_ack_word      (far2_ack_word),
    .far_ack_valid     (far2_ack_valid),
    .buf_wr_data       (buf_wr_data[2*WORD_W +: WORD_W]),
    .buf_wr_addr       (buf_wr_addr[2*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_wr_en         (buf_wr_en[2]),
    .buf_rd_addr       (buf_rd_addr[2*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_rd_en         (buf_rd_en[2]),
    .buf_rd_data       (buf_rd_data[2*WORD_W +: WORD_W]),
    .cfg_region_base   (cfg_region_base[2*4*NUM_VC +: 4*NUM_VC]),
    .cfg_region_size   (cfg_region_size[2*4*NUM_VC +: 4*NUM_VC]),
    .cfg_credit_init   (cfg_credit_init[14:10]),
    .cfg_link_seq_init (cfg_link_seq_init[2*SEQ_W +: SEQ_W]),
    .cfg_valid         (cfg_valid),
    .sts_flits_in      (sts_flits_in[2*COUNT_W +: COUNT_W]),
    .sts_flits_out     (sts_flits_out[2*COUNT_W +: COUNT_W]),
    .sts_crc_errors    (sts_crc_errors[2*COUNT_W +: COUNT_W]),
    .sts_replays       (sts_replays[2*COUNT_W +: COUNT_W]),
    .sts_link_errors   (sts_link_errors[2*COUNT_W +: COUNT_W]),
    .sts_div_phase     (div_phase[5:4])
  );

  cpb_flit_buffer u_buffer2 (
    .clk     (clk_d2),
    .wr_en   (buf_wr_en[2]),
    .wr_addr (buf_wr_addr[2*BUF_ADDR_W +: BUF_ADDR_W]),
    .wr_data (buf_wr_data[2*WORD_W +: WORD_W]),
    .rd_en   (buf_rd_en[2]),
    .rd_addr (buf_rd_addr[2*BUF_ADDR_W +: BUF_ADDR_W]),
    .rd_data (buf_rd_data[2*WORD_W +: WORD_W])
  );

  // port 3
  cpb_port u_port3 (
    .ck_root           (ck_root),
    .tck               (tck),
    .rst_sync_n        (rst_sync_n[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .die_flit_data     (die3_flit_data),
    .die_flit_valid    (die3_flit_valid),
    .die_flit_ready    (die3_flit_ready),
    .die_retry_valid   (die3_retry_valid),
    .die_retry_seq     (die3_retry_seq),
    .die_credit_valid  (die3_credit_valid),
    .die_credit_vc     (die3_credit_vc),
    .die_credit_shared (die3_credit_shared),
    .pcs_tx_data       (pcs3_tx_data),
    .pcs_tx_valid      (pcs3_tx_valid),
    .pcs_tx_ready      (pcs3_tx_ready),
    .far_ack_word      (far3_ack_word),
    .far_ack_valid     (far3_ack_valid),
    .buf_wr_data       (buf_wr_data[3*WORD_W +: WORD_W]),
    .buf_wr_addr       (buf_wr_addr[3*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_wr_en         (buf_wr_en[3]),
    .buf_rd_addr       (buf_rd_addr[3*BUF_ADDR_W +: BUF_ADDR_W]),
    .buf_rd_en         (buf_rd_en[3]),
    .buf_rd_data       (buf_rd_data[3*WORD_W +: WORD_W]),
    .cfg_region_base   (cfg_region_base[3*4*NUM_VC +: 4*NUM_VC]),
    .cfg_region_size   (cfg_region_size[3*4*NUM_VC +: 4*NUM_VC]),
    .cfg_credit_init   (cfg_credit_init[19:15]),
    .cfg_link_seq_init (cfg_link_seq_init[3*SEQ_W +: SEQ_W]),
    .cfg_valid         (cfg_valid),
    .sts_flits_in      (sts_flits_in[3*COUNT_W +: COUNT_W]),
    .sts_flits_out     (sts_flits_out[3*COUNT_W +: COUNT_W]),
    .sts_crc_errors    (sts_crc_errors[3*COUNT_W +: COUNT_W]),
    .sts_replays       (sts_replays[3*COUNT_W +: COUNT_W]),
    .sts_link_errors   (sts_link_errors[3*COUNT_W +: COUNT_W]),
    .sts_div_phase     (div_phase[7:6])
  );

  cpb_flit_buffer u_buffer3 (
    .clk     (clk_d2),
    .wr_en   (buf_wr_en[3]),
    .wr_addr (buf_wr_addr[3*BUF_ADDR_W +: BUF_ADDR_W]),
    .wr_data (buf_wr_data[3*WORD_W +: WORD_W]),
    .rd_en   (buf_rd_en[3]),
    .rd_addr (buf_rd_addr[3*BUF_ADDR_W +: BUF_ADDR_W]),
    .rd_data (buf_rd_data[3*WORD_W +: WORD_W])
  );

  // top scan chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  // registers and crossings
  cpb_regs u_regs (
    .clk               (clk_ahb),
    .rst_n             (ahb_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .reg_region_base   (reg_region_base),
    .reg_region_size   (reg_region_size),
    .reg_credit_init   (reg_credit_init),
    .reg_link_seq_init (reg_link_seq_init),
    .cfg_loaded        (reg_cfg_loaded),
    .phase_error       (reg_phase_error),
    .flits_in          (reg_flits_in),
    .flits_out         (reg_flits_out),
    .crc_errors        (reg_crc_errors),
    .replays           (reg_replays),
    .link_errors       (reg_link_errors)
  );

  cpb_cfg_cdc u_cfg_cdc (
    .clk_root          (clk_root),
    .root_rst_n        (root_rst_n),
    .clk_ahb           (clk_ahb),
    .ahb_rst_n         (ahb_rst_n),
    .reg_region_base   (reg_region_base),
    .reg_region_size   (reg_region_size),
    .reg_credit_init   (reg_credit_init),
    .reg_link_seq_init (reg_link_seq_init),
    .reg_cfg_loaded    (reg_cfg_loaded),
    .reg_phase_error   (reg_phase_error),
    .reg_flits_in      (reg_flits_in),
    .reg_flits_out     (reg_flits_out),
    .reg_crc_errors    (reg_crc_errors),
    .reg_replays       (reg_replays),
    .reg_link_errors   (reg_link_errors),
    .cfg_region_base   (cfg_region_base),
    .cfg_region_size   (cfg_region_size),
    .cfg_credit_init   (cfg_credit_init),
    .cfg_link_seq_init (cfg_link_seq_init),
    .cfg_valid         (cfg_valid),
    .phase_mismatch    (phase_mismatch),
    .sts_flits_in      (sts_flits_in),
    .sts_flits_out     (sts_flits_out),
    .sts_crc_errors    (sts_crc_errors),
    .sts_replays       (sts_replays),
    .sts_link_errors   (sts_link_errors)
  );

  // link-training pass-through
  cpb_lt_pipe u_lt_pipe (
    .clk    (clk_root),
    .lt_in  (lt_in),
    .lt_out (lt_out)
  );

endmodule
