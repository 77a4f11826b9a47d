set corners {slow fast}
source flow/cpb_top/setup.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PORT_CLOCKS)
source flow/cpb_top/clocks.tcl
set block [ord::get_db_block]

# The fences have placed the top's logic. The tree's buffers would join none of them, and
# legalization would push the buffers out of the west column, away from the registers they drive,
# so the fences are lifted here.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The trunks run on M6 and M7 over the partitions. The clock range binds only the nets that reach
# no register or macro, which are the trunks; the trees below them route with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_propagated_clock [all_clocks]

# SLVT trunk cells take a quarter less delay than LVT ones, which the trunk's budget needs.
set spine_cell BUFx16f_ASAP7_75t_SL
set leaf_cell BUFx12f_ASAP7_75t_SL

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# A trunk is a tree of buffers, one at each stop {x y parent}, where parent is the index of the stop
# that drives it (-1 for a stop on the die pin's net). Each group of loads {x y pins} hangs on its nearest stop and
# gets a buffer of its own beside it, unless it is the only load of an end stop. Early loads
# {stop pins} hang on a stop directly. The groups' buffers are returned with the first pin of each
# group and its place, for balancing once the trunk is routed.
proc build_trunk {name stops groups {early {}} {leaf_cell ""}} {
  global spine_cell
  if {$leaf_cell eq ""} {
    set leaf_cell $::leaf_cell
  }
  set count [llength $stops]
  set attached {}
  foreach group $groups {
    lassign $group x y
    set distances [lmap stop $stops {expr {abs([lindex $stop 0] - $x) + abs([lindex $stop 1] - $y)}}]
    dict lappend attached [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] $group
  }
  foreach entry $early {
    dict lappend attached [lindex $entry 0] [list {} {} [lindex $entry 1] early]
  }

  # loads of each stop's subtree, the stops' own loads first
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set loads($index) {}
    if {[dict exists $attached $index]} {
      foreach group [dict get $attached $index] {
        lappend loads($index) {*}[lindex $group 2]
      }
    }
    set ends($index) 1
  }
  for {set index [expr {$count - 1}]} {$index > 0} {incr index -1} {
    set parent [lindex $stops $index 2]
    lappend loads($parent) {*}$loads($index)
    set ends($parent) 0
  }

  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $stops $index] x y
    set stop_cell($index) [insert_buffer -buffer_cell $spine_cell -load_pins $loads($index) -location [list $x $y] \
      -buffer_name ${name}_trunk -net_name ${name}_trunk]
    lappend cells $stop_cell($index)
  }
  set leaves {}
  dict for {index members} $attached {
    foreach group $members {
      lassign $group x y pins kind
      if {$kind eq "early"} {
        continue
      }
      if {$ends($index) && [llength $members] == 1} {
        set leaf $stop_cell($index)
      } else {
        set leaf [insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list $x $y] \
          -buffer_name ${name}_leaf -net_name ${name}_leaf]
        lappend cells $leaf
      }
      lappend leaves [list $leaf [lindex $pins 0] $x $y]
    }
  }
  set_dont_touch $cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  return $leaves
}

# Padding one group changes the load on the trunk, and a delay cell can overshoot, so the groups are
# measured again after each round and padded towards the latest so far, until they lie within the
# finer delay cell. Each round reroutes the padded nets, and on the derivative's 32 macro groups the
# latest so far crept 20 ps over the first round's latest, which cost the macros their lead. With
# first_latest set, the first round's latest stays the target, and a group that overshoots it is
# left as it is.
proc balance_groups {name leaves {first_latest 0}} {
  global delay_steps
  set fine [lindex $delay_steps end]
  set target {}
  for {set round 0} {$round < 4} {incr round} {
    update_estimate
    set arrivals [lmap leaf $leaves {corner_arrival [lindex $leaf 1] slow}]
    puts [format "%s: groups at %s ps" $name [join [lmap arrival $arrivals {format %.1f $arrival}] {, }]]
    if {$target eq "" || ([tcl::mathfunc::max {*}$arrivals] > $target && !$first_latest)} {
      set target [tcl::mathfunc::max {*}$arrivals]
    }
    if {[tcl::mathfunc::min {*}$arrivals] > $target - $fine / 2} {
      break
    }
    foreach leaf $leaves {
      lassign $leaf cell pin x y
      pad_until [get_pins -of_objects $cell -filter "direction == input"] $target \
        [list corner_arrival $pin slow] [list $x $y] ${name}_pad
    }
  }
}

