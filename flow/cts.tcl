# Clock tree, macro clock tap and timing repair at both corners

source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/scan_chains.tcl
source $root/flow/clock_tree.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set always_on_boxes [list $ao_strip_box $ao_band_box]

set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# The tree builder would balance the macros with the flops. They are hung on an earlier tap below.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts -out_file $stage_dir/cts.rpt

# Domains of the tree's buffers
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
estimate_parasitics -placement

# Clock tree of both domains
lassign [clock_domains] gate tree_nets switched_sinks always_on_sinks

# Leaf nets of the switched tree, with their drivers' places
set leaves {}
foreach net $tree_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] getName] eq [$gate getName]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves [list $net {*}[iterm_center $driver]]
            break
        }
    }
}

# Tree nets from a leaf up to the clock gate
proc tree_path {net} {
    set path [list $net]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend path $net
    }
    return $path
}

# Macro clusters: the clock pins of a facing pair share one pin channel, two pins to a tap
set clusters {}
foreach iterm $macro_pins {
    lassign [iterm_center $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] cluster_x cluster_y members
        if {abs($x - $cluster_x) < $macro_cluster_span && abs($y - $cluster_y) < $macro_cluster_span \
                && [llength $members] < $macro_cluster_pins} {
            lset clusters $index [list $cluster_x $cluster_y [concat $members [list $iterm]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend clusters [list $x $y [list $iterm]]
    }
}

proc cluster_latency {members corner} {
    set sum 0.0
    foreach iterm $members {
        set sum [expr {$sum + [clock_latency [iterm_name $iterm] $corner]}]
    }
    expr {$sum / [llength $members]}
}

# One tap buffer a cluster, at its pin channel, fed from a net on the tree path above the nearest leaf.
# Every level of the path is tried, and each cluster keeps the level whose lead over the switched flops
# at the fast corner comes nearest the aim.
set tap_master [$db findMaster $macro_clock_buffer]
set switched [$block findGroup PD_SW]
set taps {}
set index 0
foreach cluster $clusters {
    lassign $cluster x y members
    set nearest ""
    foreach leaf $leaves {
        lassign $leaf net driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    set buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    $switched addInst $buffer
    set tap_net [odb::dbNet_create $block macro_clock_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    foreach iterm $members {
        $iterm connect $tap_net
    }
    lappend taps [list $buffer $members [tree_path [lindex $nearest 1]] {}]
    incr index
}

proc connect_tap {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}

set deepest [tcl::mathfunc::min $macro_tap_levels [tcl::mathfunc::max {*}[lmap tap $taps { llength [lindex $tap 2] }]]]
for {set level 0} {$level < $deepest} {incr level} {
    foreach tap $taps {
        lassign $tap buffer members path
        connect_tap $buffer [lindex $path [expr {min($level, [llength $path] - 1)}]]
    }
    estimate_parasitics -placement
    set flops [mean_latency $switched_sinks $fast_corner]
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] buffer members path leads
        lappend leads [expr {$flops - [cluster_latency $members $fast_corner]}]
        lset taps $index 3 $leads
    }
}
foreach tap $taps {
    lassign $tap buffer members path leads
    set best 0
    for {set level 1} {$level < [llength $leads]} {incr level} {
        if {abs([lindex $leads $level] - $macro_clock_lead) < abs([lindex $leads $best] - $macro_clock_lead)} {
            set best $level
        }
    }
    connect_tap $buffer [lindex $path $best]
    puts [format "macro clock tap %s: level %d of %d, lead %.1f ps at %s" [$buffer getName] $best \
        [llength $path] [lindex $leads $best] $fast_corner]
}
detailed_placement
estimate_parasitics -placement

# Always-on branch balanced to the switched one
balance_always_on $gate $switched_sinks $always_on_sinks placement

set flop_latency [dict create]
foreach corner [list $slow_corner $fast_corner] {
    dict set flop_latency $corner [mean_latency $switched_sinks $corner]
}

# Constraints behind the tree
# Port budgets now count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $root/constraints/granadilla_rab.sdc
set_propagated_clock [all_clocks]
# Shift paths are timed in this functional session with the shift enable left free, so that hold repair
# covers the chains too. Sign-off times them in the shift mode.
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement

# Macro clock report
set channel [open $stage_dir/macro_clock.rpt w]
puts $channel [format "switched flops: mean latency %.1f ps (%s), %.1f ps (%s)" \
    [dict get $flop_latency $slow_corner] $slow_corner [dict get $flop_latency $fast_corner] $fast_corner]
puts $channel [format "always-on flops: mean latency %.1f ps (%s), %.1f ps (%s)" \
    [mean_latency $always_on_sinks $slow_corner] $slow_corner [mean_latency $always_on_sinks $fast_corner] $fast_corner]
foreach iterm $macro_pins {
    set name [iterm_name $iterm]
    set lead_slow [expr {[dict get $flop_latency $slow_corner] - [clock_latency $name $slow_corner]}]
    set lead_fast [expr {[dict get $flop_latency $fast_corner] - [clock_latency $name $fast_corner]}]
    puts $channel [format "%-60s lead %5.1f ps (%s) %5.1f ps (%s)" $name $lead_slow $slow_corner $lead_fast $fast_corner]
}
close $channel
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_latency -digits 1 >> $stage_dir/skew.rpt

# Timing repair at both corners
repair_timing -setup -setup_margin 0
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
check_placement -verbose
connect_supplies $switched_boxes

# Reports
estimate_parasitics -placement
stage_summary $stage_dir $l_core_area
report_clock_skew -digits 1 >> $stage_dir/skew.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
