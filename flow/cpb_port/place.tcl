source flow/cpb_port/setup.tcl
read_sdc $::env(FLOW_SDC)
set density 0.65

# first placement, for the scan order
global_placement -density $density
source flow/cpb_port/scan_stitch.tcl

# placement for timing, with the chains in
global_placement -timing_driven -incremental -density $density
write_db $results/2_global_place.odb
write_def $results/2_global_place.def

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "$supply does not reach every cell"
  }
}
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