# clock root cells
# The root mux and the macro clock's gate go to the middle of the north strip, just above the
# macros' clock pins, so that the macro clock reaches both ends of the row in three stages. The
# top's tree starts there too. The bus clock's mux stays by its pin.
set ports [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PORT_MODULE)} {
    continue
  }
  list $inst [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}]]
set channels [list [expr {[lindex $ports 0 1] - 3.0}]]
foreach left [lrange $ports 0 end-1] right [lrange $ports 1 end] {
  lappend channels [expr {([lindex $left 2] + [lindex $right 1]) / 2}]
}
set middle [expr {[llength $channels] / 2}]
set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
set north_y [expr {[microns [tcl::mathfunc::max {*}[lmap macro $macros {[[$block findInst [get_full_name $macro]] getBBox] yMax}]]] + 2.0}]
set root_x [expr {[lindex $channels $middle] + 2.0}]
set root_location [list $root_x [expr {$north_y + 2.0}]]

set partition_cells [get_cells -filter "ref_name == $::env(PORT_MODULE)" *]
set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets ck_root] -filter "direction == input"] \
  -filter "ref_name != $::env(PORT_MODULE)"]
set bus_mux [get_cells -of_objects [get_pins -of_objects [get_nets hclk] -filter "direction == input"]]
set macro_gate [get_cells -of_objects [get_property [get_clocks CK_D2] sources]]
if {[llength $root_mux] != 1 || [llength $bus_mux] != 1 || [llength $macro_gate] != 1} {
  error "clock root cells not found: root [llength $root_mux], bus [llength $bus_mux], macro [llength $macro_gate]"
}
set root_cells [concat $root_mux $macro_gate]

# The root mux and the gate head every clock path of the top, so they take SLVT cells, and the gate
# four times the drive.
set faster {AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_SL}
foreach cell $root_cells {
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if {[dict exists $faster $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $faster $master]]
  }
  $inst setLocation {*}[lmap value $root_location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus PLACED
}

# The root cells' enable and select come from the divider and the scan pins in the west column,
# some 250 um away, which broke the slew limit on one build. With CTS_BUFFER_ROOT_INPUTS each such
# input is driven through a chain of buffers, one for every 80 um of its straight run.
if {[info exists ::env(CTS_BUFFER_ROOT_INPUTS)] && $::env(CTS_BUFFER_ROOT_INPUTS)} {
  foreach pin [get_pins -of_objects $root_cells -filter "direction == input"] {
    if {[get_property $pin is_clock] || [lsearch -exact {CLK A1 B1} [get_property $pin lib_pin_name]] >= 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      set driver [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set from [centre [[$block findBTerm [get_full_name $driver]] getBBox]]
    } else {
      set from [centre [[$block findITerm [get_full_name $driver]] getBBox]]
    }
    set to $root_location
    set run [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    set stages [expr {int(ceil($run / 80.0)) - 1}]
    set load $pin
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {double($stage) / ($stages + 1)}]
      set location [list [expr {[lindex $to 0] + ([lindex $from 0] - [lindex $to 0]) * $share}] \
        [expr {[lindex $to 1] + ([lindex $from 1] - [lindex $to 1]) * $share}]]
      set repeater [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load -location $location \
        -buffer_name root_input -net_name root_input]
      set load [get_pins -of_objects $repeater -filter "direction == input"]
    }
  }
}

# trunks
# CK_ROOT reaches each partition at its west edge and TCK at its east edge, so each trunk stops in
# the west column and in the middle of each channel. The root mux takes both clocks ahead of the
# partitions, over three buffers of their own that climb from the west column to the north strip,
# because the top's registers are delayed behind it to the partitions' time anyway and the macro
# clock must come early.
unset_dont_touch [get_nets tck]
set trunk_leaves {}
foreach {clock edge mux_pin} {ck_root west A1 tck east B1} {
  set y [lindex [centre [[$block findBTerm $clock] getBBox]] 1]
  set groups {}
  foreach port $ports {
    set pin_x [expr {$edge eq "west" ? [lindex $port 1] - 2.5 : [lindex $port 2] + 2.5}]
    lappend groups [list $pin_x $y [get_pins [[lindex $port 0] getName]/$clock]]
  }
  set stops {}
  foreach x $channels {
    lappend stops [list $x $y [expr {[llength $stops] - 1}]]
  }
  set first [llength $stops]
  lappend stops [list [lindex $channels 0] [expr {$y + 1.0}] -1] \
    [list [lindex $channels 1] [expr {$y + 1.0}] $first] \
    [list [lindex $channels $middle] [expr {($y + $north_y) / 2}] [expr {$first + 1}]]
  set early [list [list [expr {[llength $stops] - 1}] [get_pins -of_objects $root_mux -filter "name == $mux_pin"]]]
  if {$clock eq "tck"} {
    lappend early [list 0 [get_pins -of_objects $bus_mux -filter "name == B1"]]
  }
  dict set trunk_leaves $clock [build_trunk $clock $stops $groups $early]
  set_dont_touch [get_nets $clock]
}

