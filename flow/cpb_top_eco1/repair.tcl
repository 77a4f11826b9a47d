set corners {slow fast}
source flow/cpb_top/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/cpb_top/clocks.tcl
set stage $::env(ECO_STAGE)
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# extracted wires of the changed top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$stage.before.spef
}
timing_report $results/$stage.before.txt

# Repair may touch only the change: its cells, the nets whose pins it moved and what repair adds.
# Every other cell and net of 1.0 is held, so that they keep their sizes and buffers.
proc read_names {path} {
  set handle [open $path]
  set names [dict create]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

set frozen_insts [read_names $::env(ECO_FROZEN)_insts.txt]
set frozen_nets [read_names $::env(ECO_FROZEN)_nets.txt]
set changed_nets [read_names $::env(ECO_NETS)]
set held_before [dict create]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    dict set held_before $object 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets [$net getName]] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The margins and rules of the 1.0 top's repair (flow/cpb_top/eco.tcl).
set margin 5
set hold_margin 18
set electrical [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin || $electrical}]
if {$misses} {
  # Held cells are locked too, so that the cells that repair adds are legalized around them.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  if {$electrical} {
    repair_design
  }
  repair_timing -setup -setup_margin $margin
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_dont_use [get_lib_cells */HB*]

  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  source flow/cpb_top_eco1/hold.tcl
  set open_nets [dict create]
  foreach net [$block getNets] {
    if {![dict exists $frozen_nets [$net getName]] || [dict exists $changed_nets [$net getName]]} {
      dict set open_nets [$net getName] 1
    }
  }
  set held_wires [hold_wires [held_nets $block $open_nets]]
  detailed_route -droute_end_iter 64 -verbose 1
  release_wires $held_wires
  detailed_route -check_only -output_drc $results/$stage.drc.rpt
  if {[detailed_route_num_drvs] > 0} {
    error "detailed route left [detailed_route_num_drvs] violations, listed in $results/$stage.drc.rpt"
  }
}
puts "$stage: [expr {$misses ? {repaired} : {nothing to repair}}]"

foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch [dict exists $held_before $object]
}
write_db $results/$stage.odb
write_def $results/$stage.def
