# north edge (M5): buffer words, each half above the macro pair that stores it, address and enables between
set middle [expr {$die_width / 2}]
set low_words {}
set high_words {}
foreach port [get_ports {buf_wr_data* buf_rd_data*}] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 128} {
    lappend low_words $name
  } else {
    lappend high_words $name
  }
}
set controls [lmap port [get_ports {buf_wr_addr* buf_wr_en buf_rd_addr* buf_rd_en}] {get_full_name $port}]
set control_half [expr {max(0.8, [llength $controls] * 0.05)}]
set_io_pin_constraint -pin_names $low_words -region top:0-[expr {$middle - $control_half}]
set_io_pin_constraint -pin_names $controls -region top:[expr {$middle - $control_half}]-[expr {$middle + $control_half}]
set_io_pin_constraint -pin_names $high_words -region top:[expr {$middle + $control_half}]-$die_width

# south edge (M5): PCS stream
set_io_pin_constraint -pin_names [lmap port [get_ports pcs_tx_*] {get_full_name $port}] -region bottom:*

# west edge (M4): die stream near the north corner, far acknowledgement near the south corner, clock between
set die_pins [lmap port [get_ports die_*] {get_full_name $port}]
set_io_pin_constraint -pin_names $die_pins -region left:[expr {$die_height - 16}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names [lmap port [get_ports far_ack_*] {get_full_name $port}] -region left:1-9
set_io_pin_constraint -pin_names ck_root -region left:[expr {$die_height / 2 - 0.5}]-[expr {$die_height / 2 + 0.5}]

# east edge (M4): configuration, status, reset and test; each scan chain's ends at the height of its band
set band [expr {$die_height / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set low [expr {$chain * $band + 1}]
  set high [expr {($chain + 1) * $band - 1}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region right:$low-$high
}
set east_pins [lmap port [get_ports {cfg_* sts_* rst_sync_n tck scan_mode scan_en}] {get_full_name $port}]
set_io_pin_constraint -pin_names $east_pins -region right:*

# A speed grade takes the pins of release 1.1 as they are.
if {[info exists ::env(PORT_PIN_MAP)]} {
  set pin_map $::env(PORT_PIN_MAP)
  source flow/pin_map.tcl
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 0.5
}
