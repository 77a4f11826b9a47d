# cpb_port: the port partition, hardened once and placed four times at the top.
# Figures are the specification's: ASAP7, 1.125 GHz CK_ROOT with its divide-by-2 and
# divide-by-4 clocks, 25 ps setup and 8 ps hold uncertainty, scan shift on TCK.
# The partition's port budgets are split from the top's and stand in its own file.

kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 of one partition

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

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

# outline at the specification's 58% utilization, from route-port-2's routed cells and taps
# (3,499 um2) on a 53.84 um wide core inside a 1.08 um ring: 56 x 114.2 um
[[goal]]
figure = "die_area_um2"
max = 6400.0
