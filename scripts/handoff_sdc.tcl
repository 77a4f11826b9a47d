set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)
set written [expr {$::env(CHECK_FORM) eq "written"}]

# The corners of the session that wrote the constraints, both or one, so that the source
# constraints' procedure chooses the same reference registers as it did there.
set corners $::env(CHECK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set library [dict get {slow SS typical TT fast FF} $corner]
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${library}_nldm_2{1,2}*.lib*] {
    read_liberty -corner $corner $file
  }
  if {$level eq "cpb_top"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner [format $::env(PORT_VIEW_LIB) $corner]
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_MODULE)
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# The source constraints find each port's clock arrival by a procedure once the tree is built. The
# written ones must stand without it, so the session never defines it.
if {!$written} {
  set ::clock_tree_built 1
}
puts "CHECK read_sdc begin"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "CHECK read_sdc error $message"
}
puts "CHECK read_sdc end"
if {!$written} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(CHECK_OUTPUT) w]
puts $out "procedure\t[llength [info commands at_mean_arrival]]"
puts $out "clocks\t[lsort [lmap clock [all_clocks] {get_name $clock}]]"

# worst slack of each clock, then through each data port, at each corner
proc worst {corner arguments} {
  set paths [find_timing_paths -corner $corner {*}$arguments]
  expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}
}

foreach corner $corners {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {side check} {max setup min hold} {
      puts $out "clock\t$clock\t$check $corner\t[worst $corner [list -path_group $clock -path_delay $side]]"
    }
  }
}
set clock_ports [get_ports -quiet {ck_root hclk tck}]
foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
  foreach port $ports {
    if {$port in $clock_ports} {
      continue
    }
    foreach corner $corners {
      foreach {side check} {max setup min hold} {
        puts $out "port\t[get_full_name $port]\t$check $corner\t[worst $corner [list $direction $port -path_delay $side]]"
      }
    }
  }
}
close $out
check_setup -verbose
