set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

# slow corner for setup, fast corner for hold
# The FF set holds a later SIMPLE library (250407) that sign-off does not read, so it is left out.
define_corners slow fast
foreach {corner library} {slow SS fast FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The tree is routed on M4 and M5, so it is estimated with M5's resistance and not the platform's
# clock value, which is nearly three times higher.
set_routing_layers -signal M2-M5 -clock M4-M5
set_wire_rc -clock -layer M5

# clock root cells
set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets ck_root] -filter "direction == input"]]
set clock_gates [lmap clock {CK_D2 CK_D4} {get_cells -of_objects [get_property [get_clocks $clock] sources]}]
set enable_pins [lmap gate $clock_gates {get_pins [get_full_name $gate]/ENA}]
set enable_cells [get_fanin -to $enable_pins -flat -only_cells]

# The root mux and both clock gates are placed beside the ck_root pin, so that the three domains
# part at the root and the tree builder balances the gated branches against CK_ROOT. The divider
# registers and enable gates go with them to keep the gating checks short. All are held there,
# because the tree builder would otherwise move each gate to the middle of its registers.
set pin_box [[$block findBTerm ck_root] getBBox]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {[[$block getCoreArea] xMin] + 2 * $micron}]
set root_cells [lsort -unique [concat $root_mux $clock_gates $enable_cells]]
foreach cell $root_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach cell $root_cells {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
set_dont_touch [concat $root_mux $clock_gates]

# Gates of single registers stay where placement put them, beside their registers, so that the
# tree builder balances behind them and does not move them.
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {$cell ni $clock_gates} {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
  }
}

# TCK enters on the east edge, 50 um from the root mux, so a strong buffer at its pin keeps the far
# end of that wire within the clock slew limit in scan shift.
set test_box [[$block findBTerm tck] getBBox]
set test_location [list [expr {double([$test_box xMin]) / $micron - 2}] [expr {double([$test_box yMin]) / $micron}]]
set test_entry [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets tck] -location $test_location \
  -buffer_name test_entry -net_name test_entry]
set_dont_touch $test_entry

# clock tree
# LVT buffers of the x12 class keep the clock pins under 60 ps at the slow corner with a short
# insertion. The skew bound stops the builder from spending skew on data paths. In scan shift TCK
# takes the same root mux and gates, so this one tree also balances the shift domains.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers -max_skew 40 -max_slew 50 -no_gate_clones
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
detailed_placement

# port budgets against the built tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set report [open $results/4_cts.clocks.txt w]
foreach clock {CK_ROOT CK_D2 CK_D4} {
  foreach corner {slow fast} {
    puts $report [format "%-8s %-5s mean arrival %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $report
report_clock_skew >> $results/4_cts.clocks.txt

# timing repair, hold at both corners
repair_timing -setup -setup_margin 10
# The power-recovered partition's scan hops, whose flops lost the load of a feedback mux, may
# take the delay cells for hold, which give the most delay for their area.
set delay_cells [expr {[info exists ::env(PORT_HOLD_DELAY_CELLS)] && $::env(PORT_HOLD_DELAY_CELLS)}]
if {$delay_cells} {
  unset_dont_use [get_lib_cells */HB*]
}
repair_timing -hold -hold_margin 10
if {$delay_cells} {
  set_dont_use [get_lib_cells */HB*]
}
detailed_placement
check_placement -verbose

write_db $results/4_cts.odb
write_def $results/4_cts.def
