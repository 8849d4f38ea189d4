# Clock tree queries and the balance of the always-on branch

# Latency of a clock pin at a corner, midway between early and late
proc clock_latency {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean latency of a list of clock pins at a corner, from every tenth pin
proc mean_latency {sinks corner} {
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index 10} {
        set latency [clock_latency [iterm_name [lindex $sinks $index]] $corner]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    expr {$sum / $count}
}

# {gate tree_nets switched_sinks always_on_sinks}: the domain's clock gate, the nets behind it, the flop
# clock pins behind it and the clk_core flop clock pins ahead of it. The walk passes enable gates, so their
# flops count with the domain of their gate and the nets behind them with the switched tree.
proc clock_domains {} {
    set block [ord::get_db_block]
    set gate [domain_clock_gate]
    set tree_nets {}
    set switched_sinks {}
    set always_on_sinks {}
    foreach {root sinks_name} [list [[$gate findITerm GCLK] getNet] switched_sinks [[$block findBTerm clk_core] getNet] always_on_sinks] {
        set stack [list $root]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$sinks_name eq "switched_sinks"} {
                lappend tree_nets $net
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_clock_repeater $inst]} {
                    lappend stack [repeater_output $inst]
                } elseif {[is_clock_gate $inst]} {
                    if {$pin eq "CLK" && $inst ne $gate} {
                        lappend stack [[$inst findITerm GCLK] getNet]
                    }
                } elseif {$pin eq "CLK"} {
                    lappend $sinks_name $iterm
                }
            }
        }
    }
    list $gate $tree_nets $switched_sinks $always_on_sinks
}

# The switched branch passes the clock gate and runs deeper, and the tree builder balances it only coarsely
# against the free branch. Port budgets count from the mean arrival, which the switched flops set, so delay
# buffers ahead of the always-on branch are added or taken out until its flops are within 12 ps (half a
# buffer) of the switched ones at the slow corner. Parasitics come from the placement or the global routes.
proc balance_always_on {gate switched_sinks always_on_sinks estimate} {
    global slow_corner clock_delay_buffer switched_boxes always_on_boxes
    for {set step 0} {$step < 8} {incr step} {
        set gap [expr {[mean_latency $switched_sinks $slow_corner] - [mean_latency $always_on_sinks $slow_corner]}]
        puts [format "always-on branch: %.1f ps behind the switched flops at %s" $gap $slow_corner]
        set gate_net [[$gate findITerm CLK] getNet]
        set branch {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
                lappend branch $iterm
            }
        }
        if {$gap > 12.0} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [lmap iterm $branch { iterm_name $iterm }]] \
                -buffer_name clock_balance -net_name clock_balance
        } elseif {$gap < -12.0 && [llength $branch] == 1 && [string match clock_balance* [[[lindex $branch 0] getInst] getName]]} {
            remove_buffers [get_cells [[[lindex $branch 0] getInst] getName]]
        } else {
            break
        }
        assign_new_cells
        move_always_on_out $switched_boxes $always_on_boxes
        detailed_placement
        if {$estimate eq "global_routing"} {
            global_route -end_incremental
            global_route -start_incremental
        }
        estimate_parasitics -$estimate
    }
}

# Worst slew, rise or fall, at the loads of a net at a corner
proc net_load_slew {net corner} {
    set scene [sta::find_scene $corner]
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set vertex [lindex [[get_pins [iterm_name $iterm]] vertices] end]
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list $scene] max 0 3]
            set worst [expr {max($worst, [lindex [split $text :] end])}]
        }
    }
    return $worst
}

