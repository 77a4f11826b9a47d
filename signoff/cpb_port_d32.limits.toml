# cpb_port_d32: the port partition of the 32-flit derivative, hardened once and placed four
# times at the top; it manages 32 buffer slots in eight macros instead of 16 in four.
# Figures are the specification's: ASAP7, 1.125 GHz CK_ROOT with its divide-by-2 and
# divide-by-4 clocks, 25 ps setup and 8 ps hold uncertainty, scan shift on TCK.
# The partition's port budgets are split from the top's and stand in its own file.

kind = "block"
kit = "asap7"
cells = 48000                      # twice about 24,000: the 22,000 of cpb_port and the state of 16 more slots

[limits]
ir_drop_pct = 0.75                 # the partition's share of the 3% static drop; the top's 32 macros take more

[routing]
top_layer = "M5"

[timing]
max_delay_ns = 0.8888              # one CK_ROOT period bounds any crossing or asynchronous input

[[timing.clock]]
name = ["CK_ROOT"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["CK_D2"]
modes = ["func"]
period_ns = 1.7776
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["CK_D4"]
modes = ["func"]
period_ns = 3.5552
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["TCK"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# outline at the specification's 58% utilization, from port-d32-1's routed cells and taps
# on a 64.26 um wide outline: 64.26 x 105.03 um (6,749 um2)
[[goal]]
figure = "die_area_um2"
max = 6800.0
