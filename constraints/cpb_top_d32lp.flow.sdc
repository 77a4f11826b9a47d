source constraints/cpb_top_d32lp.func.sdc

# The layout leaves scan_en free, so that its net gets a buffer tree and its paths are repaired.
# Sign-off holds it in each mode, so no port budget binds it, and the tree is only held to reach
# every scan flop and partition within a CK_ROOT cycle of the mean clock arrival.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival CK_ROOT] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival CK_ROOT] -min 0 [get_ports scan_en]
