module cpb_lt_pipe (
  input  logic         clk,
  input  logic [287:0] lt_in,
  output logic [287:0] lt_out
);

  logic [287:0] north_q;
  logic [287:0] south_q;

  always_ff @(posedge clk) begin
    north_q <= lt_in;
    south_q <= north_q;
  end

  assign lt_out = south_q;

endmodule
