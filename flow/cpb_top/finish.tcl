set corners {slow fast}
source flow/cpb_top/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PORT_CLOCKS)
source flow/cpb_top/clocks.tcl

# Fillers of each threshold flavour follow their neighbours' implant. Decap cells are left out,
# since they would come after routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "$supply does not reach every cell"
  }
}

# The kit's technology LEF has no antenna rules, so this finds nothing unless the rules change.
set antennas [check_antennas -report_file $results/6_final.antenna.txt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, listed in $results/6_final.antenna.txt"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# extracted timing and clocks at both corners, for the record
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
timing_report $results/6_final.timing.txt
clock_report $results/6_final.clocks.txt
report_design_area >> $results/6_final.timing.txt
