source flow/cpb_port/setup.tcl
read_sdc $::env(FLOW_SDC)
set mode [string trimleft [file extension [file rootname $::env(FLOW_SDC)]] .]
set prefix $results/[file rootname [file tail $::env(FLOW_INPUT)]].$mode

# every endpoint and port constrained
check_setup -verbose > $prefix.check_setup.txt
if {[file size $prefix.check_setup.txt] > 0} {
  error "check_setup found gaps in the $mode constraints, listed in $prefix.check_setup.txt"
}

# slow corner, placement wires
estimate_parasitics -placement
set report $prefix.timing.txt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -path_delay max -fields {slew cap} >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
