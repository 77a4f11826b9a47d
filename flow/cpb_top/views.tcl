set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(FLOW_VIEWS)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# One corner a session, as for the partition. The macro's typical view stands in at every corner.
set library [dict get {slow SS typical TT fast FF} $corner]
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $views/cpb_port_$corner.lib
read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

# Every clock of both modes with nothing held, no derate, uncertainty or port driver, so that the
# chip's own constraints apply to the arcs.
create_clock -name CK_ROOT -period $::env(VIEW_PERIOD) [get_ports ck_root]
create_clock -name HCLK -period 5000 [get_ports hclk]
create_clock -name TCK -period 10000 [get_ports tck]

# the macros' clock from the top's divider gate, which passes TCK whole in scan shift
set gate_output [get_pins u_clock_ctrl.u_d2_gate.u_icg/GCLK]
create_generated_clock -name CK_D2 -add -master_clock CK_ROOT -source [get_ports ck_root] -edges {1 2 5} $gate_output
create_generated_clock -name TCK_D2 -add -master_clock TCK -source [get_ports tck] -divide_by 1 $gate_output

read_spef $::env(FLOW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(TOP_MODULE)_$corner -cell_name $::env(TOP_MODULE) $results/cpb_top_$corner.lib

# The top routes up to M7 and its supply mesh reaches M9, so the abstract closes every layer in use.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/cpb_top.lef
}
