set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set corner $::env(SDC_CORNER)
set_thread_count $::env(FLOW_THREADS)

# One corner a session, so that the procedure refers each port delay to the register nearest the
# mean arrival at this corner alone, as a session that reads this one corner would choose it.
define_corners $corner
set library [dict get {slow SS typical TT fast FF} $corner]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
  read_liberty -corner $corner $file
}
if {$::env(SDC_LEVEL) eq "cpb_top"} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $::env(FLOW_VIEWS)/cpb_port_$corner.lib
}
read_db $::env(FLOW_INPUT)
read_spef -corner $corner $::env(FLOW_SPEF)

# parasitics before the constraints, as in the two-corner sessions
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source flow/write_sdc.tcl
