# Timing repair on the routed design, with only the touched nets routed again

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/scan_chains.tcl
source $root/flow/clock_tree.tcl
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
    # A hook may add the layout tool's own options to hold repair
    set ::hold_repair_options {}
    stage_hook hold_repair
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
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

# Pins over their slew limit in the extracted timing, by net: {net {pin slew limit}}. The report's lines
# are read back, and a count that differs from the timer's own ends the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set nets [dict create]
    set pins 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] [list $pin $slew $limit]
            incr pins
        } elseif {[string match "*VIOLATED*" $line]} {
            error "slew report line not read: $line"
        }
    }
    if {$pins != [sta::max_slew_violation_count]} {
        error "slew report: $pins pins read, the timer counts [sta::max_slew_violation_count]"
    }
    return $nets
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints_on_wires
# The route gate read up to 1.4 ps more at the final layout's clock pins than this stage's first
# extraction (R28c), so nets are split from split_clock_slew on.
set split_clock_slew 57.0
proc clock_nets_over {limit} {
    global block
    set over [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            dict set over [$net getName] $worst
        }
    }
    return $over
}
set split_nets {}
set split_cells {}
dict for {name worst} [clock_nets_over $split_clock_slew] {
    set net [$block findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || [is_clock_gate $driver]} {
        puts [format "clock net %s at %.1f ps, driven by a clock gate, left whole" $name $worst]
        continue
    }
    puts [format "clock net %s at %.1f ps" $name $worst]
    lassign [split_clock_net $net] old_net new_net inputs copy
    lappend split_nets $old_net $new_net {*}$inputs
    lappend split_cells $copy
}
if {[llength $split_cells]} {
    global_route -start_incremental
    # Only the copies are legalized.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $split_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net $split_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    check_placement -verbose
    connect_supplies $switched_boxes
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}

# Hold buffers beyond the margin
# Hold repair at the clock tree and global route stages works from estimated clock arrivals, which put a
# bank's clock pin up to 35 ps later than extraction does, and it keeps slack in hand beyond its margin.
# On R29 about three quarters of the hold buffers were no longer needed at the extracted timing. Each hold
# buffer is taken out where the worst hold path through it keeps the margin and a guard without it. Paths
# through a chain of hold buffers count the delay of every buffer taken from that chain. The repair rounds
# below time the result and repair what falls short.
set hold_guard 3.0
proc hold_buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc hold_buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}
set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        dict set hold_buffers [$inst getName] $inst
    }
}
set candidates {}
set no_path 0
dict for {name inst} $hold_buffers {
    set output [iterm_name [hold_buffer_output $inst]]
    set input [iterm_name [hold_buffer_input $inst]]
    # Each corner's worst path through the buffer, with the buffer's delay on it
    set budget ""
    set delay 0.0
    foreach corner [list $slow_corner $fast_corner] {
        set path [lindex [find_timing_paths -path_delay min -through [get_pins $output] -scenes $corner] 0]
        if {$path eq ""} continue
        set arrivals [dict create]
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} continue
        set corner_budget [expr {[get_property $path slack] - $hold_margin - $hold_guard}]
        if {$budget eq "" || $corner_budget < $budget} {
            set budget $corner_budget
        }
        set delay [expr {max($delay, [dict get $arrivals $output] - [dict get $arrivals $input])}]
    }
    if {$budget eq ""} {
        incr no_path
        continue
    }
    lappend candidates [list $name $budget $delay]
}

# Chains: hold buffers joined output to input
set chain_of [dict create]
set next_chain 0
dict for {name inst} $hold_buffers {
    if {[dict exists $chain_of $name]} continue
    set stack [list $inst]
    while {[llength $stack]} {
        set member [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $chain_of [$member getName]]} continue
        dict set chain_of [$member getName] $next_chain
        foreach iterm [list [hold_buffer_input $member] [hold_buffer_output $member]] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[dict exists $hold_buffers [[$other getInst] getName]]} {
                    lappend stack [$other getInst]
                }
            }
        }
    }
    incr next_chain
}

set spent [dict create]
set floor [dict create]
set removed {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name budget delay
    set chain [dict get $chain_of $name]
    set used [expr {[dict exists $spent $chain] ? [dict get $spent $chain] : 0.0}]
    set limit [expr {[dict exists $floor $chain] ? min($budget, [dict get $floor $chain]) : $budget}]
    if {$used + $delay > $limit} continue
    dict set spent $chain [expr {$used + $delay}]
    dict set floor $chain $limit
    lappend removed $name
}

# Nets that join again, found from the buffers' neighbours before they go
set rejoined {}
foreach name $removed {
    set inst [dict get $hold_buffers $name]
    foreach net [list [[hold_buffer_input $inst] getNet] [[hold_buffer_output $inst] getNet]] {
        foreach iterm [$net getITerms] {
            if {![dict exists $hold_buffers [[$iterm getInst] getName]]} {
                lappend rejoined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend rejoined [list "" [$bterm getName]]
        }
    }
}
set channel [open $stage_dir/hold_buffers.rpt w]
puts $channel "hold buffers: [dict size $hold_buffers], without a timed hold path: $no_path, taken out: [llength $removed]"
close $channel
puts "hold buffers: [dict size $hold_buffers], without a timed hold path: $no_path, taken out: [llength $removed]"
if {[llength $removed]} {
    set cells [get_cells $removed]
    if {[llength $cells] != [llength $removed]} {
        error "hold buffers: [llength $cells] of [llength $removed] found for removal"
    }
    remove_buffers $cells
    global_route -start_incremental
    set nets [dict create]
    foreach neighbour $rejoined {
        lassign $neighbour inst_name pin_name
        if {$inst_name eq ""} {
            set net [[$block findBTerm $pin_name] getNet]
        } else {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $pin_name] getNet]
        }
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold buffers: [dict size $nets] nets routed again"
    global_route -end_incremental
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
    # A data net over its slew limit after the last round is taken too (R28: a scan wire detoured across
    # the valid group, 476 ps against 320).
    dict for {name violation} [slew_violators] {
        if {[[$block findNet $name] getSigType] eq "CLOCK" || [string match clknet* $name]} continue
        puts "long wires, pass $pass: $name over its slew limit: $violation"
        dict set nets $name [lindex $violation 1]
    }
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
