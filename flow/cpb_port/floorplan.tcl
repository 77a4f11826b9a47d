source flow/cpb_port/setup.tcl

# outline
source $::env(PORT_OUTLINE)
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# well taps and row ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/cpb_port/pins.tcl
source flow/cpb_port/grid.tcl
source flow/cpb_port/scan_swap.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
