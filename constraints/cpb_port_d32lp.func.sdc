# CK_ROOT and its divided clocks
create_clock -name CK_ROOT -period 888.8 [get_ports ck_root]

# The divided clocks are CK_ROOT pulses that a clock gate passes on every second or fourth edge,
# high for the first half of that CK_ROOT cycle.
create_generated_clock -name CK_D2 -source [get_ports ck_root] -edges {1 2 5} [get_pins u_clock_ctrl.u_d2_gate.u_icg/GCLK]
create_generated_clock -name CK_D4 -source [get_ports ck_root] -edges {1 2 9} [get_pins u_clock_ctrl.u_d4_gate.u_icg/GCLK]

# Functional mode holds the test clock muxes on the functional clocks and the scan flops on their data inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# tck reaches no register while scan_mode is low.
set_case_analysis 0 [get_ports tck]

source constraints/cpb_common.sdc

source /opt/signoff/sdc.tcl
set root_at [at_mean_arrival CK_ROOT]
set d2_at [at_mean_arrival CK_D2]
set d4_at [at_mean_arrival CK_D4]

# die adapter stream, retry and credits (west)
set die_in [get_ports {die_flit_data* die_flit_valid}]
set die_out [get_ports {die_flit_ready die_retry_* die_credit_*}]
set_input_delay {*}$root_at -max 460 $die_in
set_input_delay {*}$root_at -min 0 $die_in
set_output_delay {*}$root_at -max 420 $die_out
set_output_delay {*}$root_at -min 0 $die_out

# flit buffer at the top (north)
# The read data passes the top's bank mux and, from bank 1, a second macro row, so the top keeps
# 100 ps more of the read path than for one bank.
set buf_out [get_ports {buf_wr_* buf_rd_addr* buf_rd_en}]
set buf_in [get_ports buf_rd_data*]
set_output_delay {*}$d2_at -max 1430 $buf_out
set_output_delay {*}$d2_at -min 0 $buf_out
set_input_delay {*}$d2_at -max 500 $buf_in
set_input_delay {*}$d2_at -min 0 $buf_in

# PCS stream and far acknowledgement (south and west)
set pcs_out [get_ports {pcs_tx_data* pcs_tx_valid}]
set pcs_in [get_ports pcs_tx_ready]
set far_in [get_ports far_ack_*]
set_output_delay {*}$d4_at -max 1660 $pcs_out
set_output_delay {*}$d4_at -min 0 $pcs_out
set_input_delay {*}$d4_at -max 1660 $pcs_in
set_input_delay {*}$d4_at -min 0 $pcs_in
set_input_delay {*}$d4_at -max 2010 $far_in
set_input_delay {*}$d4_at -min 0 $far_in

# func_rst_n[0] gates pcs_tx_valid from a CK_ROOT register. It falls while the divider is held and
# rises on E10, when the CK_D4 valid register is already clear, so the port still changes on CK_D4
# edges alone (the testbench asserts it) and the gate's path is given the whole CK_D4 cycle.
set valid_gate [get_cells {u_clock_ctrl.func_rst_q[0]*}]
set_multicycle_path -setup -start 4 -from $valid_gate -to [get_ports pcs_tx_valid]
set_multicycle_path -hold -start 3 -from $valid_gate -to [get_ports pcs_tx_valid]

# configuration, status and reset (east)
set cfg_in [get_ports {cfg_* rst_sync_n}]
set sts_out [get_ports sts_*]
set_input_delay {*}$root_at -max 300 $cfg_in
set_input_delay {*}$root_at -min 0 $cfg_in
set_output_delay {*}$root_at -max 300 $sts_out
set_output_delay {*}$root_at -min 0 $sts_out

# scan chain ends (east), idle in functional mode but still timed at the flops they reach
set_input_delay {*}$root_at -max 300 [get_ports scan_in*]
set_input_delay {*}$root_at -min 0 [get_ports scan_in*]
set_output_delay {*}$root_at -max 300 [get_ports scan_out*]
set_output_delay {*}$root_at -min 0 [get_ports scan_out*]
