include = "signoff/cpb_top_d32lp.limits.toml"
design = "designs/cpb_top_d32lp.json"

# the layout folders, so that the derivative's constraints can also be read on other layouts
[vars]
port_dir = "build/cpb_port_d32lp"
top_dir = "build/cpb_top_d32lp"

[files]
synth = "build/synth_d32lp/cpb_top/cpb_top_d32lp.v"
def = "$top_dir/6_final.def"
gds = "$top_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpb_top_d32lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpb_top_d32lp.shift.sdc"]

# The platform's model of the buffer macro has the wrong ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# the hardened port partition, placed four times
[[macro]]
name = "cpb_port_d32lp"
lef = "$port_dir/views/cpb_port.lef"
gds = "$port_dir/6_final.gds"
lib = { slow = "$port_dir/views/cpb_port_slow.lib", typical = "$port_dir/views/cpb_port_typical.lib", fast = "$port_dir/views/cpb_port_fast.lib" }

# Scan is added in the layout: each flop becomes its scan twin and the chains are stitched by place.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves the top's scan_in bits unread and ties its scan_out bits low; the layout swaps in scan flops and stitches four chains. scan_mode and scan_en are low in functional operation"

# The scan chain ends carry no data in functional mode, but the first and last flop of each chain
# are still timed, against CK_ROOT, with the budget of the neighbouring ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]

# hresetn is asserted at once and released through the two-stage synchronizer on HCLK.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "the specification's asynchronous fabric reset, released by cpb_reset_sync"

# handshake requests and acknowledges, and status levels, each through a cpb_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fetch_req_q*", "u_cfg_cdc.fetch_ack_q*", "u_cfg_cdc.snap_req_q*", "u_cfg_cdc.snap_ack_q*", "u_cfg_cdc.cfg_valid_q*", "u_clock_ctrl.mismatch_q*"]
reason = "four-phase fetch and snapshot handshakes, CFG_LOADED and the divider phase monitor"

# words held steady while the handshake that copies them is in progress
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_hold_q*", "u_cfg_cdc.g_port*.snap_hold_q*"]
reason = "the configuration and counter words are loaded once per handshake and read only after its synchronized acknowledge or request"

