set corners {slow fast}
source flow/cpb_top/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# a build's own additions to the shift constraints, for the repair alone
if {[info exists ::env(ECO_SHIFT_SDC)] && [string match *.shift.sdc $::env(FLOW_SDC)]} {
  source $::env(ECO_SHIFT_SDC)
}
source flow/cpb_top/clocks.tcl
set stage $::env(ECO_STAGE)
set_routing_layers -signal M2-M7 -clock M6-M7

# extracted wires of the routed top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$stage.before.spef
}
timing_report $results/$stage.before.txt

# Only a miss is repaired, and a hold slack under its margin counts as one. Sign-off extracts each
# corner in a session of its own and reads hold on the macro inputs about 7 ps worse than this
# session (+3.3 ps for a margin of 10), so the margin leaves some 10 ps at sign-off.
set margin 5
set hold_margin 18

# Sign-off judges slew and capacitance on the test controls too, which each mode holds constant by
# case analysis, and with the values held this session sees no violation there (scan_mode's net into
# the clock controller read 326 ps at sign-off against the pins' 320 ps). Their violators are found
# with the values lifted, and each buffer that drives one takes the strongest size of its Vt.
set test_values [expr {[string match *.shift.sdc $::env(FLOW_SDC)] ? {scan_mode 1 scan_en 1} : {scan_mode 0 scan_en 0 tck 0}}]
dict for {port value} $test_values {
  unset_case_analysis [get_ports $port]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set test_report [sta::redirect_string_end]
dict for {port value} $test_values {
  set_case_analysis $value [get_ports $port]
}
set test_drivers {}
foreach line [split $test_report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(\S+)$} [get_name [get_lib_cells -of_objects $cell]] -> vt]} {
      error "$name breaks a limit with the test controls free, and its driver [get_full_name $cell] is no buffer"
    }
    lappend test_drivers [get_full_name $cell] BUFx12f_ASAP7_75t_$vt
  }
}

# Electrical repair runs only where a limit is broken, since it also buffers long nets that break
# none.
set electrical [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin || $electrical || [llength $test_drivers]}]
if {$misses} {
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  dict for {cell master} $test_drivers {
    replace_cell $cell $master
  }
  repair_timing -setup -setup_margin $margin
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_dont_use [get_lib_cells */HB*]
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
