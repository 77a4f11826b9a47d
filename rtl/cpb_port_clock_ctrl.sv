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
  // blocking assignment, so that in simulation the divided clocks rise before any CK_ROOT
  // register takes its new value, as in the circuit. no other process may read div2_q or div4_q.
  always_ff @(posedge clk_root) begin
    div_phase_q <= {div4_q, div2_q};
    /* verilator lint_off BLKSEQ */ {div4_q, div2_q} = rst_stage_q ? {div4_q ^ ~div2_q, ~div2_q} : 2'b00; /* verilator lint_on BLKSEQ */
  end

  // divided clocks
  cpb_clock_mux u_d2_mux (
    .clk_func    (div2_q),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_d2)
  );

  cpb_clock_mux u_d4_mux (
    .clk_func    (div4_q),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk_out     (clk_d4)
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
