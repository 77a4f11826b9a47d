set corners {slow fast}
source flow/cpb_top/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set db [ord::get_db]

# Fill comes back in the finishing stage.
remove_fillers

# what 1.0 holds, which the repair stages leave alone
foreach {kind objects} [list insts [$block getInsts] nets [$block getNets]] {
  set handle [open $results/eco1.frozen_$kind.txt w]
  foreach object $objects {
    puts $handle [$object getName]
  }
  close $handle
}
global_route -start_incremental

# netlist edits
proc named {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "no [string tolower $kind] named $name"
  }
  return $object
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

set touched [dict create]
set added [dict create]
set dropped {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "net [lindex $fields 1] exists already"
      }
    }
    cell {
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        error "no master [lindex $fields 2]"
      }
      set inst [odb::dbInst_create $block $master [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "instance [lindex $fields 1] exists already"
      }
      dict set added [$inst getName] $inst
    }
    connect {
      lassign $fields - name pin net_name
      set net [named Net $net_name]
      set iterm [[named Inst $name] findITerm $pin]
      $iterm connect $net
      touch $net
    }
    rewire {
      lassign $fields - name pin net_name
      set net [named Net $net_name]
      set iterm [[named Inst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      lappend dropped [$old getName]
      touch $old
      touch $net
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $handle
puts "eco: [dict size $added] cells added, [llength $dropped] inputs moved to new logic"

# Sweep the logic that no longer drives anything, back from the inputs that moved. Registers,
# clock cells, macros and the partitions stay.
set removed {}
set queue $dropped
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master]
      || [[$inst getMaster] getType] ne "CORE" || [dict exists $added [$inst getName]]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$pin_net getITerms] {
        if {[$other isInputSignal]} {
          set live 1
        }
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {$live} {
    continue
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    touch $input
    lappend queue [$input getName]
  }
}
puts "eco: [llength $removed] cells removed"
set handle [open $results/eco1.removed.txt w]
puts $handle [join $removed "\n"]
close $handle

# Each new cell starts at the mean place of the cells that it connects to, which the new cells
# approach in a few rounds, and the detailed placer then legalizes them with every other cell held.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set position [dict create]
set fallback {0 0 0}
dict for {name inst} $added {
  foreach other [neighbours $inst] {
    if {![dict exists $added [$other getName]]} {
      lassign [$other getLocation] x y
      lassign $fallback sum_x sum_y count
      set fallback [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
  }
}
lassign $fallback sum_x sum_y count
set start [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
dict for {name inst} $added {
  dict set position $name $start
}
for {set round 0} {$round < 8} {incr round} {
  dict for {name inst} $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $added $other_name]} {
        lassign [dict get $position $other_name] x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $added {
  $inst setLocation {*}[lmap value [dict get $position $name] {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed is routed again, and only those.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
set handle [open $results/eco1.nets.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle
global_route -end_incremental
source flow/cpb_top_eco1/hold.tcl
set held [hold_wires [held_nets $block $touched]]
detailed_route -droute_end_iter 64 -verbose 1

# The held copies overlap the wires that they copy, so the rules are checked once they are gone.
release_wires $held
detailed_route -check_only -output_drc $results/5_5_eco1.drc.rpt
if {[detailed_route_num_drvs] > 0} {
  error "detailed route left [detailed_route_num_drvs] violations, listed in $results/5_5_eco1.drc.rpt"
}

write_db $results/5_5_eco1.odb
write_def $results/5_5_eco1.def
