# Deliberate bad input for check_route.tcl: the SDC with one port, one pin and one clock that match nothing
set channel [open $::env(SOURCE_SDC)]
set text [read $channel]
close $channel
append text {
# Names that match nothing in the routed design
set_input_delay -clock clk_core -max 100 [get_ports ingress_tstrb]
set_false_path -hold -to [get_pins u_no_such_block/q_reg/D]
set_clock_uncertainty -setup 30 [get_clocks clk_missing]
}
set channel [open $::env(BAD_SDC) w]
puts -nonewline $channel $text
close $channel
