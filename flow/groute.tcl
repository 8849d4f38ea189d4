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
# The global router counts every M5 and M6 track over the valid macros, but their pins' wires and the
# supply straps take a good part of them, and the detailed router was left with shorts there on M6.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set group {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    if {$group eq ""} {
        set group $corners
    } else {
        set group [list [expr {min([lindex $group 0], [lindex $corners 0])}] [expr {min([lindex $group 1], [lindex $corners 1])}] \
            [expr {max([lindex $group 2], [lindex $corners 2])}] [expr {max([lindex $group 3], [lindex $corners 3])}]]
    }
}
foreach layer {M5 M6} {
    set_global_routing_region_adjustment $group -layer $layer -adjustment $valid_group_adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Timing on the routes
estimate_parasitics -global_routing
read_constraints_on_wires
stage_summary $stage_dir $l_core_area
file rename -force $stage_dir/summary.rpt $stage_dir/summary_routed.rpt

# Enable gates sized again and the always-on branch balanced again on the routes, then repair, legalized and
# rerouted where it changed cells
global_route -start_incremental
size_enable_gates $clock_gate_slew_aim
lassign [clock_domains] gate tree_nets switched_sinks always_on_sinks
balance_always_on $gate $switched_sinks $always_on_sinks global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose
connect_supplies $switched_boxes

# Reports
estimate_parasitics -global_routing
stage_summary $stage_dir $l_core_area
clock_summary $stage_dir

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_guides $stage_dir/$top.guide
