# gatesyn synth.tcl TOP OUT_DIR SDC BLACKBOXES FILES...
lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner, LVT first for the time unit, then SLVT and RVT
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro_lib [split $::env(MACRO_LIBS)] {
  read_liberty $macro_lib
}

# Every flop must have a scan twin with the same output, so only DFFHQN stays among the flops;
# DFFASRHQN is kept for the hresetn synchronizer, which scan leaves out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# the layout's wires
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers pair by name with the RTL for sign-off's checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top -unit_per_file {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_thread_count $::env(SYNTH_THREADS)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
