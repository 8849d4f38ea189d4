# Setup paths of a stage database at the slow corner, counted by class, with the make-up of each class's worst paths

source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/settings/layout.tcl
set block [ord::get_db_block]

# Parasitics from the global routes where the database has them, else from the placement
set parasitics placement
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set parasitics "global routes"
        break
    }
}

# Clocks propagate once the tree is built, whose buffers are named clkbuf. Before that the macros' clock
# pins take the lead that placement gives them.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [lindex [split [$inst getName] /] end]]} {
        set ::clock_tree_built 1
        break
    }
}
if {$::clock_tree_built} {
    set clocks propagated
} else {
    set clocks ideal
    lead_macro_clocks $macro_clock_lead
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Port budgets are taken again from the mean clock arrival on these wires. The scan controls keep the
# functional mode's constants, unlike the stages' own timing, which frees them for shift.
read_sdc $root/constraints/granadilla_rab.sdc
stage_hook constraints

# Paths
# One path for each endpoint, the worst, at the slow corner and captured by clk_core.
proc endpoint_paths {args} {
    find_timing_paths -path_delay max -scenes $::slow_corner -path_group clk_core \
        -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

# Unit of a pin: the instance below the top, or below u_switched for the switched units
proc unit_of {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return ports
    }
    set name [get_full_name [sta::Pin_instance $pin]]
    set switched [regsub {^u_switched/} $name {} name]
    if {[string match u_iso_* $name]} {
        return clamps
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return [expr {$switched ? "u_switched" : "top"}]
}

proc kind_of {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return port
    }
    set cell [get_property [sta::Pin_instance $pin] ref_name]
    if {[string match fake* $cell]} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        return register
    }
    return other
}

# Late clock arrival at a pin, or nothing where no rising clk_core edge reaches it
proc late_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::slow_corner -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Delay make-up of one path: cells and buffers passed, and the arrival split into the launch (clock to
# output, or the arrival at an input port), cell arcs and wires, with the launch and capture clock latencies
proc path_makeup {end} {
    set points [get_property $end points]
    set first [lindex $points 0]
    set start_pin [get_property $first pin]
    set start_arrival [get_property $first arrival]

    # The launch clock pin follows the startpoint in the path's pins, which run from the endpoint back.
    # Ideal clocks have no arrival of their own there, so the launch keeps the macros' lead.
    set launch_latency ""
    set launch $start_arrival
    if {$::clock_tree_built && ![sta::Pin_is_top_level_port $start_pin]} {
        set pins [[$end path] pins]
        set index [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $start_pin]]
        if {$index >= 0 && $index + 1 < [llength $pins]} {
            set launch_latency [late_clock_arrival [lindex $pins [expr {$index + 1}]]]
        }
        if {$launch_latency ne ""} {
            set launch [expr {$start_arrival - $launch_latency}]
        }
    }
    set capture_latency [sta::time_sta_ui [$end target_clk_delay]]

    set cells 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous_pin $start_pin
    set previous_arrival $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous_arrival}]
        set instance [sta::Pin_instance $pin]
        if {![sta::Pin_is_top_level_port $pin] && ![sta::Pin_is_top_level_port $previous_pin]
                && $instance eq [sta::Pin_instance $previous_pin]} {
            set cell_delay [expr {$cell_delay + $delay}]
            incr cells
            if {[regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
                incr buffers
            }
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    if {!$::clock_tree_built} {
        set launch_latency ideal
    } elseif {$launch_latency eq ""} {
        set launch_latency -
    } else {
        set launch_latency [format %.1f $launch_latency]
    }
    list $cells $buffers $launch $cell_delay $wire_delay $launch_latency $capture_latency
}

# Endpoints of a class, each with its worst path among the class's queries
proc class_ends {queries} {
    set ends [dict create]
    foreach query $queries {
        foreach end [endpoint_paths {*}$query] {
            set endpoint [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 0]} {
                dict set ends $endpoint [list $slack $end]
            }
        }
    }
    return $ends
}

