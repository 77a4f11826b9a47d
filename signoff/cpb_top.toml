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
lef = "build/cpb_port/cpb_port.lef"
gds = "build/cpb_port/6_final.gds"
lib = { slow = "build/cpb_port/cpb_port_slow.lib", typical = "build/cpb_port/cpb_port_typical.lib", fast = "build/cpb_port/cpb_port_fast.lib" }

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
