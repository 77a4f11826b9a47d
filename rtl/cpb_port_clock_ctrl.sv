module cpb_port_clock_ctrl (
  input  logic       ck_root,
  input  logic       tck,
  input  logic       scan_mode,
  // scan_en is wired to the swapped flops when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */ input  logic       scan_en, /* verilator lint_on UNUSEDSIGNAL */
  input  logic       rst_sync_n,
  output logic       clk_root,
  output logic       clk_d2,
  output logic       clk_d4,
  output logic [5:0] func_rst_n,
  output logic [1:0] root_phase,
  output logic       d2_first,
  output logic [1:0] sts_div_phase
);

  logic       rst_stage_q;
  logic       div2_q;
  logic       div4_q;
  logic       d2_enable;
  logic       d4_enable;
  logic [1:0] div_phase_q;
  logic [2:0] release_count_q;
  logic [5:0] func_rst_q;
  logic [1:0] root_phase_q;
  logic       d2_first_q;

  // root clock
  cpb_clock_mux u_root_mux (
    .clk_func    (ck_root),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  // reset input stage
  always_ff @(posedge clk_root) begin
    rst_stage_q <= rst_sync_n;
  end

  // divider
  // The divided clocks are CK_ROOT pulses passed by clock gates, so every register of the
  // partition is clocked from one edge and no divided clock rises after a CK_ROOT register has
  // taken its new value, in the circuit or in zero-delay simulation. div2_q and div4_q give the
  // phase: CK_D2 and CK_D4 rise on the edge that sets them.
  always_ff @(posedge clk_root) begin
    div_phase_q <= {div4_q, div2_q};
    div2_q <= rst_stage_q && !div2_q;
    div4_q <= rst_stage_q && (div4_q ^ !div2_q);
  end

  assign d2_enable = rst_stage_q && !div2_q;
  assign d4_enable = rst_stage_q && !div4_q && !div2_q;

  // divided clocks, passed whole in scan mode
  cpb_clock_gate u_d2_gate (
    .clk         (clk_root),
    .enable      (d2_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_d2)
  );

  cpb_clock_gate u_d4_gate (
    .clk         (clk_root),
    .enable      (d4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_d4)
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
    func_rst_q <= {6{rst_stage_q && release_count_q == 3'd7}};
  end

  // phase flags
  always_ff @(posedge clk_root) begin
    if (!func_rst_q[0]) begin
      root_phase_q <= 2'd3;
    end else begin
      root_phase_q <= root_phase_q + 2'd1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!func_rst_q[0]) begin
      d2_first_q <= 1'b0;
    end else begin
      d2_first_q <= ~d2_first_q;
    end
  end

  assign func_rst_n = func_rst_q;
  assign root_phase = root_phase_q;
  assign d2_first = d2_first_q;
  assign sts_div_phase = div_phase_q;

endmodule
