source flow/cpb_top/setup.tcl
set block [ord::get_db_block]
set out [open $results/[file rootname [file tail $::env(FLOW_INPUT)]].summary.txt w]
proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

# outline and strips
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die: [um [$die dx]] x [um [$die dy]] um, aspect [format %.3f [expr {double([$die dx]) / [$die dy]}]]"
set ports {}
set srams {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PORT_MODULE)} {
    lappend ports $entry
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend srams $entry
  }
}
set ports [lsort -integer -index 1 $ports]
set srams [lsort -integer -index 2 [lsort -integer -index 1 $srams]]
lassign [lindex $ports 0] - west port_bottom - port_top
lassign [lindex $ports end] - - - east
lassign [lindex $srams 0] - - sram_bottom
lassign [lindex $srams end] - - - - sram_top
puts $out "west column: [um [expr {$west - [$die xMin]}]] um, east margin: [um [expr {[$die xMax] - $east}]] um"
puts $out "south strip: [um [expr {$port_bottom - [$die yMin]}]] um, bus channel: [um [expr {$sram_bottom - $port_top}]] um,\
  macro row: [um [expr {$sram_top - $sram_bottom}]] um, north strip: [um [expr {[$die yMax] - $sram_top}]] um"

# partitions
set previous {}
foreach entry $ports {
  lassign $entry inst x0 y0 x1 y1
  set line "[$inst getName]: ([um $x0], [um $y0]) to ([um $x1], [um $y1]), [$inst getOrient], [$inst getPlacementStatus]"
  if {$previous ne ""} {
    append line ", channel to the west [um [expr {$x0 - $previous}]] um"
  }
  puts $out $line
  set previous $x1
}

# macros row by row, and the pin channel inside each facing pair
set previous {}
set previous_y {}
foreach entry $srams {
  lassign $entry inst x0 y0 x1 y1
  set line "[string map {\\ {}} [$inst getName]]: ([um $x0], [um $y0]), [$inst getOrient], [$inst getPlacementStatus]"
  if {[$inst getOrient] eq "R0" && $previous ne "" && $y0 == $previous_y} {
    append line ", pin channel [um [expr {$x0 - $previous}]] um"
  }
  puts $out $line
  set previous $x1
  set previous_y $y0
}

# signal pins by edge and layer
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge north
    }
    dict incr edges "$edge $layer"
  }
}
foreach key [lsort [dict keys $edges]] {
  puts $out "pins $key: [dict get $edges $key]"
}

# supply straps of VDD by layer, leaving out via landings: count, width and most common pitch
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || max([$box getDX], [$box getDY]) < 2000} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$box getDY] > [$box getDX]} {
      dict lappend straps $layer [list [$box getDX] [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      dict lappend straps $layer [list [$box getDY] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach layer [lsort -dictionary [dict keys $straps]] {
  set shapes [dict get $straps $layer]
  set widths [lsort -unique -integer [lmap shape $shapes {lindex $shape 0}]]
  set centres [lsort -unique -integer [lmap shape $shapes {lindex $shape 1}]]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    dict incr steps [expr {$b - $a}]
  }
  set pitch [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
  puts $out "VDD $layer: [llength $shapes] straps, width [join [lmap width $widths {um $width}] /] um,\
    pitch [um $pitch] um"
}

# Feed points for the static drop: supply bumps 43.2 um apart in rows and columns, VDD and VSS
# alternating, each 20 um wide, fed on every M9 strap of its supply that it covers
set bump_pitch 43.2
set bump_size 20.0

# The map starts half a pitch in from the die's south-west corner, or with BUMP_MAP_CENTRED it is
# centred on the die, so that no edge lies more than half a pitch and a margin beyond the last bumps.
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
if {[info exists ::env(BUMP_MAP_CENTRED)] && $::env(BUMP_MAP_CENTRED)} {
  set first_x [expr {($die_x - floor($die_x / $bump_pitch) * $bump_pitch) / 2}]
  set first_y [expr {($die_y - floor($die_y / $bump_pitch) * $bump_pitch) / 2}]
} else {
  set first_x [expr {0.5 * $bump_pitch}]
  set first_y [expr {0.5 * $bump_pitch}]
}
foreach supply {VDD VSS} {
  set centres {}
  foreach wire [[$block findNet $supply] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set points {}
  for {set column 0} {$first_x + $column * $bump_pitch < $die_x} {incr column} {
    for {set row 0} {$first_y + $row * $bump_pitch < $die_y} {incr row} {
      if {(($column + $row) % 2 == 0) != ($supply eq "VDD")} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      foreach centre [lsort -unique -integer $centres] {
        if {abs([ord::dbu_to_microns $centre] - $x) <= $bump_size / 2} {
          lappend points "\[\"M9\", [um $centre], [format %.3f $y]\]"
        }
      }
    }
  }
  puts $out "sources.$supply = \[[join $points {, }]\]"
}

# utilization of the top's own areas, by the cells whose centre lies in each
set areas [list \
  "south strip" [list [$core xMin] [$core yMin] [$core xMax] $port_bottom] \
  "north strip" [list [$core xMin] $sram_top [$core xMax] [$core yMax]] \
  "west column" [list [$core xMin] $port_bottom $west $sram_top] \
  "east margin" [list $east $port_bottom [$core xMax] $sram_top] \
  "bus channel" [list $west $port_top $east $sram_bottom] \
  "macro row" [list $west $sram_bottom $east $sram_top]]
foreach left [lrange $ports 0 end-1] right [lrange $ports 1 end] {
  lappend areas "channel [[lindex $left 0] getName] to [[lindex $right 0] getName]" \
    [list [lindex $left 3] $port_bottom [lindex $right 1] $port_top]
}
set row_area {}
set cell_area {}
dict for {name box} $areas {
  lassign $box x0 y0 x1 y1
  set total 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set total [expr {$total + double($dx) * $dy}]
    }
  }
  dict set row_area $name $total
  dict set cell_area $name 0.0
}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set home ""
  dict for {name area} $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $name
      break
    }
  }
  if {$home eq ""} {
    incr outside
    continue
  }
  dict set cell_area $home [expr {[dict get $cell_area $home] + double([$master getWidth]) * [$master getHeight]}]
}
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
dict for {name total} $row_area {
  set cells [dict get $cell_area $name]
  set percent [expr {$total > 0 ? 100.0 * $cells / $total : 0.0}]
  puts $out [format "%-26s rows %8.1f um2, cells and taps %7.1f um2, %5.1f%%" $name: \
    [expr {$total / $square}] [expr {$cells / $square}] $percent]
}
puts $out "cells outside these areas: $outside"

# pass-through stages in their strips
foreach region [$block getRegions] {
  set inside 0
  set members [$region getRegionInsts]
  set box [lindex [$region getBoundaries] 0]
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      incr inside
    }
  }
  puts $out "[$region getName]: $inside of [llength $members] members inside"
}
close $out
