set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set step $::env(ROUTE_STEP)
set_thread_count $::env(FLOW_THREADS)

# slow corner for setup, fast corner for hold
# The FF set holds a later SIMPLE library (250407) that sign-off does not read, so it is left out.
define_corners slow fast
foreach {corner library} {slow SS fast FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
set_routing_layers -signal M2-M5 -clock M4-M5

if {$step eq "global"} {
  # global route, then repair on its wires
  set_global_routing_layer_adjustment M2-M5 0.25
  global_route -congestion_iterations 50 -congestion_report_file $results/5_1_grt.congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max > $results/5_1_grt.before_repair.txt
  report_worst_slack -min >> $results/5_1_grt.before_repair.txt

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 10
  # hold, with delay cells where the build asks for them
  set delay_cells [expr {[info exists ::env(PORT_HOLD_DELAY_CELLS)] && $::env(PORT_HOLD_DELAY_CELLS)}]
  if {$delay_cells} {
    unset_dont_use [get_lib_cells */HB*]
  }
  repair_timing -hold -hold_margin 10
  if {$delay_cells} {
    set_dont_use [get_lib_cells */HB*]
  }
  detailed_placement
  global_route -end_incremental
  check_placement -verbose

  estimate_parasitics -global_routing
  set report $results/5_1_grt.timing.txt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $report
  report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  write_db $results/5_1_grt.odb
  write_def $results/5_1_grt.def
} else {
  # Detailed routing starts only from a global route that nearly meets timing; a wider miss goes
  # back to the tree or the placement.
  estimate_parasitics -global_routing
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  if {$setup_slack < -20 || $hold_slack < -10} {
    error "global route misses timing (setup $setup_slack ps, hold $hold_slack ps): not worth a detailed route"
  }

  detailed_route -output_drc $results/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "detailed route left [detailed_route_num_drvs] violations, listed in $results/5_2_route.drc.rpt"
  }
  check_placement -verbose

  write_db $results/5_2_route.odb
  write_def $results/5_2_route.def
}
