# Deliberate bad input for check_route.tcl: the SDC with a clock-path slew limit of 60 ps, which the macros' clock pins exceed at the slow corner
set channel [open $::env(SOURCE_SDC)]
set text [read $channel]
close $channel
append text {
# Clock-path slew
set_max_transition -clock_path 60 [all_clocks]
}
set channel [open $::env(BAD_SDC) w]
puts -nonewline $channel $text
close $channel
