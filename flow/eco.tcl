# Timing repair on the routed design, with only the touched nets routed again

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/scan_chains.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl
set block [ord::get_db_block]
set always_on_boxes [list $ao_strip_box $ao_band_box]

# Shift paths stay timed, as in the earlier stages
unset_case_analysis [get_ports scan_enable]
# Repair leaves the nets of a constant port as they are, so scan mode is freed too and its loads get
# buffers like any other net's. It has no input delay, so no path from it is timed.
unset_case_analysis [get_ports scan_mode]

# One round of repair on the extracted wires
# Slew and capacitance are mended first, since a long route may leave a driver over its limit. Only the
# new, resized and moved cells are legalized, and only the nets on them are routed again. Each further
# round repairs what the routes of the one before changed.
proc repair_round {round} {
    global block stage_dir extraction_rules eco_setup_margin hold_margin switched_boxes always_on_boxes

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    extract_parasitics -ext_model_file $extraction_rules -for_timing
    read_constraints_on_wires
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    assign_new_cells
    move_always_on_out $switched_boxes $always_on_boxes

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "ECO round $round: [llength $changed] cells new, resized or moved"

    # Wires of every net on a changed cell are taken out and routed again
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round: [dict size $nets] nets routed again"
    global_route -end_incremental
    check_placement -verbose
    connect_supplies $switched_boxes
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_round $round
}

# Routing cleanup
# A detailed route ends after a fixed number of passes, and a further call goes on from where it stopped.
# The last round can end with markers left, which the route gate does not accept.
proc router_markers {} {
    set channel [open $::stage_dir/drc.rpt]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set cleanup_calls 4
for {set call 1} {$call <= $cleanup_calls && [router_markers] > 0} {incr call} {
    puts "routing cleanup $call: [router_markers] markers"
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}
check_antennas -report_file $stage_dir/antenna.rpt

# Markers left by the route
set channel [open $stage_dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $stage_dir/router_drc.rpt w]
puts $channel "router markers $markers"
close $channel
puts "router markers: $markers"

# Chains after the repair
set broken {}
foreach group $scan_chain_groups {
    lassign $group domain clock first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [trace_chain $chain] flops inversion end
        if {$end ne "scan_out\[$chain\]"} {
            lappend broken "chain $chain: [llength $flops] flops to '$end'"
        }
    }
}
if {[llength $broken]} {
    error "chains do not trace after the repair: $broken"
}

# Reports
extract_parasitics -ext_model_file $extraction_rules -for_timing
stage_summary $stage_dir $l_core_area

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
