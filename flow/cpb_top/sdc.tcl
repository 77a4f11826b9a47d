set corners {slow fast}
source flow/cpb_top/setup.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# parasitics first, as in the partition
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source flow/write_sdc.tcl
