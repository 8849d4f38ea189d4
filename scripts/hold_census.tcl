# Hold repair buffers of a stage database, counted by the family of the hold path each one serves

source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/settings/layout.tcl
source $root/flow/clock_gates.tcl
source $root/flow/clock_tree.tcl
set block [ord::get_db_block]
set report_path [expr {[info exists ::env(HOLD_CENSUS)] ? $::env(HOLD_CENSUS) : "$stage_dir/hold_census.rpt"}]

proc census_fail {message} {
    puts "HOLD CENSUS FAIL: $message"
    exit 1
}

# Parasitics: extracted on a routed database, else from its global routes, else from the placement
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
if {$wired} {
    set parasitics "extracted wires"
    extract_parasitics -ext_model_file $extraction_rules -for_timing
} elseif {$guided} {
    set parasitics "global routes"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement"
    estimate_parasitics -placement
}

# Clocks propagate once the tree is built, whose buffers are named clkbuf
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [lindex [split [$inst getName] /] end]]} {
        set ::clock_tree_built 1
        break
    }
}

# Shift paths are timed as the repair saw them
read_constraints_on_wires
set corners [list $fast_corner $slow_corner]

# Hold buffers, by the names repair gives them
set buffers {}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        lappend buffers $inst
        dict incr masters [[$inst getMaster] getName]
    }
}
if {[llength $buffers] == 0} {
    census_fail "no hold buffers in $::env(STAGE_INPUT_DB)"
}
set timer_count 0
foreach cell [get_cells -hierarchical *] {
    if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
        incr timer_count
    }
}

# Path queries

proc worst_hold_path {pin} {
    global corners
    set worst {}
    foreach corner $corners {
        foreach end [find_timing_paths -path_delay min -through $pin -scenes $corner] {
            if {![llength $worst] || [get_property $end slack] < [get_property [lindex $worst 0] slack]} {
                set worst [list $end $corner]
            }
        }
    }
    return $worst
}

proc worst_setup_path {pin corner} {
    lindex [find_timing_paths -path_delay max -to $pin -scenes $corner] 0
}

# {count delay} of the hold buffers on a path: their cell delays and the wires between two of them
proc hold_buffers_on {end} {
    set count 0
    set delay 0.0
    set previous ""
    set previous_hold 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set is_hold [regexp {(^|/)hold[0-9]+/[^/]+$} [get_full_name $pin]]
        set is_output [expr {[get_property $pin direction] eq "output"}]
        if {$is_hold && $previous ne "" && ($is_output || $previous_hold)} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        if {$is_hold && $is_output} {
            incr count
        }
        set previous $arrival
        set previous_hold $is_hold
    }
    list $count $delay
}

# Early clock arrival at the launching register's clock pin, or the input arrival at a port
proc launch_arrival {end corner} {
    global launch_cache
    set path [$end path]
    set start [[$path start_path] pin]
    set pins [$path pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    if {$clock_pin eq "" || [get_property $start is_port]} {
        return [expr {[[$path start_path] arrival] * 1e12}]
    }
    set key "$clock_pin $corner"
    if {![info exists launch_cache($key)]} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
        set launch_cache($key) ""
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early] || [regexp {\(\S+ v\) f ([-0-9.]+):} $text -> early]} {
            set launch_cache($key) $early
        }
    }
    return $launch_cache($key)
}

# Nearest clock gate above a register's clock pin, or the clock port for a register ahead of every gate
proc clock_gate_of {cell} {
    global gate_cache
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists gate_cache($inst)]} {
        return $gate_cache($inst)
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        error "[get_full_name $cell] has no CLK pin"
    }
    set net [$clock_iterm getNet]
    set gate ""
    while {$gate eq ""} {
        if {[llength [$net getBTerms]]} {
            set gate [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set gate "undriven [$net getName]"
        } elseif {[is_clock_gate $driver]} {
            set gate [string map {\\ ""} [$driver getName]]
        } elseif {[is_clock_repeater $driver]} {
            set net [repeater_input $driver]
        } else {
            set gate [string map {\\ ""} [$driver getName]]
        }
    }
    set gate_cache($inst) $gate
}

