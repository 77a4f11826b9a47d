source [file join [file dirname [info script]] load_timing.tcl]

# registers each clock reaches, so that a clock without paths shows
set sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict incr sinks [get_name $clock]
  }
}

# clocks and their sources, then the worst path and the failing endpoints per capture clock
set out [open $::env(CHECK_OUTPUT) w]
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts $out "# clock [get_name $clock] [get_property $clock period] [join $sources { }]"
}
puts $out [join {check clock registers slack_ps failing endpoint startpoint} \t]
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    dict incr failing [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
  }
  foreach clock [lsort -unique [concat [lmap clock [all_clocks] {get_name $clock}] [dict keys $worst]]] {
    set registers [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : 0}]
    set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
    if {[dict exists $worst $clock]} {
      lassign [dict get $worst $clock] slack endpoint startpoint
      puts $out [join [list $check $clock $registers [format %.1f $slack] $count $endpoint $startpoint] \t]
    } else {
      puts $out [join [list $check $clock $registers none 0 - -] \t]
    }
  }
}
close $out
