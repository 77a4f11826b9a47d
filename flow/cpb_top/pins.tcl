proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

# north edge: each port's die stream above the channel west of its partition and the partition's
# west edge, so that its wires come straight down the channel to the partition's north-west corner,
# where it takes them, and never cross the bus channel over the partition
# south edge: each port's far acknowledgement below its partition's south-west corner, where the
# partition takes it, and the PCS stream below the rest of the partition
set die_reach 10.0
for {set index 0} {$index < 4} {incr index} {
  set west [expr {$port_x + $index * $port_pitch}]
  set east [expr {$west + $port_width}]
  set_io_pin_constraint -pin_names [port_names die${index}_*] \
    -region top:[expr {$west - ($port_pitch - $port_width) / 2}]-[expr {$west + $die_reach}]
  set_io_pin_constraint -pin_names [port_names far${index}_*] -region bottom:$west-[expr {$west + 6.5}]
  set_io_pin_constraint -pin_names [port_names pcs${index}_*] -region bottom:[expr {$west + 6.5}]-$east
}

# The pass-through takes a third of its bits down each channel between partitions, in on the north
# edge and out on the south edge straight below, because the south edge under the partitions is
# full with the PCS streams. On the north edge it keeps to the west half of the channel, beside the
# next port's die stream.
for {set channel 1} {$channel < 4} {incr channel} {
  set west [expr {$port_x + ($channel - 1) * $port_pitch + $port_width}]
  set east [expr {$port_x + $channel * $port_pitch}]
  set middle [expr {($west + $east) / 2}]
  set low [expr {($channel - 1) * 96}]
  set high [expr {$channel * 96 - 1}]
  set lt_in {}
  set lt_out {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend lt_in "lt_in\[$bit\]"
    lappend lt_out "lt_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $lt_in -region top:$west-$middle
  set_io_pin_constraint -pin_names $lt_out -region bottom:$west-$east
}

# west edge: CK_ROOT level with the partitions' clock pins, so that its trunk runs straight east;
# reset, fabric port and test ports along the rest
set trunk [expr {$port_y + $port_height / 2}]
set_io_pin_constraint -pin_names ck_root -region left:[expr {$trunk - 0.5}]-[expr {$trunk + 0.5}]
set west_pins [port_names {rst_n hclk hresetn ahb_* tck scan_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_pins -region left:*

# A speed grade takes the pins of release 1.1 as they are.
if {[info exists ::env(TOP_PIN_MAP)]} {
  set pin_map $::env(TOP_PIN_MAP)
  source flow/pin_map.tcl
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.08
}
