# Scan stitching by location after the first placement

source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/scan_chains.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl
lead_macro_clocks $macro_clock_lead
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock gates
# Shift must open every gate: the domain's gate by scan_mode and each enable gate by scan_enable.
set gate_faults [clock_gate_faults]
if {[llength $gate_faults]} {
    error "clock gates that shift would not open: [llength $gate_faults], [lrange $gate_faults 0 4]"
}
set enable_gates 0
foreach inst [$block getInsts] {
    incr enable_gates [is_enable_gate $inst]
}
puts "clock gates: domain gate [[domain_clock_gate] getName], $enable_gates enable gates"

# Flops by chain group
set members [dict create]
set strays {}
foreach flop [scan_flops] {
    set key [list [flop_domain $flop] [clock_source $flop]]
    set found 0
    foreach group $scan_chain_groups {
        if {[lrange $group 0 1] eq $key} {
            dict lappend members [lindex $group 2] $flop
            set found 1
        }
    }
    if {!$found} {
        lappend strays "[$flop getName] ($key)"
    }
}
if {[llength $strays]} {
    error "flops of no chain group: [llength $strays], [lrange $strays 0 4]"
}

# Serpentine order: bands from south to north, west to east in even bands and back in odd ones.
# The position along the band is sorted first, and the band sort keeps that order within each band.
proc serpentine {keyed band_height} {
    set banded {}
    foreach item $keyed {
        lassign $item x y payload
        set band [expr {int($y / $band_height)}]
        lappend banded [list $band [expr {$band % 2 ? -$x : $x}] $payload]
    }
    set banded [lsort -integer -index 0 [lsort -real -index 1 $banded]]
    return [lmap item $banded { lindex $item 2 }]
}

# The flops of one clock net stay together, in serpentine order, and the nets follow each other in
# serpentine order of their centres. Shift paths between flops of different enable gates share little
# clock path, so mixing them cost a hold buffer at most scan inputs.
proc order_group {flops band_height} {
    set dbu [[ord::get_db_block] getDefUnits]
    set by_net [dict create]
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend by_net [[[$flop findITerm CLK] getNet] getName] [list $x $y $flop]
    }
    set centres {}
    dict for {net items} $by_net {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $items {
            set sum_x [expr {$sum_x + [lindex $item 0]}]
            set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set count [llength $items]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
    }
    set order {}
    foreach net [serpentine $centres $::scan_group_band_height] {
        lappend order {*}[serpentine [dict get $by_net $net] $band_height]
    }

    # A synchronizer's second stage follows its first, so the first stage's output feeds nothing else.
    set seconds [dict create]
    foreach flop $order {
        if {[synchronizer_first_stage $flop]} {
            set second [synchronizer_second_stage $flop]
            if {$second eq "NULL"} {
                error "no second stage for [$flop getName]"
            }
            dict set seconds [$second getName] $flop
        }
    }
    set result {}
    foreach flop $order {
        if {[dict exists $seconds [$flop getName]]} continue
        lappend result $flop
        if {[synchronizer_first_stage $flop]} {
            lappend result [synchronizer_second_stage $flop]
        }
    }
    return $result
}

# Cuts an ordered group into chains of near-equal length, never right after a synchronizer's first stage
proc cut_chains {order count} {
    set total [llength $order]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {round(double($total) * ($index + 1) / $count) - 1}]
        while {$end < $total - 1 && [synchronizer_first_stage [lindex $order $end]]} {
            incr end
        }
        lappend chains [lrange $order $start $end]
        set start [expr {$end + 1}]
    }
    if {[synchronizer_first_stage [lindex $order end]]} {
        error "a chain group ends on a synchronizer's first stage"
    }
    return $chains
}

set chains [dict create]
foreach group $scan_chain_groups {
    lassign $group domain clock first last
    set order [order_group [dict get $members $first] $scan_band_height]
    set index $first
    foreach chain [cut_chains $order [expr {$last - $first + 1}]] {
        dict set chains $index $chain
        incr index
    }
}

# Chain ends
# Each scan output is tied low until stitching. The chain's last flop takes over the input of the
# cell that the tie feeds: the output buffer of an always-on chain, the clamp of a switched one.
proc chain_end_pin {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match u_iso_scan_out* [$inst getName]]} {
            return [$inst findITerm A]
        }
        if {![regexp {^(BUF|HB)} $master_name]} {
            error "scan_out\[$chain\] is driven by [$inst getName] ($master_name)"
        }
        set input [$inst findITerm A]
        set source [net_driver [$input getNet]]
        if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            return $input
        }
        set net [$input getNet]
    }
}

# Removes the buffers and ties left driving nothing once a chain end has taken over their load
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} return
        set driver [net_driver $net]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} return
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        set net $next
    }
}

# Stitching
set lockup_master [$db findMaster $scan_lockup_cell]
set lockups 0
dict for {chain flops} $chains {
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set previous_shift_clock ""
    foreach flop $flops {
        set clock_net [[$flop findITerm CLK] getNet]
        set shift_clock [shift_clock_net $flop]
        # A flop behind another leaf of the clock than the one before gets a lockup latch, open while that
        # earlier clock is low, so the bit is held for half a cycle and skew between the leaves cannot race it.
        # Leaves are compared ahead of the enable gates, which shift holds open.
        if {$previous_shift_clock ne "" && $shift_clock ne $previous_shift_clock} {
            set latch [odb::dbInst_create $block $lockup_master [$flop getName]__lockup]
            $latch setLocation {*}[$flop getLocation]
            if {[$flop getGroup] ne "NULL"} {
                [$flop getGroup] addInst $latch
            }
            set latched [odb::dbNet_create $block [$flop getName]__lockup_q]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $latched
            set previous_net $latched
            incr lockups
        }
        set scan_in [scan_input_pin $flop]
        $scan_in disconnect
        $scan_in connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        set previous_clock $clock_net
        set previous_shift_clock $shift_clock
    }
    set end_pin [chain_end_pin $chain]
    set end_inst [$end_pin getInst]
    set kept [$end_inst isDoNotTouch]
    $end_inst setDoNotTouch 0
    set old_net [$end_pin getNet]
    $end_pin disconnect
    $end_pin connect $previous_net
    $end_inst setDoNotTouch $kept
    remove_dangling $old_net
}
puts "stitched [dict size $chains] chains, $lockups lockup latches"

