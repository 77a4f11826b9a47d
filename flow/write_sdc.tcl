# The constraints as the timer holds them, with every port delay referred to a register pin. The
# driving cell loses its library's name, which differs between corners, so that one file serves all.
set written $results/$::env(SDC_NAME)
write_sdc -no_timestamp $written.full
set stream [open $written.full]
set text [read $stream]
close $stream
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set stream [open $written w]
puts -nonewline $stream $text
close $stream
file delete $written.full
