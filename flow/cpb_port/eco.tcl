set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set stage $::env(ECO_STAGE)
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

# extracted wires of the routed partition
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$stage.before.spef
}
set report $results/$stage.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Only a miss is repaired, and a hold slack under the margin counts as one: sign-off extracts
# each corner in a session of its own and reads hold a few picoseconds apart from this session.
set margin 5
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $margin || [sta::max_slew_violation_count] > 0
                  || [sta::max_capacitance_violation_count] > 0}]
if {$misses} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $margin
  # hold, with delay cells where the build asks for them
  set delay_cells [expr {[info exists ::env(PORT_HOLD_DELAY_CELLS)] && $::env(PORT_HOLD_DELAY_CELLS)}]
  if {$delay_cells} {
    unset_dont_use [get_lib_cells */HB*]
  }
  repair_timing -hold -hold_margin $margin
  if {$delay_cells} {
    set_dont_use [get_lib_cells */HB*]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $results/$stage.drc.rpt -droute_end_iter 64 -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "detailed route left [detailed_route_num_drvs] violations, listed in $results/$stage.drc.rpt"
  }
}
puts "$stage: [expr {$misses ? {repaired} : {nothing to repair}}]"

write_db $results/$stage.odb
write_def $results/$stage.def