# Scan port buffers
# The scan ports were constant until now, so the port buffers of placement left them out. Setup repair
# takes out buffers that gain nothing, so these are held. The scan-out clamps are held against repair,
# and let go for the moment that their output net is split.
set scan_ports [concat [get_ports scan_in*] [get_ports scan_out*]]
foreach port $scan_ports {
    set name [get_full_name $port]
    regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain
    set driver [net_driver [[$block findBTerm $name] getNet]]
    set kept [expr {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]}]
    if {$kept} {
        [$driver getInst] setDoNotTouch 0
    }
    set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $scan_port_buffer \
        -buffer_name scan_${direction}_buffer_$chain -net_name scan_${direction}_$chain]
    set_dont_touch $buffer
    if {$kept} {
        [$driver getInst] setDoNotTouch 1
    }
}
puts "scan ports buffered: [llength $scan_ports]"

# Scan enable tree
# The enable's old buffering is taken out, and each domain gets root cells of its own (a buffer, and an
# inverter for the scan multiplexers' inverted enable), so that the switched subtree stays in PD_SW.
# Repair then buffers each subtree for load and slew.
set enable_net [[$block findBTerm scan_enable] getNet]
set sinks {}
set tree_cells {}
set stack [list [list $enable_net 0]]
while {[llength $stack]} {
    lassign [lindex $stack end] net inversions
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        # Repair may also have used clock inverters (CKINVDC) in the old tree.
        if {[regexp {^(CK)?(BUF|HB|INV)} $master_name]} {
            lappend tree_cells $inst
            lappend stack [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(CK)?INV} $master_name]}]]
        } else {
            lappend sinks [list $iterm [expr {$inversions % 2}]]
        }
    }
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
}
foreach inst $tree_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $enable_net && [$net getSigType] eq "SIGNAL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach domain {PD_AO PD_SW} {
    foreach inverted {0 1} root_cell [list $scan_enable_buffer $scan_enable_inverter] {
        set domain_sinks {}
        foreach sink $sinks {
            lassign $sink iterm polarity
            if {$polarity == $inverted && [flop_domain [$iterm getInst]] eq $domain} {
                lappend domain_sinks $iterm
            }
        }
        set count [llength $domain_sinks]
        if {$count == 0} continue
        set x 0.0
        set y 0.0
        foreach iterm $domain_sinks {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set name scan_enable_[string tolower $domain][expr {$inverted ? "_n" : ""}]
        set root [odb::dbInst_create $block [$db findMaster $root_cell] $name]
        $root setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        $root setPlacementStatus PLACED
        if {$domain eq "PD_SW"} {
            [$block findGroup PD_SW] addInst $root
        }
        # The net needs a name of its own, since netlist readers refuse a cell and a net of one name.
        set subtree [odb::dbNet_create $block ${name}_tree]
        [$root findITerm A] connect $enable_net
        [$root findITerm Y] connect $subtree
        foreach iterm $domain_sinks {
            $iterm connect $subtree
        }
        puts "scan enable: $count loads in $domain[expr {$inverted ? ", inverted" : ""}]"
    }
}
puts "scan enable: [llength $tree_cells] old buffers and inverters removed"

# Scan multiplexers
# Repair may rebuild a scan multiplexer into the logic ahead of its flop, which leaves the chain whole but
# no longer traceable by its cells, so the multiplexers are held from here on.
set held 0
foreach inst [$block getInsts] {
    if {[string match *__scan_mux [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "scan multiplexers held: $held"

# Repair and legalization
# The scan wires load each flop's output, so setup is repaired again where a hop lengthened a late path.
estimate_parasitics -placement
repair_design
assign_new_cells
move_always_on_out $switched_boxes [list $ao_strip_box $ao_band_box]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
assign_new_cells
move_always_on_out $switched_boxes [list $ao_strip_box $ao_band_box]
detailed_placement
check_placement -verbose
connect_supplies $switched_boxes

# Chain file for the shift simulation: one line a chain, then its flops from scan input to scan output
set channel [open $stage_dir/$top.chains w]
puts $channel "# chain scan_in scan_out clock domain length inversion"
set problems {}
foreach group $scan_chain_groups {
    lassign $group domain clock first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [trace_chain $chain] flops inversion end
        if {$end ne "scan_out\[$chain\]" || [llength $flops] != [llength [dict get $chains $chain]]} {
            lappend problems "chain $chain: [llength $flops] flops to '$end'"
        }
        puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $domain [llength $flops] $inversion"
        foreach flop $flops {
            puts $channel "  [$flop getName]"
        }
    }
}
close $channel
if {[llength $problems]} {
    error "chains do not trace: $problems"
}

# Reports
estimate_parasitics -placement
stage_summary $stage_dir $l_core_area

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
