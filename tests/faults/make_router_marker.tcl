# Deliberate bad input for check_route.tcl: a router marker report with one short
set channel [open $::env(BAD_REPORT) w]
puts $channel "violation type: Short"
puts $channel "\tsrcs: net:u_switched/_008888_ net:u_switched/_043743_"
puts $channel "\tbbox = (100.0000, 50.0000) - (100.0180, 50.0720) on Layer M2"
close $channel
