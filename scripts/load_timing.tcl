set platform $::env(PLATFORM_DIR)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set_thread_count $::env(CHECK_THREADS)

# one corner a session, so that no view takes another corner's delays
set library [dict get {slow SS fast FF} $::env(CHECK_CORNER)]
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_*.lib*]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level ne "cpb_port"} {
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# netlists and parasitics
set port_module $::env(CHECK_PORT_MODULE)
set top_module $::env(CHECK_TOP_MODULE)
switch $level {
  cpb_port {
    read_verilog $::env(PORT_NETLIST)
    link_design $port_module
  }
  cpb_top {
    read_liberty $::env(PORT_VIEW_LIB)
    read_lef $::env(PORT_VIEW_LEF)
    read_verilog $::env(TOP_NETLIST)
    link_design $top_module
  }
  flat {
    read_verilog $::env(PORT_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier $top_module
  }
  merged {
    read_verilog $::env(PORT_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $top_module
  }
  default {
    error "no level $level"
  }
}

# Each partition must be the partition module. The hierarchical link names every copy after the
# first MODULE_INSTANCE, and a merged link keeps no partition instance, only the cells inside it.
if {$level ne "cpb_port"} {
  foreach partition {u_port0 u_port1 u_port2 u_port3} {
    if {$level eq "merged"} {
      if {![llength [get_cells -quiet $partition/*]]} {
        error "the merged design has no cells in partition $partition"
      }
      continue
    }
    set cell [get_cells -quiet $partition]
    if {![llength $cell]} {
      error "the $level design has no partition $partition"
    }
    set module [get_property $cell ref_name]
    if {$module ni [list $port_module ${port_module}_$partition]} {
      error "$partition of the $level design is a $module, not a $port_module"
    }
  }
}

# The constraints' procedure picks each port's reference register from the extracted arrivals, so
# the parasitics come first. They are read again after the constraints, because a load set after
# them is timed wrongly until then.
proc read_parasitics {} {
  switch $::level {
    cpb_port {
      read_spef $::env(PORT_SPEF)
    }
    cpb_top {
      read_spef $::env(TOP_SPEF)
    }
    flat {
      read_spef $::env(TOP_SPEF)
      foreach partition {u_port0 u_port1 u_port2 u_port3} {
        read_spef -path $partition $::env(PORT_SPEF)
      }
    }
  }
}
read_parasitics

# Every loaded net must carry extracted parasitics, or its wire would be timed as ideal. Outputs
# that drive nothing, such as an adder's unused carry, are left out. A merged design is read for
# its connectivity alone and has none: only a hierarchical link takes each partition's
# parasitics, and the timer's fanin walk stops at the partition ports there.
if {$level ne "merged"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  if {![regexp {Found \d+ unannotated drivers} [lindex $annotation 0]]} {
    error "the parasitic annotation report was not understood: [lindex $annotation 0]"
  }
  set bare {}
  foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ partially} $name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_ports -quiet $pattern]
    if {![llength $pin]} {
      set pin [get_pins -quiet $pattern]
    }
    if {[llength $pin] != 1} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input && is_port == false"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded drivers of the $level design have no parasitics, such as [lrange $bare 0 4]"
  }
}

# constraints of the mode, as sign-off reads them behind the clock tree
set ::clock_tree_built 1
set sdc_level [expr {$level eq "cpb_port" ? "cpb_port" : "cpb_top"}]
read_sdc constraints/$sdc_level$::env(CHECK_SDC_SUFFIX).$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics
puts "loaded $level, $mode mode, $::env(CHECK_CORNER) corner: [llength [get_cells -hierarchical *]] cells"
