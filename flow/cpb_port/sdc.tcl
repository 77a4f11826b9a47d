set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

# Both corners, so that the register chosen for each port's clock arrival sits near the mean at
# each of them.
define_corners slow fast
foreach {corner library} {slow SS fast FF} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FLOW_INPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# Parasitics come first, since the constraints choose each port's reference register from the
# extracted clock arrivals as they are read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source flow/write_sdc.tcl