# Every CK_ROOT register of the top moves behind a tap buffer, whose net gets the tree. The macro
# clock's gate stays on the mux output, so that CK_D2 starts at the root and not behind a leaf.
# Clock gates of the top's own registers take a tap of their own, whose tree reaches the gates, so
# that the registers behind them can be delayed to the root tap's registers, which the tree builder
# would otherwise leave later by the gate and its tree.
set root_loads {}
set gate_pins {}
foreach pin [get_pins -of_objects [output_net $root_mux] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {$cell eq $macro_gate} {
    continue
  } elseif {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend root_loads $pin
  }
}
set root_tap [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $root_loads -location $root_location \
  -buffer_name root_tap -net_name root_tap]
set tap_gates [lmap pin $gate_pins {get_cells -of_objects $pin}]
set gate_tap {}
if {[llength $gate_pins]} {
  set gate_tap [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $gate_pins -location $root_location \
    -buffer_name gate_tap -net_name gate_tap]
}

# The macros' clock pins lie near their north edge, so the macro trunk starts beside the gate and
# branches east and west along the north strip to a buffer above each macro. A macro's two clock
# pins take 50 fF, which a leaf of the largest kind drives within the slew limit.
set macro_net [output_net $macro_gate]

# Registers on the macro clock, the bank selects of a two-bank buffer, switch the read mux for the
# partitions' capture edge, so they leave the macro trunk for a tap of their own and are delayed
# to the partitions' CK_D2 registers below.
set select_pins [lmap pin [get_pins -of_objects $macro_net -filter "direction == input"] {
  expr {[regexp {^(fakeregfile_128x64$|ICG)} [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
}]
set select_tap {}
if {[llength $select_pins]} {
  set select_tap [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $select_pins -location $root_location \
    -buffer_name select_tap -net_name select_tap]
}

# With the macro clocks gated by bank, the trunk ends at the bank gates, which the floorplan holds
# beside their banks.
set gated_macros [expr {[info exists ::env(CTS_GATED_MACROS)] && $::env(CTS_GATED_MACROS)}]
set bank_gates {}
set groups {}
foreach cell [lsort -unique [get_cells -of_objects [get_pins -of_objects $macro_net -filter "direction == input"]]] {
  if {$cell eq $select_tap} {
    continue
  }
  set pins [lmap pin [get_pins -of_objects $macro_net -filter "direction == input"] {
    expr {[get_cells -of_objects $pin] eq $cell ? $pin : [continue]}
  }]
  lassign [centre [[$block findITerm [get_full_name [lindex $pins 0]]] getBBox]] x y
  if {$gated_macros && [string match ICG* [get_property $cell ref_name]]} {
    unset_dont_touch $cell
    lappend bank_gates $cell
    lappend groups [list $x $y $pins]
  } else {
    lappend groups [list $x $north_y $pins]
  }
}
set stops [list [list [expr {$root_x + 3.0}] $north_y -1] \
  [list [lindex $channels [expr {$middle - 1}]] $north_y 0] [list [lindex $channels [expr {$middle + 1}]] $north_y 0]]
set macro_leaves [build_trunk macro_clock $stops $groups {} $spine_cell]
set macro_root [lmap pin [get_pins -of_objects $macro_net -filter "direction == input"] {
  expr {[get_cells -of_objects $pin] eq $select_tap ? [continue] : $pin}
}]

# A bank gate cannot drive four macros' clock pins, which lie in two pin channels some 24 um to
# either side of it, within the slew limit, so it drives one leaf in each channel, beside the pins.
set gate_leaves {}
foreach gate $bank_gates {
  set sinks {}
  foreach pin [get_pins -of_objects [output_net $gate] -filter "direction == input"] {
    lassign [centre [[$block findITerm [get_full_name $pin]] getBBox]] x y
    lappend sinks [list $pin $x $y]
  }
  set channels_of_gate {}
  set previous {}
  foreach sink [lsort -real -index 1 $sinks] {
    if {$previous eq "" || [lindex $sink 1] - $previous > 15.0} {
      set key [dict size $channels_of_gate]
    }
    dict lappend channels_of_gate $key $sink
    set previous [lindex $sink 1]
  }
  dict for {key members} $channels_of_gate {
    set pins [lmap member $members {lindex $member 0}]
    set x [expr {([tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]] + \
      [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]) / 2}]
    set y [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
    lappend gate_leaves [insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list $x $y] \
      -buffer_name macro_gate_leaf -net_name macro_gate_leaf]
  }
}
if {[llength $gate_leaves]} {
  set_dont_touch $gate_leaves
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [concat $bank_gates $gate_leaves] -filter "direction == output"]]
}