proc summary_row {name ends} {
    set worst ""
    set failing 0
    set total 0.0
    dict for {endpoint entry} $ends {
        set slack [lindex $entry 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    set worst [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    format "%-52s %9d %9s %9d %11.1f" $name [dict size $ends] $worst $failing $total
}

proc summary_header {} {
    format "%-52s %9s %9s %9s %11s" class endpoints worst_ps failing tns_ps
}

# Worst paths of a class with their make-up
proc worst_paths {channel name ends count} {
    puts $channel "\n$name"
    puts $channel [format "%9s %6s %5s %8s %8s %8s %8s %8s  %s" slack depth bufs launch cells wires clk_src clk_end "startpoint -> endpoint"]
    set rows [lsort -real -index 0 [dict values $ends]]
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        lassign $row slack end
        lassign [path_makeup $end] cells buffers launch cell_delay wire_delay launch_latency capture_latency
        puts $channel [format "%9.1f %6d %5d %8.1f %8.1f %8.1f %8s %8.1f  %s -> %s" $slack $cells $buffers \
            $launch $cell_delay $wire_delay $launch_latency $capture_latency \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# Objects of the classes
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk_core]
set inputs [get_ports [lsearch -all -inline -not -exact $inputs clk_pm]]
set outputs [all_outputs]
set gate_enables [get_pins -hierarchical */ENA]
set drain_gate_enables [get_pins {u_drain.g_port_group*.u_port_gate.u_icg/ENA}]
set head_gate_enables [get_pins {u_switched/u_context_table.g_context*.u_head_gate.u_icg/ENA}]
set scan_results [get_cells {u_switched/u_scanner.result_*}]
set head_registers [get_cells {u_switched/u_context_table.head*}]
set drain_scheduler [get_cells {u_switched/u_drain_sched.*}]
set gather [get_cells {u_switched/u_drain_gather.*}]
set write_path [get_cells {u_switched/u_write_path.*}]
set drain_port [get_cells {u_drain.*}]
set ingress_inputs [get_ports {ingress_tvalid ingress_tdata* ingress_tkeep* ingress_tlast ingress_tuser*}]
set drain_outputs [get_ports {drain_tvalid drain_tdata* drain_tkeep* drain_tlast drain_tuser*}]
foreach {name objects} [list macros $macros drain_gate_enables $drain_gate_enables head_gate_enables $head_gate_enables \
                            scan_results $scan_results head_registers $head_registers] {
    if {[llength $objects] == 0} {
        error "path census: no $name found"
    }
}

# Every endpoint, for the unit matrix and the paths inside one unit
set all_ends [class_ends {{}}]
set pairs [dict create]
set inside [dict create]
dict for {endpoint entry} $all_ends {
    set end [lindex $entry 1]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_unit [unit_of $start_pin]
    set end_unit [unit_of $end_pin]
    dict set pairs "$start_unit -> $end_unit" $endpoint $entry
    if {$start_unit eq $end_unit && [kind_of $start_pin] eq "register" && [kind_of $end_pin] eq "register"} {
        dict set inside $endpoint $entry
    }
}

# Classes
# The constraints leave their port budgets in global variables as they are read.
set ingress_label [format "ports in: ingress (%g ps)" $::ingress_budget]
set tready_label [format "ports in: drain_tready (%g ps)" $::drain_budget]
set drain_label [format "ports out: drain (%g ps)" $::drain_budget]
set ready_label [format "ports out: ingress_tready (%g ps)" $::ingress_budget]
set classes [list \
    "every endpoint" $all_ends \
    "macro outputs" [class_ends [list [list -from $macros]]] \
    "macro inputs" [class_ends [list [list -to $macros]]] \
    $ingress_label [class_ends [list [list -from $ingress_inputs]]] \
    $tready_label [class_ends [list [list -from [get_ports drain_tready]]]] \
    "ports in: every input" [class_ends [list [list -from $inputs]]] \
    $drain_label [class_ends [list [list -to $drain_outputs]]] \
    $ready_label [class_ends [list [list -to [get_ports ingress_tready]]]] \
    "ports out: every output" [class_ends [list [list -to $outputs]]] \
    "clock-gate enables" [class_ends [list [list -to $gate_enables]]] \
    "clock-gate enables: drain port" [class_ends [list [list -to $drain_gate_enables]]] \
    "clock-gate enables: context heads" [class_ends [list [list -to $head_gate_enables]]] \
    "head update loop" [class_ends [list [list -to $scan_results] [list -from $scan_results]]] \
    "head update loop: result to result" [class_ends [list [list -from $scan_results -to $scan_results]]] \
    "head update loop: into the result" [class_ends [list [list -to $scan_results]]] \
    "head update loop: result to head gates" [class_ends [list [list -from $scan_results -to $head_gate_enables]]] \
    "head update loop: result to head registers" [class_ends [list [list -from $scan_results -to $head_registers]]] \
    "head update loop: result to drain scheduler" [class_ends [list [list -from $scan_results -to $drain_scheduler]]] \
    "drain_tready to drain port gates" [class_ends [list [list -from [get_ports drain_tready] -to $drain_gate_enables]]] \
    "drain gather, to and from" [class_ends [list [list -to $gather] [list -from $gather]]] \
    "write path, to and from" [class_ends [list [list -to $write_path] [list -from $write_path]]] \
    "drain port, to and from" [class_ends [list [list -to $drain_port] [list -from $drain_port]]] \
    "register to register within a unit" $inside]

# Reports
set period [get_property [get_clocks clk_core] period]
set heading [format "stage database %s\nclk_core period %.1f ps, corner %s, parasitics from the %s, clocks %s" \
    $::env(STAGE_INPUT_DB) $period $slow_corner $parasitics $clocks]

set channel [open $stage_dir/census.rpt w]
puts $channel $heading
puts $channel "\nClasses\n"
puts $channel [summary_header]
foreach {name ends} $classes {
    puts $channel [summary_row $name $ends]
}
puts $channel "\nStart unit to end unit, by the worst path of each endpoint\n"
puts $channel [summary_header]
set rows {}
dict for {pair ends} $pairs {
    set worst [tcl::mathfunc::min {*}[lmap entry [dict values $ends] { lindex $entry 0 }]]
    lappend rows [list $worst [summary_row $pair $ends]]
}
foreach row [lsort -real -index 0 $rows] {
    puts $channel [lindex $row 1]
}
puts $channel "\nRegister to register within a unit\n"
puts $channel [summary_header]
set units [dict create]
dict for {endpoint entry} $inside {
    dict set units [unit_of [get_property [lindex $entry 1] endpoint]] $endpoint $entry
}
foreach unit [lsort [dict keys $units]] {
    puts $channel [summary_row $unit [dict get $units $unit]]
}
close $channel

set channel [open $stage_dir/paths.rpt w]
puts $channel $heading
puts $channel "\nWorst 20 paths of each class, one for each endpoint (ps). Depth counts the cells between start and"
puts $channel "end, bufs the buffers and inverters among them; launch is the clock to output, or the arrival at an"
puts $channel "input port (its budget from the reference register's clock); clk_src and clk_end are the launch and"
puts $channel "capture clock latencies, late at the launch."
foreach {name ends} $classes {
    worst_paths $channel $name $ends 20
}
close $channel

# Routing demand around the valid group, from the global route guides
# Each guide stands for one track along its layer's direction, so its length over the region's track
# length gives a share of the tracks. Power straps and blockages are not taken off, so the shares read
# lower than the router's own usage table, and compare between regions and runs only.
proc box_of {insts} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box {}
    foreach inst $insts {
        set b [$inst getBBox]
        set corners [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { expr {$v / double($dbu)} }]
        if {$box eq ""} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    return $box
}

if {$parasitics eq "global routes"} {
    set dbu [expr {double([$block getDefUnits])}]
    set valid_macros {}
    set banks {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeregfile_128x64 { lappend valid_macros $inst }
            fakeram_256x128 { lappend banks $inst }
        }
    }
    lassign [box_of $valid_macros] group_x0 group_y0 group_x1 group_y1
    set columns [lsort -real -unique [lmap inst $valid_macros { expr {[[$inst getBBox] xMin] / $dbu} }]]
    set east_pair [lmap inst $valid_macros { expr {[[$inst getBBox] xMin] / $dbu >= [lindex $columns end-1] ? $inst : [continue]} }]
    set east_column [lmap inst $valid_macros { expr {[[$inst getBBox] xMin] / $dbu >= [lindex $columns end] ? $inst : [continue]} }]
    set gap_x0 [tcl::mathfunc::max {*}[lmap inst $banks { expr {[[$inst getBBox] xMax] / $dbu < $group_x0 ? [[$inst getBBox] xMax] / $dbu : [continue]} }]]
    set die [$block getDieArea]
    set regions [list \
        "die" [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
        "valid group" [list $group_x0 $group_y0 $group_x1 $group_y1] \
        "valid group, east pair" [box_of $east_pair] \
        "valid group, east column" [box_of $east_column] \
        "channel west of the group" [list $gap_x0 $group_y0 $group_x0 $group_y1] \
        "strip east of the group" [list $group_x1 $group_y0 [expr {[$die xMax] / $dbu}] $group_y1]]
    set layers {M2 M3 M4 M5 M6 M7}
    set demand [dict create]
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $layers} continue
            set b [$guide getBox]
            set x0 [expr {[$b xMin] / $dbu}]
            set y0 [expr {[$b yMin] / $dbu}]
            set x1 [expr {[$b xMax] / $dbu}]
            set y1 [expr {[$b yMax] / $dbu}]
            set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
            foreach {name box} $regions {
                lassign $box r0 s0 r1 s1
                set across_x [expr {min($x1, $r1) - max($x0, $r0)}]
                set across_y [expr {min($y1, $s1) - max($y0, $s0)}]
                if {$across_x <= 0 || $across_y <= 0} continue
                set length [expr {$horizontal ? $across_x * $across_y / ($y1 - $y0) : $across_y * $across_x / ($x1 - $x0)}]
                dict set demand $name $layer [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] + $length : $length}]
            }
        }
    }
    set channel [open $stage_dir/census.rpt a]
    puts $channel "\nGlobal route demand by region, share of each layer's tracks (guides)\n"
    puts $channel [format "%-28s %-32s %s" region "box (um)" [join [lmap layer $layers { format %6s $layer }] " "]]
    foreach {name box} $regions {
        lassign $box r0 s0 r1 s1
        set row {}
        foreach layer $layers {
            set pitch [expr {[[[[ord::get_db] getTech] findLayer $layer] getPitch] / $dbu}]
            set tracks [expr {($r1 - $r0) * ($s1 - $s0) / $pitch}]
            set used [expr {[dict exists $demand $name $layer] ? [dict get $demand $name $layer] : 0.0}]
            lappend row [format %5.1f%% [expr {100.0 * $used / $tracks}]]
        }
        puts $channel [format "%-28s %-32s %s" $name [format "%.1f %.1f %.1f %.1f" {*}$box] [join $row " "]]
    }
    close $channel
}

puts "path census: $stage_dir/census.rpt and $stage_dir/paths.rpt"
