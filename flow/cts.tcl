# Clock tree, macro clock branch and timing repair at both corners

source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/scan_chains.tcl
source $root/flow/clock_tree.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set always_on_boxes [list $ao_strip_box $ao_band_box]

set_wire_rc -clock -layer $clock_wire_layer

# Enable gates beside their registers
# The tree builder starts each gated subtree at its gate, and a gate that placement left up to 80 um from
# its registers drove the subtree's first net over that length, at 64 to 70 ps of slew on the global
# routes (R30). Each gate moves to the centre of the registers it clocks, and only the enable wire, with
# 66 ps of setup to spare at the gates, grows.
set moved 0
foreach inst [$block getInsts] {
    if {![is_enable_gate $inst]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
puts "enable gates moved to their registers: $moved"
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
estimate_parasitics -placement

# Macro clock pins off the tree
# The tree builder would balance the macros with the flops. They get a branch of their own below.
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
    -max_slew $clock_slew_aim -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance
report_cts -out_file $stage_dir/cts.rpt

# Domains of the tree's buffers
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
estimate_parasitics -placement

# Enable gates sized to their output nets
size_enable_gates $clock_gate_slew_aim
detailed_placement
estimate_parasitics -placement

# Clock tree of both domains
lassign [clock_domains] gate tree_nets switched_sinks always_on_sinks

# Macro clock branch
# The banks need 50 ps of hold at every input, so their clock pins take the clock ahead of the flops that
# launch into them. The branch starts beside the switched tree's root, on the clock gate's output, and the
# tree builder builds it on the macro pins alone. Without a limit on wire length its few levels led the
# switched flops by 20 to 30 ps at the fast corner (R17), but with the valid group at the east edge its
# longest nets reached 70 to 102 ps of slew on the global routes (R30), so the branch keeps the tree's
# buffer distance too. Delay buffers at its root take back a larger lead.
set gate_net [[$gate findITerm GCLK] getNet]
set switched_root [lindex [lmap iterm [$gate_net getITerms] { expr {[$iterm isInputSignal] && [is_clock_repeater [$iterm getInst]] ? [$iterm getInst] : [continue]} }] 0]
set branch_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] macro_clock_root]
$branch_root setLocation {*}[$switched_root getLocation]
$branch_root setPlacementStatus PLACED
[$block findGroup PD_SW] addInst $branch_root
[$branch_root findITerm A] connect $gate_net
set branch_net [odb::dbNet_create $block macro_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
foreach iterm $macro_pins {
    $iterm connect $branch_net
}
detailed_placement
clock_tree_synthesis -clk_nets [$branch_net getName] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_slew_aim -distance_between_buffers $clock_buffer_distance
report_cts -out_file $stage_dir/cts_macro.rpt
assign_new_cells
move_always_on_out $switched_boxes $always_on_boxes
detailed_placement
estimate_parasitics -placement

proc pins_latency {iterms corner} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_latency [iterm_name $iterm] $corner]}]
    }
    expr {$sum / [llength $iterms]}
}

for {set step 0} {$step < 8} {incr step} {
    set lead [expr {[mean_latency $switched_sinks $fast_corner] - [pins_latency $macro_pins $fast_corner]}]
    puts [format "macro clock branch: %.1f ps ahead of the switched flops at %s" $lead $fast_corner]
    if {$lead < $macro_clock_lead + $macro_clock_lead_tolerance} break
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [iterm_name [$branch_root findITerm A]]] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay
    assign_new_cells
    detailed_placement
    estimate_parasitics -placement
}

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

# Hold waits for the routed design
# The placement and global-route estimates put the banks' clock pins up to 35 ps later than extraction
# does, and hold repair on them inserted most of R29's 6,026 hold buffers where the extracted timing
# needed none. Hold is repaired once, in the repair on the routed design.
check_placement -verbose
connect_supplies $switched_boxes

# Reports
estimate_parasitics -placement
stage_summary $stage_dir $l_core_area
clock_summary $stage_dir
report_clock_skew -digits 1 >> $stage_dir/skew.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
