# cpb_top_d32lp: the shared top of the power-recovered 32-flit derivative, with four
# cpb_port_d32lp partitions, thirty-two flit buffer macros (eight a port) on clocks gated by
# bank, the register block and the 288-bit pass-through.
# Figures are the specification's: ASAP7, 1.125 GHz CK_ROOT with its divide-by-2 and
# divide-by-4 clocks, HCLK at 200 MHz, scan shift on TCK at 100 MHz, 25 ps setup and
# 8 ps hold uncertainty, port delays by edge and interface.

kind = "block"
kit = "asap7"
cells = 36000                      # twice about 18,000, the derivative's top; sixteen macro clock gates more

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% static drop, with 96 mW of macros

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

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

# full rate over a far round trip of 220 ns: 248 CK_ROOT cycles, rounded up to a CK_D4 edge,
# all channels in use, at the slowest egress
[[goal]]
figure = "bench_rt220_flit_cycles"
max = 16.0

# the same round trip with traffic on one channel only
[[goal]]
figure = "bench_rt220_single_vc_flit_cycles"
max = 16.0

# workload power of the die over the whole workload run, each macro counted with its Liberty
# energy and the 3 mW of [power], 23% below the derivative's 239.9 mW
[[goal]]
figure = "power_mw"
max = 185.0

# die with the power-recovered partitions at 58% utilization, two macro rows and channels as
# in top-d32lp-4: 322.6 x 192.8 um (62,190 um2)
[[goal]]
figure = "die_area_um2"
max = 62800.0
