# TCK alone clocks every register in scan shift
create_clock -name TCK -period 10000 [get_ports tck]

# Shift mode holds the test clock muxes on TCK and the scan flops on their scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ck_root reaches no register while scan_mode is high.
set_case_analysis 0 [get_ports ck_root]

source constraints/cpb_common.sdc

source /opt/signoff/sdc.tcl
set test_at [at_mean_arrival TCK]

# every data port against TCK
set shift_in [get_ports * -filter "direction == input && name != ck_root && name != tck"]
set shift_out [all_outputs]
set_input_delay {*}$test_at -max 2200 $shift_in
set_input_delay {*}$test_at -min 0 $shift_in
set_output_delay {*}$test_at -max 2200 $shift_out
set_output_delay {*}$test_at -min 0 $shift_out
