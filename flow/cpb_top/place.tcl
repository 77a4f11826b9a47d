source flow/cpb_top/setup.tcl
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set density 0.65

# Cells that placement or repair put inside a fence join it, or legalization would push them out.
proc join_fences {block} {
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getRegion] ne "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}

# tck is a clock of the shift mode but held in the flow's constraints, so repair would buffer it as
# data. The tree stage builds its trunk.
set_dont_touch [get_nets tck]

# first placement, for the scan order
global_placement -density $density
source flow/cpb_top/scan_stitch.tcl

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

# The wires from the west column to the far partitions are long enough that electrical repair alone
# leaves chains of small buffers on them. Buffers that the first pass puts over a block are moved off
# it by legalization, so a second pass mends the paths that they stretch.
repair_timing -setup
join_fences $block
detailed_placement
repair_timing -setup
join_fences $block
detailed_placement

# legal placement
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
