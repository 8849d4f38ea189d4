# Granadilla-RAB constraints, in ps and fF, for the modes func, rail_off and shift

# Mode
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func rail_off shift}} {
    error "granadilla_rab.sdc: unknown mode $mode"
}

# clk_core
if {$mode eq "shift"} {
    set core_period 10000.0
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 714.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_pm
set pm_period 10000.0
create_clock -name clk_pm -period $pm_period [get_ports clk_pm]

# Clock tree
# Slew at every pin of the clock network, the tree's buffers and gate included, at every corner. The tree
# is built to it at the slow corner.
set_max_transition -clock_path 60 [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical timing view only, so their arcs get twice the standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test mode
# Functional and rail-off timing hold the test controls at their functional values.
if {$mode eq "shift"} {
    # Shift holds scan mode and the shift enable high for the whole test.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_enable]
} else {
    # Scan mode and the shift enable are held low in functional use.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_enable]
}

# Isolation
if {$mode eq "rail_off"} {
    # With the rail off the clamps are closed, so every output of the switched domain is held at 0
    # and only the always-on logic is timed into the ports and counters.
    set_case_analysis 0 [get_pins {u_iso_*/B}]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports drain_* -filter "direction == output"]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set pm_clock [at_mean_arrival clk_pm]
if {$mode eq "shift"} {
    set ingress_budget [expr {0.2 * $core_period}]
    set drain_budget [expr {0.2 * $core_period}]
} else {
    set ingress_budget 250
    set drain_budget 360
}
set scan_budget [expr {0.2 * $core_period}]
set scan_pm_budget [expr {0.2 * $pm_period}]

# Ingress
set ingress_inputs [get_ports {ingress_tvalid ingress_tdata* ingress_tkeep* ingress_tlast ingress_tuser*}]
set_input_delay {*}$core_clock -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max $ingress_budget [get_ports ingress_tready]
set_output_delay {*}$core_clock -min 0 [get_ports ingress_tready]

# Drain
set_input_delay {*}$core_clock -max $drain_budget [get_ports drain_tready]
set_input_delay {*}$core_clock -min 0 [get_ports drain_tready]
set drain_outputs [get_ports {drain_tvalid drain_tdata* drain_tkeep* drain_tlast drain_tuser*}]
set_output_delay {*}$core_clock -max $drain_budget $drain_outputs
set_output_delay {*}$core_clock -min 0 $drain_outputs

# Scan
# Chain 0 holds the clk_pm flops and chains 1 to 19 the clk_core flops.
set_input_delay {*}$pm_clock -max $scan_pm_budget [get_ports {scan_in[0]}]
set_input_delay {*}$pm_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$pm_clock -max $scan_pm_budget [get_ports {scan_out[0]}]
set_output_delay {*}$pm_clock -min 0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Power-manager handshake
# The input delay of pm_sleep_req only gives the port an arrival for its bound to start from.
set_input_delay {*}$pm_clock 0 [get_ports pm_sleep_req]
# pm_sleep_req is asynchronous and enters a clk_pm synchronizer, so it is bounded rather than timed to a clock.
set_max_delay 5000 -ignore_clock_latency -from [get_ports pm_sleep_req]
# The synchronizer's first stage resolves the request, so no hold check applies at its input.
set_false_path -hold -from [get_ports pm_sleep_req]
# pm_sleep_ack is read asynchronously by the power manager, so only its path length is bounded.
set_max_delay 5000 -ignore_clock_latency -to [get_ports pm_sleep_ack]
# The power manager synchronizes pm_sleep_ack, so no hold check applies at the port.
set_false_path -hold -to [get_ports pm_sleep_ack]

# Resets
# Both resets assert asynchronously and are released through a reset synchronizer in their own domain.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_pm_n}]
# The synchronizers take the release a cycle later, so the reset inputs carry no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_pm_n}]

# Crossings between clk_pm and clk_core
# Every crossing from clk_pm passes a clk_core synchronizer, so it is bounded by the handshake budget.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_pm] -to [get_clocks clk_core]
# Every crossing from clk_core passes a clk_pm synchronizer, so it is bounded by the handshake budget.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pm]
# The clk_core synchronizer's first stage absorbs any hold violation on a crossing from clk_pm.
set_false_path -hold -from [get_clocks clk_pm] -to [get_clocks clk_core]
# The clk_pm synchronizer's first stage absorbs any hold violation on a crossing from clk_core.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pm]