# Enable gates sized to their output nets
# The tree builder holds its slew aim at register pins alone. A gate that drives the first buffers of its
# subtree over a long wire came out at 68.6 ps at SS once extracted, where the estimate had kept it under
# the aim. Each gate is taken up a size, keeping its threshold flavour, until every load of its output
# is within the aim at the slow corner. The DC sizes come last, since their clock pins load the net ahead
# 2.7 times as much.
proc size_enable_gates {aim} {
    global slow_corner
    set block [ord::get_db_block]
    set sizes {x1 x2 x3 x4 x5 x4DC x5p33DC x6p67DC x8DC}
    set resized 0
    foreach gate [$block getInsts] {
        if {![is_enable_gate $gate]} continue
        set net [[$gate findITerm GCLK] getNet]
        while {[net_load_slew $net $slow_corner] > $aim} {
            if {![regexp {^ICG(x[0-9p]+(DC)?)_(.*)$} [[$gate getMaster] getName] -> size dc flavour]} break
            set index [lsearch $sizes $size]
            if {$index < 0 || $index == [llength $sizes] - 1} break
            replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells */ICG[lindex $sizes $index+1]_$flavour] 0]
            incr resized
        }
    }
    puts "size_enable_gates: $resized steps up"
}

# Clock net split
# Repair leaves clock nets alone, so a tree net that the routes leave over the slew limit stays so (R28:
# six nets of the east banks' gated trees at 61 to 73 ps, four of them already driven by the largest
# buffer, with 30 to 54 fF of wire). Such a net is split: its loads fall into the two
# groups around the two loads farthest apart, the driver keeps the group nearer to it, and a copy of the
# driver beside it, on the same inputs, drives the other group. A copy at the far group's centre left the
# shared input net long and took its slew to 82 ps (R28b). Both halves keep the driver's cell, so the
# latency changes only by the lighter loads; the repair rounds below time the result.
proc split_clock_net {net} {
    global block
    set dbu [$block getDefUnits]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        error "clock net [$net getName]: no driver or fewer than two loads"
    }
    set inst [$driver getInst]
    # The copy takes every input of the driver: an enable gate's copy needs its clock, enable and test enable.
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {[dict size $inputs] == 0} {
        error "clock net [$net getName]: driver [$inst getName] has no input net"
    }
    # Two seeds: the load farthest from the driver, and the load farthest from that one
    set points [dict create]
    foreach iterm $loads {
        dict set points $iterm [[$iterm getInst] getLocation]
    }
    set seed_a ""
    set seed_b ""
    set best -1
    lassign [$inst getLocation] dx dy
    foreach iterm $loads {
        lassign [dict get $points $iterm] x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$d > $best} { set best $d; set seed_a $iterm }
    }
    lassign [dict get $points $seed_a] ax ay
    set best -1
    foreach iterm $loads {
        lassign [dict get $points $iterm] x y
        set d [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$d > $best} { set best $d; set seed_b $iterm }
    }
    lassign [dict get $points $seed_b] bx by
    set group_a {}
    set group_b {}
    foreach iterm $loads {
        lassign [dict get $points $iterm] x y
        if {abs($x - $ax) + abs($y - $ay) <= abs($x - $bx) + abs($y - $by)} {
            lappend group_a $iterm
        } else {
            lappend group_b $iterm
        }
    }
    # The copy takes the group whose centre lies farther from the driver
    set far {}
    set far_distance -1
    foreach group [list $group_a $group_b] {
        if {[llength $group] == 0} continue
        set cx 0
        set cy 0
        foreach iterm $group {
            lassign [dict get $points $iterm] x y
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$d > $far_distance} { set far_distance $d; set far $group; set far_x $cx; set far_y $cy }
    }
    if {[llength $far] == [llength $loads]} {
        error "clock net [$net getName]: the loads do not split"
    }
    set name [$inst getName]_split
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set new_net [odb::dbNet_create $block [$net getName]_split]
    $new_net setSigType CLOCK
    dict for {pin input} $inputs {
        [$copy findITerm $pin] connect $input
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $new_net
    }
    $copy setOrient R0
    $copy setLocation $dx $dy
    $copy setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $copy
    }
    puts [format "clock net %s split: %d of %d loads, centred at (%.1f, %.1f) um, to %s" [$net getName] [llength $far] \
        [llength $loads] [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}] $name]
    return [list $net $new_net [dict values $inputs] $copy]
}
