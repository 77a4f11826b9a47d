# TCK alone clocks every register in scan shift
create_clock -name TCK -period 10000 [get_ports tck]

# Shift mode holds the test clock muxes on TCK and the scan flops on their scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ck_root reaches no register while scan_mode is high; holding it stops the partitions' views
# from showing their CK_ROOT arcs as unclocked.
set_case_analysis 0 [get_ports ck_root]

source constraints/cpb_common.sdc

# The macros have a typical view only, so they get twice the derate of the cells.
set macro_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

source /opt/signoff/sdc.tcl
set test_at [at_mean_arrival TCK]

# every data port against TCK
set shift_in [get_ports * -filter "direction == input && name != ck_root && name != hclk && name != tck && name != hresetn"]
set shift_out [all_outputs]
set_input_delay {*}$test_at -max 2000 $shift_in
set_input_delay {*}$test_at -min 0 $shift_in
set_output_delay {*}$test_at -max 2000 $shift_out
set_output_delay {*}$test_at -min 0 $shift_out

# hresetn is asserted asynchronously and released through the reset synchronizer. Its path to the
# synchronizer's clear pins is bounded like a crossing, with no removal check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
