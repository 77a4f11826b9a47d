# Delay cells, the coarse first, with the delay that each adds when it is first used. The steps are
# measured as the cells go in.
set delay_steps {BUFx4_ASAP7_75t_L 25.0 BUFx2_ASAP7_75t_SL 12.0}
set routed 0

# Options of the hold repair that the tool needs beyond OpenROAD's, from the make include of the
# tools.
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : {}}]

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival of a rising clock edge at a pin, midway between early and late, at one corner. The
# partition's mean arrivals are counted the same way.
proc corner_arrival {pin corner} {
  set text [sta::redirect_string_begin; report_arrival -scene $corner -digits 3 $pin; sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [corner_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# Parasitics after an edit: from the placement, or once the design is routed, from the global
# routes of an incremental session, which is closed to route the edit and opened again.
proc update_estimate {} {
  if {$::routed} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Delay cells go in front of a pin, one at a time, until the measure given as a script reaches the
# target within half the finer cell's delay. Each is the coarsest cell that does not overshoot by
# more. They are returned, and kept with the cell they feed.
proc pad_until {pin target measure location name} {
  global delay_steps
  set added {}
  set fine [lindex $delay_steps end]
  set load [get_cells -of_objects $pin]
  unset_dont_touch $load
  unset_dont_touch [get_nets -of_objects $pin]
  update_estimate
  set now [uplevel #0 $measure]
  while 1 {
    set chosen ""
    dict for {cell step} $delay_steps {
      if {$step <= $target - $now + $fine / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lappend added [insert_buffer -buffer_cell $chosen -load_pins $pin -location $location \
      -buffer_name $name -net_name $name]
    update_estimate
    set before $now
    set now [uplevel #0 $measure]
    if {$now <= $before} {
      error "a delay cell in front of [get_full_name $pin] gained nothing"
    }
    dict set delay_steps $chosen [expr {$now - $before}]
    puts [format "%s: %.1f ps for %.1f ps" $name $now $target]
  }
  set_dont_touch [concat $load $added]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [concat $load $added]]]
  return $added
}

# Trunk delay to the partitions, the top's CK_ROOT registers against the partitions' and the
# macros' lead on the partitions' CK_D2 registers, at each corner, with the partitions' own mean
# arrivals from port_arrival.
proc clock_report {file} {
  global port_arrival
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PORT_MODULE)" *] -filter "name == ck_root"]
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] \
    -filter "name == rclk || name == wclk"]
  set report [open $file w]
  foreach corner {slow fast} {
    set trunk [mean_arrival $partition_pins $corner]
    set pins [lmap pin $partition_pins {format "%s %.1f" [get_full_name $pin] [corner_arrival $pin $corner]}]
    set partition [dict get $port_arrival $corner]
    set root [mean_clock_arrival CK_ROOT $corner]
    set macros [mean_arrival $macro_pins $corner]
    puts $report [format "%s: trunk %.1f ps (%s)" $corner $trunk [join $pins {, }]]
    puts $report [format "%s: CK_ROOT registers, top %.1f ps, partitions %.1f ps" $corner $root \
      [expr {$trunk + [dict get $partition CK_ROOT]}]]
    puts $report [format "%s: CK_D2, macros %.1f ps, partitions %.1f ps, lead %.1f ps" $corner $macros \
      [expr {$trunk + [dict get $partition CK_D2]}] [expr {$trunk + [dict get $partition CK_D2] - $macros}]]
  }
  close $report
  report_clock_skew >> $file
}

# Worst slacks at the corner that binds each, and the worst ends of every group.
proc timing_report {file} {
  set report [open $file w]
  foreach {kind corner} {max slow min fast} {
    puts $report [format "worst %s slack at the %s corner: %.1f ps" [dict get {max setup min hold} $kind] $corner \
      [worst_slack -$kind -scene $corner]]
  }
  puts $report [format "setup tns at the slow corner: %.1f ps" [total_negative_slack -max -scene slow]]
  close $report
  report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $file
  report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
