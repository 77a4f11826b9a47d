# cpb_top_1250: the shared top of the 1,250 MHz speed grade, with four cpb_port_1250
# partitions, sixteen flit buffer macros, the register block and the 288-bit pass-through.
# Figures are the specification's: ASAP7, CK_ROOT at 0.8 ns with its divide-by-2 and
# divide-by-4 clocks, HCLK at 200 MHz, scan shift on TCK at 100 MHz, 25 ps setup and
# 8 ps hold uncertainty. Port delays are the absolute ones of cpb_top, because the neighbours'
# clock-to-output and wire delays do not scale with the grade.

kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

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
name = ["HCLK"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["TCK"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# north: die adapter flit stream, ready, retry and credit return, on CK_ROOT
[[timing.port]]
name = ["die*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

# south: PCS stream on CK_D4; its ready comes from the same PCS as the data
[[timing.port]]
name = ["pcs*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# south: far credit and ack word on CK_D4, sourced across the die
[[timing.port]]
name = ["far*"]
modes = ["func"]
input_ns = [0.0, 1.95]

# link-training pass-through on CK_ROOT, north in and south out
[[timing.port]]
name = ["lt_in*", "lt_out*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# west: the common divider reset, synchronous to CK_ROOT
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

# west: AHB-Lite on HCLK
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift: every timed port against TCK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput: CK_ROOT cycles per flit at the slowest egress, all four ports at full rate
[[goal]]
figure = "bench_flit_cycles"
max = 16.0

# far ack in to die credit out, outside retry, in CK_ROOT cycles
[[goal]]
figure = "bench_ack_credit_cycles"
max = 11.0

# the outline of cpb_top, so that the grade keeps the die and its pins
[[goal]]
figure = "die_area_um2"
max = 50500.0
