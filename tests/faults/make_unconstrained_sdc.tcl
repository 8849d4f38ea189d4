# Deliberate bad input for check_route.tcl: the SDC without the drain outputs' delays, so they are unconstrained
set channel [open $::env(SOURCE_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept {}
foreach line $lines {
    if {[string match {set_output_delay*$drain_outputs} $line]} {
        puts "dropped: $line"
        continue
    }
    lappend kept $line
}
set channel [open $::env(BAD_SDC) w]
puts -nonewline $channel [join $kept \n]
close $channel
