source [file join [file dirname [info script]] load_timing.tcl]

proc owner {name} {
  if {[regexp {^(u_port\d+)/} $name -> partition]} {
    return $partition
  }
  return top
}

# Every register, macro and partition clock pin with its clocks and late rising arrival. The buffer
# macro's write clock has no clock-to-output arc, so its pins are added by name.
set pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
  lappend pins {*}[get_pins -of_objects $cell -filter "name == rclk || name == wclk"]
}

# Clock gates' own clock pins, where their enables are captured, are listed for the cross-ratio pairs.
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
}
set out [open $::env(CHECK_OUTPUT) w]
puts $out [join {pin kind owner clocks arrival_ps} \t]
set seen {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "fakeregfile_128x64"} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {$master eq $::env(CHECK_PORT_MODULE)} {
    set kind block
  } else {
    set kind flop
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set arrival [get_property $pin arrival_max_rise]
  puts $out [join [list $name $kind [owner $name] [join $clocks ,] [format %.1f $arrival]] \t]
}

# the level's clock pin
set port [get_ports ck_root]
puts $out [join [list ck_root port top CK_ROOT [format %.1f [get_property $port arrival_max_rise]]] \t]
close $out
