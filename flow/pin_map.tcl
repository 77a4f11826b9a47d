# Every signal pin where another layout of the same level put it, from that layout's DEF, so that a
# speed grade keeps the pin map of release 1.1. Supply pins are left to the power grid.
set stream [open $pin_map]
set text [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] || ![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
  error "$pin_map holds no units or no PINS section"
}

set block [ord::get_db_block]
set placed 0
foreach statement [split $section ";"] {
  if {![regexp {^\s*- (\S+)} $statement -> name] || [regexp {USE (POWER|GROUND)} $statement]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N$} \
      [string trim $statement] -> layer x0 y0 x1 y1 x y]} {
    error "$pin_map: pin $name is not one shape placed in orientation N"
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "$pin_map names a pin $name that this design does not have"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  set scale [expr {[$block getDefUnits] / $units}]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {($x + $x0) * $scale}] [expr {($y + $y0) * $scale}] \
    [expr {($x + $x1) * $scale}] [expr {($y + $y1) * $scale}]
  $pin setPlacementStatus PLACED
  incr placed
}

set signals [llength [lmap term [$block getBTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]]
if {$placed != $signals} {
  error "$pin_map placed $placed pins of the $signals signal pins"
}
puts "placed $placed pins as in $pin_map"
