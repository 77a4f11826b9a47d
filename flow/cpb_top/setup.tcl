set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(FLOW_VIEWS)
set_thread_count $::env(FLOW_THREADS)

# Placement works at the slow corner alone. The tree and routing stages set corners to slow and
# fast before they source this file, so that hold is repaired at both.
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners

# cells, buffer macro and the partition's view of each corner
# The cell libraries are named with their release, because the kit holds a second, later release of
# the fast RVT simple cells that sign-off does not read. The macro has a typical view only, which
# serves every corner under the constraints' derate.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner $corners {
  set library [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $views/cpb_port_$corner.lib
}

# design, from the netlist or from the last stage
if {[string match *.odb $::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $views/cpb_port.lef
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(TOP_MODULE)
}

source $platform/setRC.tcl

# DFFHQx4 and the falling-edge flops have no scan twin of the same output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
