set corners {slow fast}
source flow/cpb_top/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PORT_CLOCKS)
source flow/cpb_top/clocks.tcl
set block [ord::get_db_block]

# Signals route on M2 to M7, and cross the partitions, which close M1 to M5, on M6 and M7. The
# clock trunks, which reach no register or macro, keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

if {$::env(ROUTE_STEP) eq "global"} {
  # A route that ends with overflow stops the stage.
  global_route -congestion_iterations 50 -congestion_report_file $results/5_1_grt.congestion.rpt -verbose
  estimate_parasitics -global_routing
  timing_report $results/5_1_grt.before_repair.txt
  clock_report $results/5_1_grt.clocks.txt

  # Timing repair on the global routes. Electrical repair is left out here: on these routes it breaks
  # no limit, yet buffered some 5,000 long nets, which overflowed the bus channels.
  global_route -start_incremental
  repair_timing -setup -setup_margin 10
  # Hold repair alone may use the HB delay cells, which give the most delay for their area.
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 5 {*}$hold_options
  set_dont_use [get_lib_cells */HB*]
  detailed_placement
  global_route -end_incremental
  check_placement -verbose

  estimate_parasitics -global_routing
  timing_report $results/5_1_grt.timing.txt
  write_db $results/5_1_grt.odb
  write_def $results/5_1_grt.def
} else {
  # Detailed routing starts only from a global route that nearly meets timing; a wider miss goes
  # back to the tree or the placement.
  estimate_parasitics -global_routing
  set setup_slack [worst_slack -max -scene slow]
  set hold_slack [worst_slack -min -scene fast]
  if {$setup_slack < -20 || $hold_slack < -10} {
    error "global route misses timing (setup $setup_slack ps, hold $hold_slack ps): not worth a detailed route"
  }

  # A call that cannot close the route ends early; a further call goes on from its wires. The bus
  # and die streams' corners at the partitions take up to three.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $results/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
    if {[detailed_route_num_drvs] == 0} {
      break
    }
  }
  if {[detailed_route_num_drvs] > 0} {
    write_db $results/5_2_route.failed.odb
    error "detailed route left [detailed_route_num_drvs] violations, listed in $results/5_2_route.drc.rpt"
  }
  write_db $results/5_2_route.odb
  write_def $results/5_2_route.def
}
