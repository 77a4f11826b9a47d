# CK_ROOT and the macro clock of the top's own divider
create_clock -name CK_ROOT -period 888.8 [get_ports ck_root]

# CK_D2 is a CK_ROOT pulse that the divider's clock gate passes on every second edge.
create_generated_clock -name CK_D2 -source [get_ports ck_root] -edges {1 2 5} [get_pins u_clock_ctrl.u_d2_gate.u_icg/GCLK]

# The top's CK_D4 clocks no register: it only leaves the divider as data for the phase monitor.
# It is defined on the divider register's inverting output once the tree is built, because the
# tree builder stops at a generated clock on a register output.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name CK_D4 -source [get_ports ck_root] -divide_by 4 -invert [get_pins {u_clock_ctrl.div4_q*/QN}]
}

# A flat read of both levels also sees the divider in each partition. These clocks exist only
# there, since the partitions' timing views show CK_ROOT arcs alone.
foreach port {0 1 2 3} {
  set d2_pin [get_pins -quiet u_port$port/u_clock_ctrl.u_d2_gate.u_icg/GCLK]
  set d4_pin [get_pins -quiet u_port$port/u_clock_ctrl.u_d4_gate.u_icg/GCLK]
  if {[llength $d2_pin]} {
    create_generated_clock -name CK_D2_P$port -source [get_ports ck_root] -edges {1 2 5} $d2_pin
    create_generated_clock -name CK_D4_P$port -source [get_ports ck_root] -edges {1 2 9} $d4_pin
  }
}

# HCLK, the fabric clock, unrelated to CK_ROOT
create_clock -name HCLK -period 5000 [get_ports hclk]

# Functional mode holds the test clock muxes on the functional clocks and the scan flops on their data inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# tck reaches no register while scan_mode is low; holding it stops the partitions' views from
# showing their TCK arcs as unclocked.
set_case_analysis 0 [get_ports tck]

source constraints/cpb_common.sdc

# The macros have a typical view only, so they get twice the derate of the cells.
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

source /opt/signoff/sdc.tcl
set root_at [at_mean_arrival CK_ROOT]
set hclk_at [at_mean_arrival HCLK]

# die adapter streams, retry and credits (north)
set die_in [get_ports {die*_flit_data* die*_flit_valid}]
set die_out [get_ports {die*_flit_ready die*_retry_* die*_credit_*}]
set_input_delay {*}$root_at -max 400 $die_in
set_input_delay {*}$root_at -min 0 $die_in
set_output_delay {*}$root_at -max 360 $die_out
set_output_delay {*}$root_at -min 0 $die_out

# PCS streams and far acknowledgements (south)
set pcs_out [get_ports {pcs*_tx_data* pcs*_tx_valid}]
set pcs_in [get_ports pcs*_tx_ready]
set far_in [get_ports far*_ack_*]
set_output_delay {*}$root_at -max 1600 $pcs_out
set_output_delay {*}$root_at -min 0 $pcs_out
set_input_delay {*}$root_at -max 1600 $pcs_in
set_input_delay {*}$root_at -min 0 $pcs_in
set_input_delay {*}$root_at -max 1950 $far_in
set_input_delay {*}$root_at -min 0 $far_in

# The PCS and far ports change and are sampled only on the CK_ROOT edges that start a CK_D4 cycle,
# which the testbench asserts at every partition. The partitions' views show these ports as CK_ROOT
# arcs, so each path is given the whole CK_D4 cycle, counted in CK_ROOT cycles at the CK_ROOT end.
set_multicycle_path -setup -end 4 -to $pcs_out
set_multicycle_path -hold -end 3 -to $pcs_out
set_multicycle_path -setup -start 4 -from [concat $pcs_in $far_in]
set_multicycle_path -hold -start 3 -from [concat $pcs_in $far_in]

# link-training pass-through (north in, south out)
set_input_delay {*}$root_at -max 420 [get_ports lt_in*]
set_input_delay {*}$root_at -min 0 [get_ports lt_in*]
set_output_delay {*}$root_at -max 420 [get_ports lt_out*]
set_output_delay {*}$root_at -min 0 [get_ports lt_out*]

# common divider reset (west)
set_input_delay {*}$root_at -max 400 [get_ports rst_n]
set_input_delay {*}$root_at -min 0 [get_ports rst_n]

# AHB-Lite register port (west)
set ahb_in [get_ports * -filter "direction == input && name =~ ahb_*"]
set ahb_out [get_ports * -filter "direction == output && name =~ ahb_*"]
set_input_delay {*}$hclk_at -max 2000 $ahb_in
set_input_delay {*}$hclk_at -min 0 $ahb_in
set_output_delay {*}$hclk_at -max 2000 $ahb_out
set_output_delay {*}$hclk_at -min 0 $ahb_out

# HCLK crossings pass two-stage synchronizers and handshakes. Each is bounded to one CK_ROOT period
# from register to register, and has no hold check because the handshake holds the data.
set root_clocks [get_clocks CK_*]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks HCLK] -to $root_clocks
set_max_delay 888.8 -ignore_clock_latency -from $root_clocks -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to $root_clocks
set_false_path -hold -from $root_clocks -to [get_clocks HCLK]

# hresetn is asserted asynchronously and released through the reset synchronizer. Its path to the
# synchronizer's clear pins is bounded like a crossing, with no removal check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# scan chain ends (west), idle in functional mode but still timed at the flops they reach
set_input_delay {*}$root_at -max 240 [get_ports scan_in*]
set_input_delay {*}$root_at -min 0 [get_ports scan_in*]
set_output_delay {*}$root_at -max 240 [get_ports scan_out*]
set_output_delay {*}$root_at -min 0 [get_ports scan_out*]
