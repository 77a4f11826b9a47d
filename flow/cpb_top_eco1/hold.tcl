# Wires that the change must leave as they are: every clock net and the pass-through chains, from
# lt_in through both register stages and their repeaters to lt_out. The router moves other nets'
# wires to make way for new ones, and keeps to a net only while it is special, so each held net gets
# a special copy of its wires for the detailed route and loses it again afterwards.

proc pass_through_nets {block} {
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match lt_in* [$bterm getName]]} {
      lappend queue [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_lt_pipe.* [$inst getName]]} {
      lappend queue [[$inst findITerm QN] getNet]
    }
  }
  set found [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Clock nets are those marked as clocks and every net from a clock pin through buffers, inverters,
# muxes and gates up to the registers' clock pins, since hand-built trunks are not marked.
proc clock_nets {block} {
  set queue {}
  foreach name {ck_root hclk tck} {
    lappend queue [[$block findBTerm $name] getNet]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set found [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]] || [$net isSpecial]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master getType] ne "CORE" || [regexp {DFF|SDF|DLL|DHL} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc held_nets {block changed} {
  set held [dict create]
  foreach net [clock_nets $block] {
    if {![dict exists $changed [$net getName]]} {
      dict set held [$net getName] $net
    }
  }
  foreach net [pass_through_nets $block] {
    if {![dict exists $changed [$net getName]]} {
      dict set held [$net getName] $net
    }
  }
  return [dict values $held]
}

proc hold_wires {nets} {
  set shape [odb::dbShape]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  puts "hold: wires of [llength $held] nets held"
  return $held
}

proc release_wires {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
