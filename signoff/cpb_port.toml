include = "signoff/cpb_port.limits.toml"
design = "designs/cpb_port.json"

[files]
synth = "build/synth/cpb_port/cpb_port.v"
def = "build/cpb_port/6_final.def"
gds = "build/cpb_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpb_port.shift.sdc"]

# Scan is added in the layout: each flop becomes its scan twin and the chains are stitched by place.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves scan_in unread and ties scan_out low; the layout swaps in scan flops and stitches eight chains. scan_mode and scan_en are low in functional operation, which the bench and equivalence compare"

# Port budgets of the partition, from the specification's partition ports: the top's budget plus
# 60 ps of top wiring at the die ports, and the split of each SRAM and register path.
[[timing.port]]
name = ["die*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["pcs*"]
modes = ["func"]
input_ns = [0.0, 1.66]
output_ns = [0.0, 1.66]

[[timing.port]]
name = ["far*"]
modes = ["func"]
input_ns = [0.0, 2.01]

[[timing.port]]
name = ["buf_rd_data*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["buf_wr*", "buf_rd_addr*", "buf_rd_en"]
modes = ["func"]
output_ns = [0.0, 1.43]

[[timing.port]]
name = ["cfg*", "rst_sync_n"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["sts*"]
modes = ["func"]
output_ns = [0.0, 0.30]

# The scan chain ends carry no data in functional mode, but the first and last flop of each chain
# are still timed, against CK_ROOT, with the budget of the neighbouring ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# counter_wrap simulates 932 us, because FLITS_OUT needs 65,536 flits at one per 16 CK_ROOT cycles before
# its upper half moves. It takes 8 to 14 s of processor time against 0.9 s for the design's twelve runs
# together, which gate-level simulation repeats from four starts on each netlist, so it counts for
# coverage and mutants only.
[[extra_bench]]
top = "cpb_tb"
files = [
  "build/sources/rtl/cpb_sync.sv",
  "build/sources/rtl/cpb_reset_sync.sv",
  "build/sources/rtl/cpb_sram_1r1w_128x64.sv",
  "build/sources/rtl/cpb_flit_buffer.sv",
  "build/sources/rtl/cpb_regs.sv",
  "build/sources/rtl/cpb_cfg_cdc.sv",
  "build/sources/rtl/cpb_lt_pipe.sv",
  "build/sources/rtl/cpb_top_clock_ctrl.sv",
  "build/sources/rtl/cpb_top.sv",
  "build/sources/tb/cpb_tb_pkg.sv",
  "build/sources/tb/cpb_tb.sv"
]
plusargs = ["+test=counter_wrap +seed=1"]
