route-port-1: first routed partition
====================================

The placed partition was taken through a clock tree, global and detailed routing on M1 to M5, two ECO passes (functional and shift), fill, GDS and the three timing views, and then through the whole sign-off. The divided clocks still came from the divider registers through test clock muxes. The divider sat at the root with its outputs buffered from other loads, and a chain of six BUFx4 delayed the CK_ROOT branch to meet CK_D2 and CK_D4.

Timing, layout and the decks passed: func setup +58.9 ps at SS, hold +10.0 ps at FF, shift hold +4.9 ps at FF after the shift ECO (the first run missed by 8.3 ps on 13 endpoints), 0 router and 0 DRC violations, LVS clean, hold buffers 5.9% of cell area.

Gate-level simulation failed every run, on the synthesized netlist as well as the final one, and the mutant check could not start because the bench failed on the RTL as Yosys reads it::

    BENCH FAIL at 157.176 ns, CK_ROOT edge 177: port 0: link flit 0 carries the wrong flit (tag aeb98e2a, expected 00000000)

In a zero-delay simulation a clock taken from a register output rises after every CK_ROOT register has taken its new value, so CK_D2 and CK_D4 registers captured data one CK_ROOT cycle early. The RTL had hidden this with a blocking assignment in the divider. Power and IR could not run, since they need the workload on the final netlist.

The fix was in the RTL: each divided clock is now a CK_ROOT pulse passed by a clock gate (run route-port-2).
