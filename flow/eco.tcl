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

# Long wires on late paths
# Where M6 over the valid group is full, a route across the group can run on the thin lower layers, and
# one wire alone then takes 300 ps: in R26a bank 13's read data reached the merge logic through single
# wires of 350 and 328 ps, and the repair rounds neither buffered them (no sites over the group) nor
# improved them. A wire on a path within the setup margin whose own delay exceeds long_wire_delay gets the
# layers M6 and M7, whose resistance is a fraction of the lower layers', and is routed again. On R26a this
# took those two paths from +1.3 and +9.0 ps to +184 and +205 ps, with no marker left.
set long_wire_delay 100
set long_wire_passes 2
proc long_wires {slack_max delay_min} {
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 200 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "input"} {
                set delay [expr {$arrival - $previous}]
                if {$delay > $delay_min} {
                    dict set nets [get_full_name [get_nets -of_objects $pin]] $delay
                }
            }
            set previous $arrival
        }
    }
    return $nets
}
set report [open $stage_dir/long_wires.rpt w]
for {set pass 1} {$pass <= $long_wire_passes} {incr pass} {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    read_constraints_on_wires
    set nets [long_wires $eco_setup_margin $long_wire_delay]
    puts "long wires, pass $pass: [dict size $nets] on paths within $eco_setup_margin ps"
    if {[dict size $nets] == 0} break
    global_route -start_incremental
    set_net_routing -layers M6-M7 [get_nets [dict keys $nets]]
    dict for {name delay} $nets {
        puts $report [format "pass %d  %-40s %7.1f ps" $pass $name $delay]
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}
close $report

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