set_dont_touch [concat $root_cells $root_tap $gate_tap]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $root_cells -filter "direction == output"]]
detailed_placement
if {[llength $bank_gates]} {
  set_dont_touch $bank_gates
}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_nets [list [output_net $root_tap] [output_net $bus_mux]]
if {$select_tap ne ""} {
  lappend tree_nets [output_net $select_tap]
}

# The gate tap's tree reaches the gates, and each gate has a tree of its own below it. A gate stands
# in the middle of its registers, so that its own tree stays short.
if {$gate_tap ne ""} {
  lappend tree_nets [output_net $gate_tap]
}
# The gates take LVT, whose delay falls from the slow to the fast corner as the tree's buffers do:
# with the RVT gate of the RTL the gated registers, aligned at the slow corner, came 57 ps ahead of
# the root tap's at the fast one.
foreach cell $tap_gates {
  lappend tree_nets [output_net $cell]
  set gate [$block findInst [get_full_name $cell]]
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
if {[llength $tap_gates]} {
  detailed_placement
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $spine_cell \
  -tree_buf $leaf_cell -buf_list $clock_buffers -max_skew 30 -max_slew 50 -no_gate_clones
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# clock pins of the registers below a net, through buffers and, unless skipped, clock gates
proc register_clock_pins {net skip} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* $master] || ([string match ICG* $master] && !$skip)} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# In the grade's top the tree put a BUFx12f in a pin channel of the macro row, where only the
# rails feed it, and its drop broke the top's share on VSS. Tree buffers there move to the nearer
# edge of the row, and the routed balancing below takes up the longer wires.
if {[info exists ::env(CTS_CLEAR_MACRO_ROW)] && $::env(CTS_CLEAR_MACRO_ROW)} {
  set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {[[$block findInst [get_full_name $macro]] getBBox] yMin}]]
  set row_top [tcl::mathfunc::max {*}[lmap macro $macros {[[$block findInst [get_full_name $macro]] getBBox] yMax}]]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $row_bottom || [$box yMin] >= $row_top} {
      continue
    }
    if {[$box yMin] + [$box yMax] < $row_bottom + $row_top} {
      set y [expr {$row_bottom - [$box getDY]}]
    } else {
      set y $row_top
    }
    $inst setLocation [$box xMin] $y
    puts "moved [$inst getName] out of the macro row to y [microns $y]"
  }
}
detailed_placement

# balancing on routed wires
# Placement estimates put the long trunk wires 30 to 60 ps slower than their global routes, so the
# groups are balanced and the delays set on global routes, with each delay cell routed as it goes in.
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
set ::routed 1

# The platform's layer values are correlated to dense signal routing. The partitions' trunks run
# alone on M6 and M7, where the extraction rules give about half that capacitance, and balanced with
# the platform's values the branches to the far partitions came out up to 20 ps early on the near
# one once extracted. These trunks are balanced with half the capacitance on M6 and M7. The macro
# trunk and the top's own tree run among the signals, and the lead and the tap delay below are set
# with the platform's values, whose estimates of the partitions, the macros and the top's registers
# all lie 13 to 21 ps above extraction.
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach layer {M6 M7} {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    error "no values for $layer in the platform's setRC.tcl"
  }
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance / 2}]
}
foreach clock {ck_root tck} {
  if {$clock eq "tck"} {
    unset_case_analysis [get_ports tck]
    create_clock -name TCK_PROBE -period 10000 [get_ports tck]
    set_propagated_clock [get_clocks TCK_PROBE]
  }
  balance_groups $clock [dict get $trunk_leaves $clock]
  if {$clock eq "tck"} {
    delete_clock [get_clocks TCK_PROBE]
    set_case_analysis 0 [get_ports tck]
  }
}
source $platform/setRC.tcl
balance_groups macro_clock $macro_leaves [expr {[info exists ::env(CTS_BALANCE_FIRST_LATEST)] && $::env(CTS_BALANCE_FIRST_LATEST)}]

