`timescale 1ns/1ps

// Bound into every credit ledger of the RTL. The flattened partition model of the mutant runs has no
// ledger, and there the bench forces the output register instead (CPB_REPLAYS_PRESET).
module cpb_lp_replays_preset;
  always @(posedge cpb_lp_cases_tb.replays_preset_on)
    force g_count[1].value_q = cpb_lp_cases_tb.replays_preset_value;

  always @(negedge cpb_lp_cases_tb.replays_preset_on)
    release g_count[1].value_q;
endmodule

bind cpb_credit_ledger cpb_lp_replays_preset u_replays_preset ();
