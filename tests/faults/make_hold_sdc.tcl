# Deliberate bad input for check_route.tcl: the SDC with 20 ps of hold uncertainty, more than the routed design's hold slack
set channel [open $::env(SOURCE_SDC)]
set text [read $channel]
close $channel
append text {
# Hold uncertainty raised
set_clock_uncertainty -hold 20 [all_clocks]
}
set channel [open $::env(BAD_SDC) w]
puts -nonewline $channel $text
close $channel