# The top's CK_ROOT registers are delayed at the tap until they sit as far after the partitions'
# registers at one corner as before them at the other. The top's clock paths carry more wire than
# the partitions' and gain less at the fast corner, where a top that is late on the partitions costs
# hold cells on every partition output that leaves the die, such as the PCS streams.
set partition_pins [get_pins -of_objects $partition_cells -filter "name == ck_root"]
update_estimate
set trunk_arrival [mean_arrival $partition_pins slow]
set partition_root {}
foreach corner {slow fast} {
  dict set partition_root $corner [expr {[mean_arrival $partition_pins $corner] + [dict get $port_arrival $corner CK_ROOT]}]
}
# With a gate tap, the root tap's own registers are measured here, and those behind the gates are
# delayed to them after.
proc top_root_arrival {corner} {
  if {$::gate_tap eq ""} {
    return [mean_clock_arrival CK_ROOT $corner]
  }
  return [mean_arrival $::free_pins $corner]
}
if {$gate_tap ne ""} {
  set free_pins [register_clock_pins [$block findNet [get_full_name [output_net $root_tap]]] 1]
  set gated_pins [register_clock_pins [$block findNet [get_full_name [output_net $gate_tap]]] 0]
}
set root_offsets [list expr {[top_root_arrival slow] - [dict get $partition_root slow] + \
  [top_root_arrival fast] - [dict get $partition_root fast]}]
pad_until [get_pins -of_objects $root_tap -filter "direction == input"] 0.0 $root_offsets $root_location root_delay
if {$gate_tap ne ""} {
  update_estimate
  pad_until [get_pins -of_objects $gate_tap -filter "direction == input"] [mean_arrival $free_pins slow] \
    [list mean_arrival $gated_pins slow] $root_location gate_delay
}

# In scan shift TCK reaches every register through the muxes, and the chains pass between the bus
# clock's tree and the CK_ROOT tree. The bus mux takes TCK from the trunk's first stop, well ahead
# of the root mux, so its test input is delayed until the bus registers see TCK when the CK_ROOT
# registers do.
proc flop_clock_pins {clock} {
  lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
  }
}
set bus_sinks [flop_clock_pins HCLK]
set root_sinks [flop_clock_pins CK_ROOT]
set bus_location [lmap value [[$block findInst [get_full_name $bus_mux]] getLocation] {microns $value}]
unset_case_analysis [get_ports {tck scan_mode}]
set_case_analysis 1 [get_ports scan_mode]
create_clock -name TCK_PROBE -period 10000 [get_ports tck]
set_propagated_clock [get_clocks TCK_PROBE]
update_estimate
pad_until [get_pins -of_objects $bus_mux -filter "name == B1"] [mean_arrival $root_sinks slow] \
  [list mean_arrival $bus_sinks slow] $bus_location bus_delay
delete_clock [get_clocks TCK_PROBE]
unset_case_analysis [get_ports scan_mode]
set_case_analysis 0 [get_ports {tck scan_mode}]

# The macros are clocked ahead of the partitions' CK_D2 registers to give their inputs the hold
# they need. The lead shrinks to under half at the fast corner, where the macros' typical view keeps
# its whole hold time. On these estimates it is set 15 ps short of the 70 ps wanted, because after
# extraction the macro trunk along the north strip gains 23 ps and the partitions' trunk only 8 ps.
if {$select_tap ne ""} {
  set select_clock_pins [get_pins -of_objects [get_cells -of_objects $select_pins] -filter "name == CLK"]
  pad_until [get_pins -of_objects $select_tap -filter "direction == input"] \
    [expr {$trunk_arrival + [dict get $port_arrival slow CK_D2]}] [list mean_arrival $select_clock_pins slow] \
    $root_location select_delay
}
set macro_lead [expr {[info exists ::env(CTS_MACRO_LEAD)] ? $::env(CTS_MACRO_LEAD) : 55.0}]
set macro_pins [get_pins -of_objects $macros -filter "name == rclk || name == wclk"]
set macro_target [expr {$trunk_arrival + [dict get $port_arrival slow CK_D2] - $macro_lead}]
pad_until $macro_root $macro_target [list mean_arrival $macro_pins slow] $root_location macro_delay
detailed_placement
global_route -end_incremental
set ::routed 0

# port budgets against the built tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing
clock_report $results/4_cts.clocks.txt

# Timing repair on the routes so far, hold at both corners. Placement's electrical repair holds:
# the routes break no limit.
repair_timing -setup -setup_margin 10
# Hold repair alone may use the HB delay cells, which give the most delay for their area.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 {*}$hold_options
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -end_incremental
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def
