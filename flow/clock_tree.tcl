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
