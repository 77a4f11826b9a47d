module cpb_top_clock_ctrl (
  input  logic       ck_root,
  input  logic       hclk,
  input  logic       tck,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic [7:0] port_div_phase,
  output logic       clk_root,
  output logic       clk_d2,
  output logic       clk_ahb,
  output logic [3:0] rst_sync_n,
  output logic       root_rst_n,
  output logic       ahb_rst_n,
  output logic [3:0] phase_mismatch
);

  logic       rst_in_q;
  logic [4:0] rst_fanout_q;
  logic       rst_stage_q;
  logic       div2_q;
  logic       div4_q;
  logic       d2_enable;
  logic [1:0] div_phase_q;
  logic [2:0] release_count_q;
  logic       func_rst_q;
  logic [3:0] mismatch_q;

  // root and bus clocks
  cpb_clock_mux u_root_mux (
    .clk_func    (ck_root),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  cpb_clock_mux u_ahb_mux (
    .clk_func    (hclk),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_ahb)
  );

  // reset pipeline
  always_ff @(posedge clk_root) begin
    rst_in_q <= rst_n;
    rst_fanout_q <= {5{rst_in_q}};
    rst_stage_q <= rst_fanout_q[4];
  end

  assign rst_sync_n = rst_fanout_q[3:0];

  // divider
  // As in the partitions, the macro clock is a CK_ROOT pulse passed by a clock gate, so that it
  // rises on the same edge as every CK_ROOT register. div2_q and div4_q give the phase.
  always_ff @(posedge clk_root) begin
    div_phase_q <= {div4_q, div2_q};
    div2_q <= rst_stage_q && !div2_q;
    div4_q <= rst_stage_q && (div4_q ^ !div2_q);
  end

  assign d2_enable = rst_stage_q && !div2_q;

  // macro clock, passed whole in scan mode
  cpb_clock_gate u_d2_gate (
    .clk         (clk_root),
    .enable      (d2_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_d2)
  );

  // functional reset
  always_ff @(posedge clk_root) begin
    if (!rst_stage_q) begin
      release_count_q <= 3'd0;
    end else if (release_count_q != 3'd7) begin
      release_count_q <= release_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    func_rst_q <= rst_stage_q && release_count_q == 3'd7;
  end

  assign root_rst_n = func_rst_q;

  // phase monitor
  always_ff @(posedge clk_root) begin
    for (int port = 0; port < 4; port++) begin
      mismatch_q[port] <= func_rst_q && port_div_phase[2*port +: 2] != div_phase_q;
    end
  end

  assign phase_mismatch = mismatch_q;

  // bus reset
  cpb_reset_sync u_ahb_reset_sync (
    .clk         (clk_ahb),
    .async_rst_n (hresetn),
    .sync_rst_n  (ahb_rst_n)
  );

endmodule