# AHB-Lite inputs that the register block never reads
[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*"]
reason = "the register block takes every transfer alike, so burst and protection are not used"

# Registers are whole words, so the byte lane and the low size and transfer bits are not decoded.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_htrans[0]"]
reason = "registers are read and written as whole words: haddr[1:0] select a byte, hsize[0] splits byte from halfword and word from doubleword, and htrans[0] tells SEQ from NONSEQ, which the slave takes alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register field lies in bits 12 to 0 of its word, so the write data above bit 12 is not stored"

# zero wait states and no error response
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block answers every transfer in its data phase with OKAY, so hreadyout is tied high and hresp low"

# Supply bumps 43.2 um apart, VDD and VSS alternating, each fed on the M9 straps of its supply under
# its 20 um pad, as the layout's grid lays them out, centred on the power-recovered derivative's die,
# which is 6.48 um shorter than the derivative's (the top's placement summary lists them).
[power]
sources.VDD = [["M9", 7.080, 9.990], ["M9", 13.080, 9.990], ["M9", 19.080, 9.990], ["M9", 7.080, 96.390], ["M9", 13.080, 96.390], ["M9", 19.080, 96.390], ["M9", 7.080, 182.790], ["M9", 13.080, 182.790], ["M9", 19.080, 182.790], ["M9", 49.080, 53.190], ["M9", 55.080, 53.190], ["M9", 61.080, 53.190], ["M9", 49.080, 139.590], ["M9", 55.080, 139.590], ["M9", 61.080, 139.590], ["M9", 91.080, 9.990], ["M9", 97.080, 9.990], ["M9", 103.080, 9.990], ["M9", 91.080, 96.390], ["M9", 97.080, 96.390], ["M9", 103.080, 96.390], ["M9", 91.080, 182.790], ["M9", 97.080, 182.790], ["M9", 103.080, 182.790], ["M9", 133.080, 53.190], ["M9", 139.080, 53.190], ["M9", 145.080, 53.190], ["M9", 133.080, 139.590], ["M9", 139.080, 139.590], ["M9", 145.080, 139.590], ["M9", 175.080, 9.990], ["M9", 181.080, 9.990], ["M9", 187.080, 9.990], ["M9", 175.080, 96.390], ["M9", 181.080, 96.390], ["M9", 187.080, 96.390], ["M9", 175.080, 182.790], ["M9", 181.080, 182.790], ["M9", 187.080, 182.790], ["M9", 217.080, 53.190], ["M9", 223.080, 53.190], ["M9", 229.080, 53.190], ["M9", 235.080, 53.190], ["M9", 217.080, 139.590], ["M9", 223.080, 139.590], ["M9", 229.080, 139.590], ["M9", 235.080, 139.590], ["M9", 265.080, 9.990], ["M9", 271.080, 9.990], ["M9", 277.080, 9.990], ["M9", 265.080, 96.390], ["M9", 271.080, 96.390], ["M9", 277.080, 96.390], ["M9", 265.080, 182.790], ["M9", 271.080, 182.790], ["M9", 277.080, 182.790], ["M9", 307.080, 53.190], ["M9", 313.080, 53.190], ["M9", 319.080, 53.190], ["M9", 307.080, 139.590], ["M9", 313.080, 139.590], ["M9", 319.080, 139.590]]
sources.VSS = [["M9", 4.080, 53.190], ["M9", 10.080, 53.190], ["M9", 16.080, 53.190], ["M9", 4.080, 139.590], ["M9", 10.080, 139.590], ["M9", 16.080, 139.590], ["M9", 46.080, 9.990], ["M9", 52.080, 9.990], ["M9", 58.080, 9.990], ["M9", 46.080, 96.390], ["M9", 52.080, 96.390], ["M9", 58.080, 96.390], ["M9", 46.080, 182.790], ["M9", 52.080, 182.790], ["M9", 58.080, 182.790], ["M9", 88.080, 53.190], ["M9", 94.080, 53.190], ["M9", 100.080, 53.190], ["M9", 106.080, 53.190], ["M9", 88.080, 139.590], ["M9", 94.080, 139.590], ["M9", 100.080, 139.590], ["M9", 106.080, 139.590], ["M9", 130.080, 9.990], ["M9", 136.080, 9.990], ["M9", 142.080, 9.990], ["M9", 148.080, 9.990], ["M9", 130.080, 96.390], ["M9", 136.080, 96.390], ["M9", 142.080, 96.390], ["M9", 148.080, 96.390], ["M9", 130.080, 182.790], ["M9", 136.080, 182.790], ["M9", 142.080, 182.790], ["M9", 148.080, 182.790], ["M9", 178.080, 53.190], ["M9", 184.080, 53.190], ["M9", 190.080, 53.190], ["M9", 178.080, 139.590], ["M9", 184.080, 139.590], ["M9", 190.080, 139.590], ["M9", 220.080, 9.990], ["M9", 226.080, 9.990], ["M9", 232.080, 9.990], ["M9", 220.080, 96.390], ["M9", 226.080, 96.390], ["M9", 232.080, 96.390], ["M9", 220.080, 182.790], ["M9", 226.080, 182.790], ["M9", 232.080, 182.790], ["M9", 262.080, 53.190], ["M9", 268.080, 53.190], ["M9", 274.080, 53.190], ["M9", 262.080, 139.590], ["M9", 268.080, 139.590], ["M9", 274.080, 139.590], ["M9", 304.080, 9.990], ["M9", 310.080, 9.990], ["M9", 316.080, 9.990], ["M9", 304.080, 96.390], ["M9", 310.080, 96.390], ["M9", 316.080, 96.390], ["M9", 304.080, 182.790], ["M9", 310.080, 182.790], ["M9", 316.080, 182.790]]

# The derivative's bench adds rt220 and rt220_single_vc to a list that already had the twelve runs
# that sign-off allows, so the second seeds of random and resets move here. They count for coverage
# and mutants but are not simulated on the netlists and do not count at a release.
[[extra_bench]]
top = "cpb_tb"
files = [
  "build/d32lp/tb/cpb_tb_pkg.sv",
  "build/d32lp/tb/cpb_tb.sv"
]
plusargs = ["+test=random +seed=2", "+test=resets +seed=2 +rt=160"]

# counter_wrap takes FLITS_OUT, LINK_ERRORS and REPLAYS past 0x10000 on every port (932 us), which
# no design run reaches. Like the runs above it counts for coverage and mutants only.
[[extra_bench]]
top = "cpb_tb"
files = [
  "build/d32lp/tb/cpb_tb_pkg.sv",
  "build/d32lp/tb/cpb_tb.sv"
]
plusargs = ["+test=counter_wrap +seed=1 +wrap_all_ports"]

# reset_window_nak sends NAK words of the LINK_SEQ_INIT fetched before the last rst_n on every CK_D4
# edge from E11 until die ready, where no design run sends one, so a configuration copy that rst_n
# leaves uncleared shows in REPLAYS. It drives the ports alone, and counts for coverage and mutants only.
[[extra_bench]]
top = "cpb_lp_cases_tb"
files = [
  "build/d32lp/tb/cpb_tb_pkg.sv",
  "tests/bench/cpb_lp_cases_tb.sv"
]
plusargs = ["+test=reset_window_nak +seed=1"]
