set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
set library [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_*.lib*]
  }
}

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name cpb_port_$corner -cell_name cpb_port $results/cpb_port_$corner.lib

# The partition routes up to M5, so the abstract closes M1 to M5 over its whole outline.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/cpb_port.lef
}
