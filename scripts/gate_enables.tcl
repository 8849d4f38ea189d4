# Enable arrival at every clock gate of a synthesized netlist, ideal clocks, slow corner
# Run: env NETLIST=build/flow/synth/granadilla_rab.synth.v sta -no_splash -exit scripts/gate_enables.tcl
source [file join [file dirname [info script]] .. flow settings kit.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design granadilla_rab

# Clocks without a tree, so each required time still has to give up the
# gate's lead over its flops
set core_period 714
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pm -period 10000 [get_ports clk_pm]
set_clock_uncertainty -setup 20 [all_clocks]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk_core clk_pm}]]

set enable_pins [get_pins -hierarchical */ENA]
puts "clock gates: [llength $enable_pins]"
report_checks -to $enable_pins -group_path_count 1000 -endpoint_path_count 1 -format end -unique_paths_to_endpoint
