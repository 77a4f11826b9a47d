set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Mean clock arrival of the partition's registers behind its ck_root pin, at each corner, from its
# routed database. The top balances its own registers and the macros against these figures.
define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner {slow fast} {
  set library [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    dict for {group release} $releases {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_$release
    }
  }
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/port_clocks.spef
read_spef $::env(RESULTS_DIR)/port_clocks.spef

set out [open $::env(PORT_CLOCKS) w]
puts $out "set port_arrival {"
foreach corner {slow fast} {
  set means {}
  foreach clock {CK_ROOT CK_D2 CK_D4} {
    lappend means $clock [format %.1f [mean_clock_arrival $clock $corner]]
  }
  puts $out "  $corner {$means}"
}
puts $out "}"
close $out