proc is_macro {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc macro_label {name} {
    if {[regexp {g_bank\[([0-9]+)\]} $name -> index]} {
        return "bank $index"
    }
    if {[regexp {u_valid_store\.g_macro\[([0-9]+)\]} $name -> index]} {
        return "valid $index"
    }
    return $name
}

proc pin_kind {pin_name} {
    switch -regexp -- $pin_name {
        {^(wd_in|wdata_in)} { return data }
        {^(w_mask_in|wmask_in)} { return mask }
        {^(addr_in|waddr_in|raddr_in)} { return address }
        {^(we_in|ce_in|wen_in|ren_in)} { return enable }
    }
    return other
}

# Name with bit and array indices replaced, for grouping
proc name_group {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub -all {[0-9]+$} $name {*} name
    return $name
}

proc lookup {dictionary keys default} {
    expr {[dict exists $dictionary {*}$keys] ? [dict get $dictionary {*}$keys] : $default}
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
        return ""
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# Family of a hold path, as {family detail}, or {} for a path that fits none
proc path_family {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_cell [expr {[get_property $start is_port] ? "" : [get_cells -of_objects $start]}]
    set finish_cell [expr {[get_property $finish is_port] ? "" : [get_cells -of_objects $finish]}]
    set finish_pin [expr {$finish_cell eq "" ? "" : [get_property $finish lib_pin_name]}]

    if {$finish_cell ne "" && [is_macro $finish_cell]} {
        return [list macro_input [list [macro_label [get_full_name $finish_cell]] [pin_kind $finish_pin]]]
    }
    if {$start_cell eq ""} {
        return [list port_input [name_group [get_full_name $start]]]
    }
    if {$finish_cell eq ""} {
        return [list port_output [name_group [get_full_name $finish]]]
    }
    if {[is_macro $start_cell]} {
        return [list macro_output [macro_label [get_full_name $start_cell]]]
    }
    if {[get_property $finish_cell is_clock_gate]} {
        return [list gate_enable [get_full_name $finish_cell]]
    }
    if {[regexp {^(RESET|SET|CLR|PRE)} $finish_pin]} {
        return [list reset $finish_pin]
    }
    if {![get_property $start_cell is_sequential] || ![get_property $finish_cell is_sequential]} {
        return {}
    }
    # A flop with a scan multiplexer ahead of D takes its scan input on the multiplexer's A2
    set shift [expr {$finish_pin eq "SI"}]
    if {!$shift && $finish_pin eq "D"} {
        set mux_input "[get_full_name $finish_cell]__scan_mux/A2"
        foreach pin [[$end path] pins] {
            if {[get_full_name $pin] eq $mux_input} {
                set shift 1
            }
        }
    }
    set launch_gate [clock_gate_of $start_cell]
    set capture_gate [clock_gate_of $finish_cell]
    set kind [expr {$shift ? "shift" : "register"}]
    set side [expr {$launch_gate eq $capture_gate ? "same" : "other"}]
    return [list ${kind}_$side [list $launch_gate $capture_gate]]
}

set family_order {macro_input shift_same shift_other port_input port_output macro_output register_same
                  register_other gate_enable reset}
set family_label [dict create \
    macro_input "into a macro input" \
    shift_same "shift, same clock gate" \
    shift_other "shift, different clock gates" \
    port_input "from an input port" \
    port_output "to an output port" \
    macro_output "macro output to a register" \
    register_same "register to register, same gate" \
    register_other "register to register, other gate" \
    gate_enable "into a clock gate's enable" \
    reset "into an asynchronous reset"]

# Worst hold path through each buffer
# Each buffer counts once, in the family of the worst hold path through its output at either corner.
set census [dict create]
set unclassified {}
foreach inst $buffers {
    set name [$inst getName]
    set output [get_pins -quiet $name/Y]
    if {![llength $output]} {
        lappend unclassified "$name: no output pin Y"
        continue
    }
    set worst [worst_hold_path $output]
    if {![llength $worst]} {
        lappend unclassified "$name: no timed hold path through it"
        continue
    }
    lassign $worst end corner
    set family [path_family $end]
    if {![llength $family]} {
        lappend unclassified "$name: [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
        continue
    }
    lassign [hold_buffers_on $end] count delay
    if {$count == 0} {
        lappend unclassified "$name: its own path shows no hold buffer"
        continue
    }
    set slack [get_property $end slack]
    set capture [expr {[$end target_clk_arrival] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set pessimism [expr {[$end check_crpr] * 1e12}]
    set launch [launch_arrival $end $corner]
    dict set census [string map {\\ ""} $name] [dict create \
        family [lindex $family 0] detail [lindex $family 1] corner $corner \
        start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]] \
        slack $slack count $count delay $delay bare [expr {$slack - $delay}] \
        launch $launch capture $capture margin $margin pessimism $pessimism \
        skew [expr {$launch eq "" ? "" : $capture + $pessimism - $launch}] \
        uncertainty [expr {[get_property $end required] - $capture - $margin - $pessimism}] \
        arrival [get_property $end arrival] master [[$inst getMaster] getName]]
}

# Hold buffers that a hold gain would free
# A buffer's path needs enough of its hold buffers, at their mean delay on that path, to meet the flow's hold
# margin. Each buffer on the path counts as the share of the path's buffers that are no longer needed.
proc freed {entry gain} {
    global hold_margin
    set count [dict get $entry count]
    set step [expr {[dict get $entry delay] / $count}]
    set needed [expr {max(0, int(ceil(($hold_margin - [dict get $entry bare] - $gain) / $step)))}]
    expr {double($count - min($needed, $count)) / $count}
}
set gains {0 5 10 20 30 40}

# Families
set rows {}
set total 0
foreach family $family_order {
    set entries [dict filter $census script {name entry} { expr {[dict get $entry family] eq $family} }]
    set count [dict size $entries]
    incr total $count
    set slacks {}
    set bares {}
    set skews {}
    set ends [dict create]
    set freed_by_gain [dict create]
    dict for {name entry} $entries {
        lappend slacks [dict get $entry slack]
        lappend bares [dict get $entry bare]
        if {[dict get $entry skew] ne ""} {
            lappend skews [dict get $entry skew]
        }
        dict set ends [dict get $entry end] 1
        foreach gain $gains {
            dict set freed_by_gain $gain [expr {[lookup $freed_by_gain $gain 0.0] + [freed $entry $gain]}]
        }
    }
    lappend rows [list $family $count [dict size $ends] $slacks $bares $skews $freed_by_gain]
}

# Verdict
# Every buffer must fall in one family, and the families must add up to the hold cells of both the database
# and the timer.
if {[llength $unclassified]} {
    set channel [open $report_path w]
    puts $channel "Hold buffers of $::env(STAGE_INPUT_DB): [llength $unclassified] of [llength $buffers] fit no family"
    foreach line $unclassified {
        puts $channel "unclassified $line"
    }
    close $channel
    census_fail "[llength $unclassified] of [llength $buffers] hold buffers fit no family, the first: [lindex $unclassified 0] (list in $report_path)"
}
if {$total != [llength $buffers] || $timer_count != [llength $buffers] || [dict size $census] != [llength $buffers]} {
    census_fail "hold buffers: [llength $buffers] in the database, $timer_count in the timer, [dict size $census] classified, $total in the families"
}

# Report
set channel [open $report_path w]
puts $channel "Hold buffers of $::env(STAGE_INPUT_DB)"
puts $channel ""
puts $channel [format "hold buffers %d in the database, %d in the timer, %d classified" \
    [llength $buffers] $timer_count [dict size $census]]
dict for {master count} $masters {
    puts $channel [format "  %-26s %5d" $master $count]
}
set corner_counts [dict create]
dict for {name entry} $census {
    dict incr corner_counts [dict get $entry corner]
}
puts $channel "clocks [expr {$::clock_tree_built ? "propagated" : "ideal, before the tree"}], parasitics from $parasitics"
puts $channel "worst path at: [join [lmap {corner count} $corner_counts { string cat $corner " " $count }] {, }]"
puts $channel ""
puts $channel "Each buffer is counted once, in the family of the worst hold path through its output at either corner, on"
puts $channel "the $parasitics with the shift paths timed. Bare slack is that slack less the delay of the hold buffers on"
puts $channel "the path, and leaves out the lighter load on the driver. Skew is the capture clock's late arrival, less the"
puts $channel "reconvergence credit, less the launch clock's early arrival (the input arrival at a port)."
puts $channel ""

proc fmt {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}
puts $channel [format "%-34s %7s %6s %5s %8s %8s %8s %8s %8s" family buffers share ends \
    worst median "bare wst" "bare med" "skew med"]
foreach row $rows {
    lassign $row family count ends slacks bares skews
    puts $channel [format "%-34s %7d %5.1f%% %5d %8s %8s %8s %8s %8s" [dict get $family_label $family] $count \
        [expr {100.0 * $count / [llength $buffers]}] $ends \
        [fmt [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]] [fmt [median $slacks]] \
        [fmt [expr {[llength $bares] ? [tcl::mathfunc::min {*}$bares] : ""}]] [fmt [median $bares]] [fmt [median $skews]]]
}
puts $channel [format "%-34s %7d" total $total]
puts $channel ""

puts $channel "Buffers no longer needed if every path of the family gained this much hold slack (ps), at the flow's"
puts $channel "$hold_margin ps hold margin. A gain of 0 gives the buffers that this timing does not need."
puts $channel [format "%-34s %s" family [join [lmap gain $gains { format %7s +$gain }] ""]]
foreach row $rows {
    lassign $row family count ends slacks bares skews freed_by_gain
    puts $channel [format "%-34s %s" [dict get $family_label $family] \
        [join [lmap gain $gains { format %7.0f [lookup $freed_by_gain $gain 0.0] }] ""]]
}
puts $channel ""

# Largest groups of ends in each family
puts $channel "Largest groups of ends by family (buffers, ends)"
foreach family $family_order {
    set groups [dict create]
    dict for {name entry} $census {
        if {[dict get $entry family] ne $family} continue
        set group [name_group [dict get $entry end]]
        dict set groups $group buffers [expr {[lookup $groups [list $group buffers] 0] + 1}]
        dict set groups $group ends [dict get $entry end] 1
    }
    if {![dict size $groups]} continue
    puts $channel "  [dict get $family_label $family]"
    set ranked [lsort -integer -decreasing -index 1 [lmap {group data} $groups { list $group [dict get $data buffers] [dict size [dict get $data ends]] }]]
    foreach item [lrange $ranked 0 5] {
        puts $channel [format "    %6d %5d  %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
    }
}
puts $channel ""

# Macro inputs by macro and pin kind
set kinds {data mask address enable other}
set macros [dict create]
dict for {name entry} $census {
    if {[dict get $entry family] ne "macro_input"} continue
    lassign [dict get $entry detail] macro kind
    dict set macros $macro $kind [expr {[lookup $macros [list $macro $kind] 0] + 1}]
    foreach key {skew launch capture} {
        dict set macros $macro ${key}s [concat [lookup $macros [list $macro ${key}s] {}] [dict get $entry $key]]
    }
}
if {$::clock_tree_built} {
    lassign [clock_domains] domain_gate tree_nets switched_sinks always_on_sinks
    set flop_latency [mean_latency $switched_sinks $fast_corner]
}
set macro_clock_pins [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![is_macro $cell]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            dict lappend macro_clock_pins [macro_label [get_full_name $cell]] [get_full_name $pin]
        }
    }
}
puts $channel "Macro inputs by macro and pin kind. Lead is the flow's: the mean latency of the switched flops at $fast_corner"
puts $channel "[expr {$::clock_tree_built ? [format "(%.1f ps) " $flop_latency] : ""}]less the macro's clock latency. Launch, capture and skew are medians of the buffered paths."
puts $channel [format "%-10s %s %7s %7s %8s %8s %6s" macro [join [lmap kind $kinds { format %8s $kind }] ""] total lead \
    launch capture skew]
foreach macro [lsort -dictionary [dict keys $macro_clock_pins]] {
    set lead ""
    if {$::clock_tree_built} {
        set lead [tcl::mathfunc::min {*}[lmap pin [dict get $macro_clock_pins $macro] { expr {$flop_latency - [clock_latency $pin $fast_corner]} }]]
    }
    set counts [lmap kind $kinds { lookup $macros [list $macro $kind] 0 }]
    puts $channel [format "%-10s %s %7d %7s %8s %8s %6s" $macro [join [lmap count $counts { format %8d $count }] ""] \
        [tcl::mathop::+ {*}$counts] [fmt $lead] \
        {*}[lmap key {launchs captures skews} { fmt [median [lookup $macros [list $macro $key] {}]] }]]
}
puts $channel ""

# Every macro input pin: setup at the slow corner and hold at both
set macro_pins [dict create]
set output_pins [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![is_macro $cell]} continue
    set kind [lindex [macro_label [get_full_name $cell]] 0]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} continue
        if {[get_property $pin direction] eq "output"} {
            dict lappend output_pins $kind $pin
            continue
        }
        set setup [worst_setup_path $pin $slow_corner]
        set hold [worst_hold_path $pin]
        if {$setup eq "" || ![llength $hold]} continue
        lassign [hold_buffers_on $setup] setup_count setup_delay
        lassign [hold_buffers_on [lindex $hold 0]] hold_count hold_delay
        dict lappend macro_pins $kind [dict create name [get_full_name $pin] pin_kind [pin_kind [get_property $pin lib_pin_name]] \
            setup [get_property $setup slack] setup_delay $setup_delay \
            hold [get_property [lindex $hold 0] slack] count $hold_count delay $hold_delay \
            bare [expr {[get_property [lindex $hold 0] slack] - $hold_delay}]]
    }
}

