source [file join [file dirname [info script]] load_timing.tcl]

proc ratio_clock {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set ratios [lsort -unique [lmap clock $clocks {regsub {_P\d+$} $clock {}}]]
  if {[llength $ratios] != 1 || [lindex $ratios 0] ni {CK_ROOT CK_D2 CK_D4}} {
    return ""
  }
  return [lindex $clocks 0]
}

# Capture pins: the D pin of every flop and each data, address and enable pin of the macros, against
# the clock pin of their own instance.
set captures {}
foreach pin [all_registers -data_pins] {
  if {[get_name [get_property $pin liberty_port]] eq "D"} {
    lappend captures $pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_name $pin]
    if {$name ni {rclk wclk}} {
      lappend captures $pin [get_pins -of_objects $cell -filter "name == [string index $name 0]clk"]
    }
  }
}

# The enable of every clock gate, against the gate's own clock pin: its gating check is a capture
# like any other.
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  lappend captures [get_pins -of_objects $cell -filter "name == ENA"] [get_pins -of_objects $cell -filter "name == CLK"]
}

# Launch registers are the clock pins among the start points behind each capture pin, and the read
# clock of a macro, which the timer does not count as a register clock. A pair is kept where the
# two clocks are of different ratios, or of one ratio from different dividers.
set out [open $::env(CHECK_OUTPUT) w]
puts $out [join {launch launch_clock capture capture_clock} \t]
set pairs 0
foreach {pin clock_pin} $captures {
  set capture_clock [ratio_clock $clock_pin]
  if {$capture_clock eq ""} {
    continue
  }
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {![get_property $start is_register_clock] && [get_name $start] ne "rclk"} {
      continue
    }
    set launch_clock [ratio_clock $start]
    if {$launch_clock ne "" && $launch_clock ne $capture_clock} {
      puts $out [join [list [get_full_name $start] $launch_clock [get_full_name $clock_pin] $capture_clock] \t]
      incr pairs
    }
  }
}
close $out
puts "cross-ratio pairs: $pairs"
