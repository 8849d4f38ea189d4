# Global routing on M2 to M7, with timing repair on the routes

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/scan_chains.tcl
source $root/flow/clock_tree.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl
set always_on_boxes [list $ao_strip_box $ao_band_box]

# Shift paths stay timed, as in the clock tree stage
unset_case_analysis [get_ports scan_enable]
# Repair leaves the nets of a constant port as they are, so scan mode is freed too and its loads get
# buffers like any other net's. It has no input delay, so no path from it is timed.
unset_case_analysis [get_ports scan_mode]

# Routes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Valid macro group
# R29's flow cut the router's M5 and M6 tracks over the valid macros by 30%, since through wires left the
# detailed router shorts there. The group now stands at the east edge, where only its own feeders reach
# it, and every adjustment over it, whole or by pair, snapped to the gcells or not, left overflow at the
# gcells inside its west edge (R30a to R30h), so it takes none.
set block [ord::get_db_block]

# The router writes its congestion report only where overflow is left, so an old report is deleted first
# and a missing one is written empty: the detailed route stage reads both reports before it starts.
proc congestion_report {file} {
    if {![file exists $file]} {
        close [open $file w]
    }
}
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
congestion_report $stage_dir/congestion.rpt

# Timing on the routes
estimate_parasitics -global_routing
read_constraints_on_wires
stage_summary $stage_dir $l_core_area
file rename -force $stage_dir/summary.rpt $stage_dir/summary_routed.rpt

# Enable gates sized again and the always-on branch balanced again on the routes, then repair of slew and
# setup, legalized and rerouted where it changed cells. Hold waits for the routed design, as in the clock
# tree stage.
global_route -start_incremental
size_enable_gates $clock_gate_slew_aim

# Clock nets over the split aim on the routes, split ahead of detailed routing
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} continue
    # Clock gates stay single: a copied enable gate left the equivalence proof without a register pairing
    # (R30m), and the tree, the chains and the domain check hang on the domain's gate.
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || [is_clock_gate $driver]} continue
    set worst [net_load_slew $net $slow_corner]
    if {$worst > $clock_split_slew} {
        puts [format "clock net %s at %.1f ps on the global routes" [$net getName] $worst]
        split_clock_net $net
        incr split
    }
}
puts "clock nets split on the global routes: $split"
lassign [clock_domains] gate tree_nets switched_sinks always_on_sinks
balance_always_on $gate $switched_sinks $always_on_sinks global_routing
repair_design
repair_timing -setup -setup_margin 0
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
congestion_report $stage_dir/congestion_repaired.rpt
check_placement -verbose
connect_supplies $switched_boxes

# Reports
estimate_parasitics -global_routing
stage_summary $stage_dir $l_core_area
clock_summary $stage_dir

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_guides $stage_dir/$top.guide
