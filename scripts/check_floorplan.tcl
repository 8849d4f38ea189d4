# Holds a placed design to the floorplan and scan targets

set root [file normalize [file join [file dirname [info script]] ..]]
set top $::env(TOP)
source $root/flow/settings/kit.tcl
if {[info exists ::env(CHECK_DEF)]} {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set stage_folder [file dirname $::env(CHECK_DEF)]
} else {
    read_db $::env(STAGE_INPUT_DB)
    set stage_folder [file dirname $::env(STAGE_INPUT_DB)]
}
source $root/flow/geometry.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Open items
# A miss that signoff/pending lists under the item's own name is reported as open and does not fail.
set pending_file $root/signoff/pending
if {[info exists ::env(PENDING)]} {
    set pending_file [file normalize $::env(PENDING)]
}
proc listed {item} {
    if {![file exists $::pending_file]} {
        return 0
    }
    set channel [open $::pending_file]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $item} {
            return 1
        }
    }
    return 0
}

set passed 0
set failed 0
set open 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $detail"
    } elseif {[listed $item]} {
        incr ::open
        puts "OPEN $item: $detail, listed in signoff/pending"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Utilization over the L
# The floorplan is sized at the starting utilization from the synthesized cells and the macros, and
# placement may add repair and port buffers up to the routable limit.
set report_file [file join $stage_folder .. floorplan floorplan.rpt]
set start ""
if {[file exists $report_file]} {
    set channel [open $report_file]
    regexp {utilization ([0-9.]+)%} [read $channel] -> start
    close $channel
}
verdict [expr {$start ne "" && abs($start - 100 * $start_utilization) <= 3.0}] utilization_at_floorplan \
    "[expr {$start eq {} ? {no floorplan report} : "$start%"}] over the L, target [expr {100 * $start_utilization}]% within 3 points"
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100 * $area / $l_core_area}]
verdict [expr {$placed_utilization <= 75.0}] utilization_placed [format "%.1f%% over the L, at most 75%%" $placed_utilization]

# Outline
set die [$block getDieArea]
verdict [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01 && abs($die_width / $die_height - 1.5) < 0.01}] \
    outline [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] / [um [$die dy]]}]]

# Notch keep-out
set nx [to_dbu $notch_x]
set ny [to_dbu $notch_y]
set nx1 [$die xMax]
set ny1 [$die yMax]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $nx $ny $nx1 $ny1]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $nx $ny $nx1 $ny1]} {
        lappend intruders "row [$row getName]"
    }
}
verdict [expr {[llength $intruders] == 0}] notch_cells "[llength $intruders] instances or rows in the notch [lrange $intruders 0 4]"
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $nx + [to_dbu 0.1] && [$box yMin] <= $ny + [to_dbu 0.1] && [$box xMax] >= $nx1 && [$box yMax] >= $ny1} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        lappend missing [$layer getName]
    }
}
verdict [expr {[llength $missing] == 0}] notch_layers "layers without a keep-out over the notch: [expr {[llength $missing] ? $missing : {none}}]"
set wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps $sbox [expr {$nx + [to_dbu 0.1]}] [expr {$ny + [to_dbu 0.1]}] $nx1 $ny1]} {
                lappend wires [$net getName]
            }
        }
    }
}
verdict [expr {[llength $wires] == 0}] notch_supply "[llength $wires] supply shapes in the notch"

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMax] == [to_dbu $::notch_x] && [$box yMin] >= [to_dbu $::notch_y]} { return notch }
    return inside
}
set wrong {}
set counts [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        ingress_* { set expected notch }
        drain_* { set expected south }
        default { set expected west }
    }
    if {![llength [$bterm getBPins]]} {
        lappend wrong "$name unplaced"
        continue
    }
    set side [pin_side $bterm]
    dict incr counts $side
    if {$side ne $expected} {
        lappend wrong "$name on $side"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend wrong "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[dict get $counts] [lrange $wrong 0 5]"

# Macro orientation and facing pairs
# A macro's pins lie on M4 along its west edge, so only R0 and MY are allowed, and each MY macro faces
# an R0 twin across a pin channel at the same height.
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {[llength $macros] == 24 && [llength $bad] == 0}] macro_orientation \
    "[llength $macros] macros, [llength $bad] not upright [lrange $bad 0 3]"
set unpaired {}
foreach inst $macros {
    set box [$inst getBBox]
    set partner ""
    foreach other $macros {
        if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} continue
        if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0"} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        } elseif {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY"} {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
        } else {
            continue
        }
        if {$gap >= 4.0 && $gap <= 12.0} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        lappend unpaired [$inst getName]
    }
}
verdict [expr {[llength $unpaired] == 0}] macro_pairs "[llength $unpaired] macros without a facing twin [lrange $unpaired 0 3]"
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside 0
    foreach region_box $switched_boxes {
        lassign [lmap value $region_box { to_dbu $value }] x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend outside [$inst getName]
    }
}
verdict [expr {[llength $outside] == 0}] macro_domain "[llength $outside] macros outside PD_SW [lrange $outside 0 3]"

