include = "signoff/cpb_top.limits.toml"
design = "designs/cpb_top.json"

[files]
synth = "build/synth/cpb_top/cpb_top.v"
def = "build/cpb_top/6_final.def"
gds = "build/cpb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpb_top.shift.sdc"]

# The platform's model of the buffer macro has the wrong ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# the hardened port partition, placed four times
[[macro]]
name = "cpb_port"
lef = "build/cpb_port/views/cpb_port.lef"
gds = "build/cpb_port/6_final.gds"
lib = { slow = "build/cpb_port/views/cpb_port_slow.lib", typical = "build/cpb_port/views/cpb_port_typical.lib", fast = "build/cpb_port/views/cpb_port_fast.lib" }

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
from = ["u_cfg_cdc.cfg_hold_q*", "u_cfg_cdc.snap_hold_q*"]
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
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register field lies in bits 11 to 0 of its word, so the write data above bit 11 is not stored"

# zero wait states and no error response
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block answers every transfer in its data phase with OKAY, so hreadyout is tied high and hresp low"

# counter_wrap takes FLITS_OUT, LINK_ERRORS and REPLAYS past 0x10000 on every port, which needs
# 65,536 flits out of each port (932 us). It is far longer than the design's runs together, which
# gate-level simulation repeats on each netlist, so it counts for coverage and mutants only.
[[extra_bench]]
top = "cpb_tb"
files = [
  "build/sources/tb/cpb_tb_pkg.sv",
  "build/sources/tb/cpb_tb.sv"
]
plusargs = ["+test=counter_wrap +seed=1 +wrap_all_ports"]

# Supply bumps 43.2 um apart, VDD and VSS alternating, each fed on the M9 straps of its supply under
# its 20 um pad, as the layout's grid lays them out.
[power]
sources.VDD = [["M9", 13.080, 21.600], ["M9", 19.080, 21.600], ["M9", 25.080, 21.600], ["M9", 31.080, 21.600], ["M9", 13.080, 108.000], ["M9", 19.080, 108.000], ["M9", 25.080, 108.000], ["M9", 31.080, 108.000], ["M9", 55.080, 64.800], ["M9", 61.080, 64.800], ["M9", 67.080, 64.800], ["M9", 73.080, 64.800], ["M9", 55.080, 151.200], ["M9", 61.080, 151.200], ["M9", 67.080, 151.200], ["M9", 73.080, 151.200], ["M9", 103.080, 21.600], ["M9", 109.080, 21.600], ["M9", 115.080, 21.600], ["M9", 103.080, 108.000], ["M9", 109.080, 108.000], ["M9", 115.080, 108.000], ["M9", 145.080, 64.800], ["M9", 151.080, 64.800], ["M9", 157.080, 64.800], ["M9", 145.080, 151.200], ["M9", 151.080, 151.200], ["M9", 157.080, 151.200], ["M9", 187.080, 21.600], ["M9", 193.080, 21.600], ["M9", 199.080, 21.600], ["M9", 187.080, 108.000], ["M9", 193.080, 108.000], ["M9", 199.080, 108.000], ["M9", 229.080, 64.800], ["M9", 235.080, 64.800], ["M9", 241.080, 64.800], ["M9", 247.080, 64.800], ["M9", 229.080, 151.200], ["M9", 235.080, 151.200], ["M9", 241.080, 151.200], ["M9", 247.080, 151.200], ["M9", 271.080, 21.600], ["M9", 277.080, 21.600], ["M9", 271.080, 108.000], ["M9", 277.080, 108.000]]
sources.VSS = [["M9", 16.080, 64.800], ["M9", 22.080, 64.800], ["M9", 28.080, 64.800], ["M9", 16.080, 151.200], ["M9", 22.080, 151.200], ["M9", 28.080, 151.200], ["M9", 58.080, 21.600], ["M9", 64.080, 21.600], ["M9", 70.080, 21.600], ["M9", 58.080, 108.000], ["M9", 64.080, 108.000], ["M9", 70.080, 108.000], ["M9", 100.080, 64.800], ["M9", 106.080, 64.800], ["M9", 112.080, 64.800], ["M9", 100.080, 151.200], ["M9", 106.080, 151.200], ["M9", 112.080, 151.200], ["M9", 142.080, 21.600], ["M9", 148.080, 21.600], ["M9", 154.080, 21.600], ["M9", 160.080, 21.600], ["M9", 142.080, 108.000], ["M9", 148.080, 108.000], ["M9", 154.080, 108.000], ["M9", 160.080, 108.000], ["M9", 190.080, 64.800], ["M9", 196.080, 64.800], ["M9", 202.080, 64.800], ["M9", 190.080, 151.200], ["M9", 196.080, 151.200], ["M9", 202.080, 151.200], ["M9", 232.080, 21.600], ["M9", 238.080, 21.600], ["M9", 244.080, 21.600], ["M9", 232.080, 108.000], ["M9", 238.080, 108.000], ["M9", 244.080, 108.000], ["M9", 274.080, 64.800], ["M9", 280.080, 64.800], ["M9", 274.080, 151.200], ["M9", 280.080, 151.200]]
