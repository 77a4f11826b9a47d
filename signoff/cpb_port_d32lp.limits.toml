# cpb_port_d32lp: the port partition of the power-recovered 32-flit derivative, hardened once
# and placed four times at the top; the derivative's function with its enable registers on
# gated clocks.
# Figures are the specification's: ASAP7, 1.125 GHz CK_ROOT with its divide-by-2 and
# divide-by-4 clocks, 25 ps setup and 8 ps hold uncertainty, scan shift on TCK.
# The partition's port budgets are split from the top's and stand in its own file.

kind = "block"
kit = "asap7"
cells = 48000                      # twice about 24,000, the derivative's partition; gating removes more than it adds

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

# workload power over the whole workload run, 16% below the derivative partition's 8.53 mW
[[goal]]
figure = "power_mw"
max = 7.2

# outline at the specification's 58% utilization on the derivative's 64.26 um width, from
# port-d32lp-7's routed cells and taps: 64.26 x 99.63 um (6,402 um2, 57.7% routed)
[[goal]]
figure = "die_area_um2"
max = 6450.0
