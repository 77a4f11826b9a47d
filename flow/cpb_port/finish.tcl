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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Fillers of each threshold flavour follow their neighbours' implant. Decap cells are left out,
# since they would be added after routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply]} {
    error "$supply does not reach every cell"
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# extracted timing at both corners, for the record
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set report $results/6_final.timing.txt
set summary [open $report w]
foreach clock {CK_ROOT CK_D2 CK_D4} {
  foreach corner {slow fast} {
    foreach {side kind} {max setup min hold} {
      set path [find_timing_paths -path_group $clock -path_delay $side -corner $corner]
      puts $summary [format "%-8s %-5s %-5s slack %7.1f ps" $clock $corner $kind [get_property $path slack]]
    }
  }
}
foreach clock {CK_ROOT CK_D2 CK_D4} {
  foreach corner {slow fast} {
    puts $summary [format "%-8s %-5s mean clock arrival %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $summary
report_clock_skew >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
