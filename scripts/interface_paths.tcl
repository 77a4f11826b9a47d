source [file join [file dirname [info script]] load_timing.tcl]
if {$level ni {cpb_top flat}} {
  error "the interface groups need the top, alone or flat, not $level"
}

# A pattern that names nothing stops the session, so that a renamed port or pin never turns into a
# group without paths.
proc objects {kind args} {
  set found [get_$kind -quiet {*}$args]
  if {![llength $found]} {
    error "no $kind match $args"
  }
  return $found
}

set banks $::env(CHECK_BANKS)
set macros [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]
if {[llength $macros] != 16 * $banks} {
  error "expected [expr {16 * $banks}] buffer macros, found [llength $macros]"
}
proc macro_pins {names} {
  set found {}
  foreach name $names {
    lappend found {*}[get_pins -of_objects $::macros -filter "name =~ $name"]
  }
  if {![llength $found]} {
    error "no macro pins match $names"
  }
  return $found
}

# interface groups
# The groups must not overlap, because the timer puts a path into every group that it matches. The
# scan group takes every path to a scan input, so that the stitching of the chains, which functional
# mode still times, shows in no other group.
set groups {}
proc group {name args} {
  group_path -name $name {*}$args
  if {$name ni $::groups} {
    lappend ::groups $name
  }
}

group die_in -from [objects ports {die*_flit_data* die*_flit_valid}]
group die_out -to [objects ports {die*_flit_ready die*_retry_* die*_credit_*}]

group pcs_far_in -from [objects ports {pcs*_tx_ready far*_ack_*}]
group pcs_out -to [objects ports {pcs*_tx_data* pcs*_tx_valid}]

# The flat form reports the groups with a die port alone. Those between the top and the partitions
# or macros end at partition pins, which the flat link times through.
if {$level eq "cpb_top"} {
  group macro_write -through [objects pins u_port*/buf_wr_*] -to [macro_pins {wdata_in* waddr_in* wen_in}]
  group macro_read_data -through [macro_pins rdata_out*] -to [objects pins u_port*/buf_rd_data*]
  group macro_read_address -through [objects pins {u_port*/buf_rd_addr* u_port*/buf_rd_en}] \
    -to [macro_pins {raddr_in* ren_in}]

  # Where the macro clocks are gated by bank, the partitions' enables and bank bits end at the gates.
  set bank_gates [get_cells -quiet -filter "ref_name =~ ICG*" u_buffer*]
  if {[llength $bank_gates]} {
    group macro_gate_enable -through [objects pins {u_port*/buf_wr_en u_port*/buf_wr_addr* u_port*/buf_rd_en u_port*/buf_rd_addr*}] \
      -to [get_pins -of_objects $bank_gates -filter "name == ENA"]
  }

  # The bank selects are the top's only registers on the macros' CK_D2. They take the partitions'
  # address and drive the read mux into the partitions' capture registers.
  set selects [get_cells -quiet -filter "ref_name != fakeregfile_128x64 && ref_name !~ ICG*" [all_registers -cells -clock CK_D2]]
  if {$banks > 1} {
    foreach buffer {0 1 2 3} {
      if {![llength [lsearch -all -glob [lmap cell $selects {get_full_name $cell}] u_buffer$buffer.*]]} {
        error "u_buffer$buffer has no bank-select register on CK_D2"
      }
    }
    group bank_select -from $selects -to [objects pins u_port*/buf_rd_data*]
    group bank_select -through [objects pins {u_port*/buf_rd_addr* u_port*/buf_rd_en}] \
      -to [get_pins -of_objects $selects -filter "name == D"]
  } elseif {[llength $selects]} {
    error "a buffer of one bank has registers on CK_D2, such as [get_full_name [lindex $selects 0]]"
  }

  group configuration -to [objects pins u_port*/cfg_*]
  group status -through [objects pins u_port*/sts_*]
  set hclk_ends [objects pins -filter "name != SI" [all_registers -clock HCLK -data_pins]]
  group registers -from [objects clocks HCLK] -to [concat $hclk_ends [objects ports -filter "direction == output" ahb_*]]
}

group pass_in -from [objects ports lt_in*] -to [objects pins u_lt_pipe.north_q*/D]
if {$level eq "cpb_top"} {
  group pass_stages -from [objects cells u_lt_pipe.north_q*] -to [objects pins u_lt_pipe.south_q*/D]
}
group pass_out -from [objects cells u_lt_pipe.south_q*] -to [objects ports lt_out*]

group scan -from [objects ports scan_in*]
if {$level eq "flat"} {
  # In the flat link a leaf cell's name carries its partition's path, so */SI alone would take every
  # scan flop of the die. A partition pin ends no path here, so the chains are matched through it.
  group scan -to [concat [objects ports scan_out*] [objects pins -filter "full_name !~ u_port*/*" */SI]]
  group scan -through [objects pins u_port*/scan_in*]
} else {
  group scan -to [concat [objects ports scan_out*] [objects pins */SI] [objects pins u_port*/scan_in*]]
}
group scan -through [objects pins u_port*/scan_out*]

# The top alone shows rst_n among the rest, and the flat form gives it a group of its own.
if {$level eq "flat"} {
  group reset -from [objects ports rst_n]
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}
proc path_row {check group end} {
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  return [join [list $check $group [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    $launch $capture [$end path_group_name]] \t]
}

# worst path of each group, then of the timer's own groups
set rows {}
foreach {check delay} {setup max hold min} {
  foreach name $groups {
    set ends [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "$check: group $name has no path"
    }
    lappend rows [path_row $check $name [lindex $ends 0]]
  }
  set rest {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$end path_group_name] in $groups} {
      continue
    }
    if {$rest eq "" || [get_property $end slack] < [get_property $rest slack]} {
      set rest $end
    }
  }
  if {$rest eq ""} {
    error "$check: no path outside the groups"
  }
  lappend rows [path_row $check rest $rest]
}

set out [open $::env(CHECK_OUTPUT) w]
if {$level eq "flat"} {
  puts $out "# mode $mode"
  puts $out "# netlists $::env(TOP_NETLIST) $::env(PORT_NETLIST)"
  puts $out "# parasitics $::env(TOP_SPEF) $::env(PORT_SPEF)"
} else {
  puts $out "# netlist $::env(TOP_NETLIST)"
  puts $out "# parasitics $::env(TOP_SPEF)"
  puts $out "# views $::env(PORT_VIEW_LIB)"
}
puts $out [join {check group slack_ps startpoint endpoint launch_clock capture_clock path_group} \t]
puts $out [join $rows \n]
close $out
