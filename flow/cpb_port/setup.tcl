set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

# slow corner
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# design, from the netlist or from the last stage
if {[string match *.odb $::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(PORT_MODULE)
}

source $platform/setRC.tcl

# DFFHQx4 and the falling-edge flops have no scan twin of the same output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
