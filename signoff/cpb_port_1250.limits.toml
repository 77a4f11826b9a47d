# cpb_port_1250: the port partition of the 1,250 MHz speed grade, hardened once and placed
# four times at the top. Figures are the specification's: ASAP7, CK_ROOT at 0.8 ns with its
# divide-by-2 and divide-by-4 clocks, 25 ps setup and 8 ps hold uncertainty, scan shift on TCK.
# Function, outline, cell ceiling and IR share are those of cpb_port.
# The partition's port budgets are split from the top's and stand in its own file.

kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 of one partition

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[routing]
top_layer = "M5"

[timing]
max_delay_ns = 0.8000              # one CK_ROOT period bounds any crossing or asynchronous input

[[timing.clock]]
name = ["CK_ROOT"]
modes = ["func"]
period_ns = 0.8000
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["CK_D2"]
modes = ["func"]
period_ns = 1.6000
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["CK_D4"]
modes = ["func"]
period_ns = 3.2000
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["TCK"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# the outline of cpb_port, so that the grade is a drop-in of the same partition
[[goal]]
figure = "die_area_um2"
max = 6400.0
