set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
# The FF set holds a later SIMPLE library (250407) that sign-off does not read, so it is left out.
set library [dict get {slow SS typical TT fast FF} $corner]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
  read_liberty $file
}
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Both clocks with nothing held, so that the top finds the arcs of both modes. Derates, uncertainty
# and port drivers are left to the top, which applies them to the view's arcs.
create_clock -name CK_ROOT -period $::env(VIEW_PERIOD) [get_ports ck_root]
create_clock -name TCK -period 10000 [get_ports tck]

# A clock defined on a gate output stops every other clock there, so TCK, which the gates pass
# whole in scan shift, gets a copy of its own at each divided clock's gate.
foreach {name edges} {D2 {1 2 5} D4 {1 2 9}} {
  set gate_output [get_pins u_clock_ctrl.u_[string tolower $name]_gate.u_icg/GCLK]
  create_generated_clock -name CK_$name -add -master_clock CK_ROOT -source [get_ports ck_root] \
    -edges $edges $gate_output
  create_generated_clock -name TCK_$name -add -master_clock TCK -source [get_ports tck] -divide_by 1 $gate_output
}

# routed wires and the built tree
read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(PORT_MODULE)_$corner -cell_name $::env(PORT_MODULE) $results/cpb_port_$corner.lib

# The partition routes up to M5, so the abstract closes M1 to M5 over its whole outline.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/cpb_port.lef
}
