module cpb_cfg_cdc
  import cpb_pkg::*;
(
  input  logic                  clk_root,
  input  logic                  root_rst_n,
  input  logic                  clk_ahb,
  input  logic                  ahb_rst_n,

  // register block
  input  logic [16*NUM_VC-1:0]  reg_region_base,
  input  logic [16*NUM_VC-1:0]  reg_region_size,
  input  logic [19:0]           reg_credit_init,
  input  logic [4*SEQ_W-1:0]    reg_link_seq_init,
  output logic                  reg_cfg_loaded,
  output logic [3:0]            reg_phase_error,
  output logic [4*COUNT_W-1:0]  reg_flits_in,
  output logic [4*COUNT_W-1:0]  reg_flits_out,
  output logic [4*COUNT_W-1:0]  reg_crc_errors,
  output logic [4*COUNT_W-1:0]  reg_replays,
  output logic [4*COUNT_W-1:0]  reg_link_errors,

  // ports
  output logic [16*NUM_VC-1:0]  cfg_region_base,
  output logic [16*NUM_VC-1:0]  cfg_region_size,
  output logic [19:0]           cfg_credit_init,
  output logic [4*SEQ_W-1:0]    cfg_link_seq_init,
  output logic                  cfg_valid,
  input  logic [3:0]            phase_mismatch,
  input  logic [4*COUNT_W-1:0]  sts_flits_in,
  input  logic [4*COUNT_W-1:0]  sts_flits_out,
  input  logic [4*COUNT_W-1:0]  sts_crc_errors,
  input  logic [4*COUNT_W-1:0]  sts_replays,
  input  logic [4*COUNT_W-1:0]  sts_link_errors
);

  localparam int CFG_W = 32*NUM_VC + 20 + 4*SEQ_W;
  localparam int STS_W = 20*COUNT_W;

  logic             fetch_req_q;
  logic             fetch_loaded_q;
  logic             cfg_valid_q;
  logic             fetch_ack_seen;
  logic [CFG_W-1:0] cfg_q;
  logic             fetch_req_seen;
  logic             fetch_ack_q;
  logic [CFG_W-1:0] cfg_hold_q;
  logic             snap_req_q;
  logic             snap_ack_seen;
  logic [STS_W-1:0] counters_q;
  logic             snap_req_seen;
  logic             snap_ack_q;
  logic [STS_W-1:0] snap_hold_q;

  // fetch request, CK_ROOT side
  // the acknowledge synchronizer keeps running through a reset of this side, so the new
  // request waits for the true acknowledge level and not for a cleared copy of it
  cpb_sync u_fetch_ack_sync (
    .clk      (clk_root),
    .rst_n    (1'b1),
    .async_in (fetch_ack_q),
    .sync_out (fetch_ack_seen)
  );

  always_ff @(posedge clk_root) begin
    if (!root_rst_n) begin
      fetch_req_q <= 1'b0;
      fetch_loaded_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      if (!fetch_req_q && !fetch_loaded_q && !fetch_ack_seen) begin
        fetch_req_q <= 1'b1;
      end
      if (fetch_req_q && fetch_ack_seen) begin
        fetch_req_q <= 1'b0;
        fetch_loaded_q <= 1'b1;
      end
      if (fetch_loaded_q && !fetch_ack_seen) begin
        cfg_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!root_rst_n) begin
      cfg_q <= '0;
    end else if (fetch_req_q && fetch_ack_seen) begin
      cfg_q <= cfg_hold_q;
    end
  end

  assign cfg_region_base = cfg_q[16*NUM_VC-1:0];
  assign cfg_region_size = cfg_q[32*NUM_VC-1:16*NUM_VC];
  assign cfg_credit_init = cfg_q[32*NUM_VC+19:32*NUM_VC];
  assign cfg_link_seq_init = cfg_q[CFG_W-1:32*NUM_VC+20];
  assign cfg_valid = cfg_valid_q;

  // fetch capture, HCLK side
  cpb_sync u_fetch_req_sync (
    .clk      (clk_ahb),
    .rst_n    (ahb_rst_n),
    .async_in (fetch_req_q),
    .sync_out (fetch_req_seen)
  );

  always_ff @(posedge clk_ahb) begin
    if (!ahb_rst_n) begin
      fetch_ack_q <= 1'b0;
    end else begin
      fetch_ack_q <= fetch_req_seen;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (fetch_req_seen && !fetch_ack_q) begin
      cfg_hold_q <= {reg_link_seq_init, reg_credit_init, reg_region_size, reg_region_base};
    end
  end

  // counter snapshot request, HCLK side
  cpb_sync u_snap_ack_sync (
    .clk      (clk_ahb),
    .rst_n    (1'b1),
    .async_in (snap_ack_q),
    .sync_out (snap_ack_seen)
  );

  always_ff @(posedge clk_ahb) begin
    if (!ahb_rst_n) begin
      snap_req_q <= 1'b0;
    end else if (!snap_req_q && !snap_ack_seen) begin
      snap_req_q <= 1'b1;
    end else if (snap_req_q && snap_ack_seen) begin
      snap_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (!ahb_rst_n) begin
      counters_q <= '0;
    end else if (snap_req_q && snap_ack_seen) begin
      counters_q <= snap_hold_q;
    end
  end

  assign reg_flits_in = counters_q[4*COUNT_W-1:0];
  assign reg_flits_out = counters_q[8*COUNT_W-1:4*COUNT_W];
  assign reg_crc_errors = counters_q[12*COUNT_W-1:8*COUNT_W];
  assign reg_replays = counters_q[16*COUNT_W-1:12*COUNT_W];
  assign reg_link_errors = counters_q[20*COUNT_W-1:16*COUNT_W];

  // counter snapshot capture, CK_ROOT side
  // this side only follows the request and has no reset. reset by rst_n, it could capture
  // again while the HCLK side still copies the hold register on an acknowledge that it
  // synchronized before the reset.
  cpb_sync u_snap_req_sync (
    .clk      (clk_root),
    .rst_n    (1'b1),
    .async_in (snap_req_q),
    .sync_out (snap_req_seen)
  );

  always_ff @(posedge clk_root) begin
    snap_ack_q <= snap_req_seen;
  end

  always_ff @(posedge clk_root) begin
    if (snap_req_seen && !snap_ack_q) begin
      snap_hold_q <= {sts_link_errors, sts_replays, sts_crc_errors, sts_flits_out, sts_flits_in};
    end
  end

  // status levels into HCLK
  cpb_sync u_loaded_sync (
    .clk      (clk_ahb),
    .rst_n    (ahb_rst_n),
    .async_in (cfg_valid_q),
    .sync_out (reg_cfg_loaded)
  );

  cpb_sync u_phase_sync0 (
    .clk      (clk_ahb),
    .rst_n    (ahb_rst_n),
    .async_in (phase_mismatch[0]),
    .sync_out (reg_phase_error[0])
  );

  cpb_sync u_phase_sync1 (
    .clk      (clk_ahb),
    .rst_n    (ahb_rst_n),
    .async_in (phase_mismatch[1]),
    .sync_out (reg_phase_error[1])
  );

  cpb_sync u_phase_sync2 (
    .clk      (clk_ahb),
    .rst_n    (ahb_rst_n),
    .async_in (phase_mismatch[2]),
    .sync_out (reg_phase_error[2])
  );

  cpb_sync u_phase_sync3 (
    .clk      (clk_ahb),
    .rst_n    (ahb_rst_n),
    .async_in (phase_mismatch[3]),
    .sync_out (reg_phase_error[3])
  );

endmodule
