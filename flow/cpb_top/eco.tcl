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

# A build can leave the die inputs to its second round in scan shift and pad them there with SLVT
# buffers alone. Those pads cost the inputs' functional setup at the slow corner, where a delay cell
# takes about 2.5 times its fast-corner delay, an RVT or LVT buffer 2 to 2.4 times and an SLVT buffer
# under twice, while the first round pads the other ends with the delay cells, which give the most
# delay for their area.
set die_late [expr {[string match *.shift.sdc $::env(FLOW_SDC)] && [info exists ::env(ECO_SHIFT_BUFFERS_ONLY)] && $::env(ECO_SHIFT_BUFFERS_ONLY)}]
set shift_buffers [expr {$die_late && $stage eq "5_6_eco"}]
if {$die_late && !$shift_buffers} {
  set_false_path -hold -from [get_ports {die*_flit_data* die*_flit_valid}]
}
set slow_buffers {}
if {$shift_buffers} {
  foreach cell [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}] {
    if {![string match *xp* [get_name $cell]]} {
      lappend slow_buffers $cell
    }
  }
}

# Electrical repair runs only where a limit is broken, since it also buffers long nets that break
# none.
set electrical [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin || $electrical}]
if {$misses} {
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  repair_timing -setup -setup_margin $margin
  if {$shift_buffers} {
    set_dont_use $slow_buffers
  } else {
    unset_dont_use [get_lib_cells */HB*]
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_dont_use [get_lib_cells */HB*]
  if {$shift_buffers} {
    unset_dont_use $slow_buffers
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