# Setup at the slow corner into the macro inputs and from the outputs
set output_setup [dict create]
puts $channel "Worst setup slack at $slow_corner into the macro inputs by pin kind, and from the macro outputs"
foreach kind [lsort [dict keys $macro_pins]] {
    set worst [dict create]
    foreach pin [dict get $macro_pins $kind] {
        set pin_kind [dict get $pin pin_kind]
        if {![dict exists $worst $pin_kind] || [dict get $pin setup] < [lindex [dict get $worst $pin_kind] 0]} {
            dict set worst $pin_kind [list [dict get $pin setup] [dict get $pin name] [dict get $pin setup_delay]]
        }
    }
    foreach pin_kind [lsort [dict keys $worst]] {
        lassign [dict get $worst $pin_kind] slack name delay
        puts $channel [format "  %-6s %-8s %8.1f  %s (hold buffers on it %.1f ps)" $kind $pin_kind $slack $name $delay]
    }
    set paths [find_timing_paths -path_delay max -from [dict get $output_pins $kind] -scenes $slow_corner]
    dict set output_setup $kind ""
    if {[llength $paths]} {
        set end [lindex $paths 0]
        dict set output_setup $kind [get_property $end slack]
        puts $channel [format "  %-6s %-8s %8.1f  %s to %s" $kind outputs [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
puts $channel ""

# Macro clock branch delay buffers, at both corners, and the lead raised
# Before the tree the clocks are ideal, so the branch and its lead do not exist yet.
if {$::clock_tree_built} {
    set delay_cells [lsort [lmap inst [$block getInsts] { expr {[string match *macro_clock_delay* [$inst getName]] ? [$inst getName] : [continue]} }]]
    set delay_sum [dict create]
    foreach corner $corners {
        dict set delay_sum $corner 0.0
        foreach cell $delay_cells {
            dict set delay_sum $corner [expr {[dict get $delay_sum $corner] + [clock_latency $cell/Y $corner] - [clock_latency $cell/A $corner]}]
        }
    }
    if {[llength $delay_cells]} {
        set delay_fast [expr {[dict get $delay_sum $fast_corner] / [llength $delay_cells]}]
        set delay_slow [expr {[dict get $delay_sum $slow_corner] / [llength $delay_cells]}]
        puts $channel [format "Macro clock branch: %d delay buffers at its root, each %.1f ps at %s and %.1f ps at %s." \
            [llength $delay_cells] $delay_fast $fast_corner $delay_slow $slow_corner]
        set slow_per_fast [expr {$delay_slow / $delay_fast}]
    } else {
        puts $channel "Macro clock branch: no delay buffers at its root."
        set slow_per_fast ""
    }
    puts $channel ""

    # Macro clock lead
    # A larger lead at the fast corner is hold gained on every macro input and lost on every macro output. Setup
    # loses the same lead at the slow corner, scaled as the branch's delay buffers scale, on the inputs, and the
    # hold buffers that go give their slow delay back on the paths they sat on.
    set hold_step [median [lmap {name entry} $census { expr {[dict get $entry delay] / [dict get $entry count]} }]]
    puts $channel [format "Macro clock lead raised at %s, each macro kind alone. Buffers freed on the inputs, and buffers needed on" $fast_corner]
    puts $channel [format "paths from the outputs (at %.1f ps each, the median hold buffer). Setup at %s into the inputs and from" $hold_step $slow_corner]
    puts $channel [format "the outputs, with the lead scaled by %s per ps at %s." [fmt $slow_per_fast] $fast_corner]
    puts $channel "Setup in is the worst with every hold buffer kept, and with the freed ones' delay given back."
    puts $channel [format "%-7s %6s %7s %7s %9s %9s %10s %10s" kind "lead +" freed needed "setup in" "in freed" "setup out" "hold out"]
    set leads {0 10 20 30 40}
    foreach kind [lsort [dict keys $macro_pins]] {
        set out_paths [find_timing_paths -path_delay min -from [dict get $output_pins $kind] -scenes $fast_corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$hold_margin + [lindex $leads end]}]]
        set out_setup [dict get $output_setup $kind]
        set out_hold [find_timing_paths -path_delay min -from [dict get $output_pins $kind] -scenes $fast_corner]
        set out_hold [expr {[llength $out_hold] ? [get_property [lindex $out_hold 0] slack] : ""}]
        foreach lead $leads {
            set slow_lead [expr {$slow_per_fast eq "" ? $lead : $lead * $slow_per_fast}]
            set freed_count 0.0
            dict for {name entry} $census {
                if {[dict get $entry family] eq "macro_input" && [lindex [dict get $entry detail] 0 0] eq $kind} {
                    set freed_count [expr {$freed_count + [freed $entry $lead]}]
                }
            }
            set setup_in ""
            set setup_freed ""
            foreach pin [dict get $macro_pins $kind] {
                set share [expr {[dict get $pin count] ? [freed $pin $lead] : 0.0}]
                set kept [expr {[dict get $pin setup] - $slow_lead}]
                set slack [expr {$kept + $share * [dict get $pin setup_delay]}]
                if {$setup_in eq "" || $kept < $setup_in} {
                    set setup_in $kept
                }
                if {$setup_freed eq "" || $slack < $setup_freed} {
                    set setup_freed $slack
                }
            }
            set needed 0
            foreach end $out_paths {
                set short [expr {$hold_margin + $lead - [get_property $end slack]}]
                if {$short > 0} {
                    incr needed [expr {int(ceil($short / $hold_step))}]
                }
            }
            puts $channel [format "%-7s %6d %7.0f %7d %9s %9s %10s %10s" $kind $lead $freed_count $needed [fmt $setup_in] [fmt $setup_freed] \
                [fmt [expr {$out_setup eq "" ? "" : $out_setup + $slow_lead}]] [fmt [expr {$out_hold eq "" ? "" : $out_hold - $lead}]]]
        }
    }
    puts $channel ""
} else {
    puts $channel "Macro clock lead: clocks are ideal before the tree."
    puts $channel ""
}

# Examples: the worst and the median bare slack of each family
puts $channel "Examples (ps; launch and capture are clock arrivals, data is the arrival less the launch)"
foreach family $family_order {
    set entries [lsort -real -index 1 [lmap {name entry} $census { expr {[dict get $entry family] eq $family ? [list $name [dict get $entry bare]] : [continue]} }]]
    if {![llength $entries]} continue
    puts $channel "  [dict get $family_label $family]"
    foreach pick [lsort -unique [list 0 [expr {[llength $entries] / 2}]]] {
        set name [lindex $entries $pick 0]
        set entry [dict get $census $name]
        puts $channel "    $name ([dict get $entry master]) at [dict get $entry corner]: [dict get $entry start] -> [dict get $entry end]"
        set launch [dict get $entry launch]
        puts $channel [format "      launch %s capture %.1f credit %.1f skew %s hold %.1f uncertainty %.1f data %s, %d hold buffers %.1f ps, slack %.1f bare %.1f" \
            [fmt $launch] [dict get $entry capture] [dict get $entry pessimism] [fmt [dict get $entry skew]] \
            [dict get $entry margin] [dict get $entry uncertainty] \
            [fmt [expr {$launch eq "" ? "" : [dict get $entry arrival] - $launch}]] [dict get $entry count] \
            [dict get $entry delay] [dict get $entry slack] [dict get $entry bare]]
    }
}
puts $channel ""

# Every buffer
puts $channel "Buffers: name family corner slack bare hold_buffers hold_delay launch capture start end"
dict for {name entry} $census {
    puts $channel [format "%s %s %s %.1f %.1f %d %.1f %s %.1f %s %s" $name [dict get $entry family] [dict get $entry corner] \
        [dict get $entry slack] [dict get $entry bare] [dict get $entry count] [dict get $entry delay] \
        [fmt [dict get $entry launch]] [dict get $entry capture] [dict get $entry start] [dict get $entry end]]
}
close $channel
puts "HOLD CENSUS: [llength $buffers] hold buffers in [llength [lsearch -all -not -exact [lmap row $rows { lindex $row 1 }] 0]] families, report $report_path"
