module cpb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= 1'b1;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  assign sync_rst_n = reset_stage2_q;

endmodule