# Domains
set switched [$block findGroup PD_SW]
set misplaced {}
set wrong_supply {}
set switched_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    set name [$inst getName]
    set in_group [expr {$switched ne "NULL" && [$inst getGroup] eq $switched}]
    if {[string match u_switched* $name] && !$in_group} {
        lappend misplaced "$name not in PD_SW"
    }
    if {[string match u_iso_* $name] && $in_group} {
        lappend misplaced "$name in PD_SW"
    }
    set box [$inst getBBox]
    set inside 0
    foreach region_box $switched_boxes {
        lassign [lmap value $region_box { to_dbu $value }] x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
        }
    }
    if {$in_group != $inside} {
        lappend misplaced "$name [expr {$in_group ? {outside} : {inside}}] the PD_SW fence"
    }
    incr switched_count $in_group
    set power [$inst findITerm VDD]
    if {$power ne "NULL"} {
        set net [$power getNet]
        set expected [expr {$in_group ? "VDD_SW" : "VDD"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend wrong_supply $name
        }
    }
}
verdict [expr {$switched ne "NULL" && [llength $misplaced] == 0}] domain_fence \
    "$switched_count cells in PD_SW, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
verdict [expr {[llength $wrong_supply] == 0}] domain_supply "[llength $wrong_supply] cells on the wrong rail [lrange $wrong_supply 0 3]"

# Scan flops
# Spare flops stay off the chains until a fix uses them.
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        lappend scan_flops $inst
    } elseif {[string match spare_* [$inst getName]] && [string match DFFASRHQN* $master_name]} {
        incr spare_flops
    } elseif {[string match DFFASRHQN* $master_name]} {
        set mux [$block findInst [$inst getName]__scan_mux]
        if {$mux eq "NULL"} {
            lappend plain [$inst getName]
        } else {
            lappend scan_flops $mux
        }
    } elseif {[string match DFF* $master_name]} {
        lappend plain [$inst getName]
    }
}
verdict [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan_flops \
    "[llength $scan_flops] scannable flops, [llength $plain] plain [lrange $plain 0 3], $spare_flops spare flops off the chains"

# Scan chains by domain and clock
# Each chain runs from scan_in[i] to scan_out[i] with one domain and one clock source: chain 0 the clk_pm
# flops, 1 to 3 the always-on clk_core flops, 4 to 19 the switched flops behind the domain's clock gate,
# those behind its enable gates included. A chain holds at most about 1,000 flops (taken as 1,200) and never
# ends on a synchronizer's first stage.
source $root/flow/scan_chains.tcl
set chain_faults {}
set lengths {}
set on_chains [dict create]
foreach group $scan_chain_groups {
    lassign $group domain clock first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [trace_chain $chain] flops inversion end
        lappend lengths [llength $flops]
        if {$end ne "scan_out\[$chain\]"} {
            lappend chain_faults "chain $chain ends at '$end'"
        }
        if {[llength $flops] == 0 || [llength $flops] > 1200} {
            lappend chain_faults "chain $chain holds [llength $flops] flops"
        }
        foreach flop $flops {
            if {[flop_domain $flop] ne $domain || [clock_source $flop] ne $clock} {
                lappend chain_faults "chain $chain: [$flop getName] is [flop_domain $flop] [clock_source $flop]"
            }
            if {[dict exists $on_chains [$flop getName]]} {
                lappend chain_faults "[$flop getName] on two chains"
            }
            dict set on_chains [$flop getName] $chain
        }
        if {[llength $flops] && [synchronizer_first_stage [lindex $flops end]]} {
            lappend chain_faults "chain $chain ends on [[lindex $flops end] getName]"
        }
    }
}
set loose [expr {[llength $scan_flops] - [dict size $on_chains]}]
if {$loose} {
    lappend chain_faults "$loose scan flops on no chain"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains "lengths $lengths, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# Clock gates
# Shift opens every gate: the domain's gate by scan_mode and each enable gate by scan_enable, neither inverted.
if {[catch {clock_gate_faults} gate_faults]} {
    set gate_faults [list $gate_faults]
}
set enable_gates 0
foreach inst [$block getInsts] {
    incr enable_gates [is_enable_gate $inst]
}
verdict [expr {[llength $gate_faults] == 0}] clock_gates \
    "$enable_gates enable gates on scan_enable, the domain's gate on scan_mode, [llength $gate_faults] faults [lrange $gate_faults 0 3]"

# Routing layers
# The flow's settings must keep signals and clocks on M1 to M7, and so must the limits that the database
# carries once set_routing_layers has run (a DEF carries none).
proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
set levels {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    lappend levels [layer_level $low] [layer_level $high]
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
    lappend levels $min_layer $max_layer
}
verdict [expr {[tcl::mathfunc::min {*}$levels] >= 1 && [tcl::mathfunc::max {*}$levels] <= 7}] routing_layers \
    "signals $signal_layers, clocks $clock_layers, database levels $min_layer to $max_layer, M1 to M7 allowed"

puts "$passed passed, $open open, $failed failed"
if {$failed} {
    exit 1
}
