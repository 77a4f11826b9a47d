source flow/cpb_top/setup.tcl
read_sdc $::env(FLOW_SDC)
set mode [string trimleft [file extension [file rootname $::env(FLOW_SDC)]] .]
set prefix $results/[file rootname [file tail $::env(FLOW_INPUT)]].$mode

# slow corner, placement wires, partitions by their views
estimate_parasitics -placement
report_worst_slack -max

# Gaps in the constraints, for reading. The views' test or functional clock pin is held in each mode,
# so the timer lists it and the partition inputs checked against it; sign-off's early run judges.
check_setup -verbose > $prefix.check_setup.txt

set report $prefix.timing.txt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -path_delay max -fields {slew cap fanout} >> $report
  report_checks -path_group [get_name $clock] -path_delay min >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
