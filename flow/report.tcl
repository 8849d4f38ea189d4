# Stage summary: slack, area, utilization over the L and the threshold voltage mix

source [file join [file dirname [info script]] clock_gates.tcl]

proc stage_summary {stage_dir l_core_area} {
    global slow_corner fast_corner
    set path $stage_dir/summary.rpt
    report_worst_slack -max -digits 1 > $path
    report_tns -max -digits 1 >> $path
    report_worst_slack -min -digits 1 >> $path
    report_tns -min -digits 1 >> $path
    report_checks -path_delay max -scenes $slow_corner -format end -group_path_count 10 -digits 1 >> $path
    report_checks -path_delay min -scenes $fast_corner -format end -group_path_count 10 -digits 1 >> $path
    report_design_area >> $path
    report_cell_usage >> $path

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set counts [dict create L 0 R 0 SL 0]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type ne "CORE_SPACER"} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        if {$type ne "CORE"} continue
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set channel [open $path a]
    puts $channel [format "cells %d (taps, fill and macros left out)" $cells]
    puts $channel [format "utilization over the L %.1f%%" [expr {100.0 * $area / $l_core_area}]]
    dict for {vt count} $counts {
        puts $channel [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    close $channel
}

# Clock summary: latency at the flops by branch, clock-pin slew, and the enable gates' setup, clock pins
# and distance from their flops, at the slow corner
proc clock_summary {stage_dir} {
    global slow_corner
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set scene [sta::find_scene $slow_corner]
    set path $stage_dir/clock.rpt
    set channel [open $path w]

    # Enable gates and the flops behind each
    set gates {}
    set gated_sinks {}
    set distances {}
    set sizes [dict create]
    foreach inst [$block getInsts] {
        if {![is_enable_gate $inst]} continue
        lappend gates $inst
        dict incr sizes [[$inst getMaster] getName]
        set sinks {}
        set stack [list [[$inst findITerm GCLK] getNet]]
        while {[llength $stack]} {
            set net [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_clock_repeater $load]} {
                    lappend stack [repeater_output $load]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $iterm
                }
            }
        }
        lappend gated_sinks {*}$sinks
        if {[llength $sinks]} {
            set x 0.0
            set y 0.0
            foreach iterm $sinks {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
            }
            lassign [$inst getLocation] gate_x gate_y
            set x [expr {$x / [llength $sinks]}]
            set y [expr {$y / [llength $sinks]}]
            lappend distances [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]
        }
    }
    puts $channel [format "enable gates %d, flops behind them %d" [llength $gates] [llength $gated_sinks]]
    dict for {master count} $sizes {
        puts $channel [format "  %-28s %5d" $master $count]
    }
    if {[llength $distances]} {
        puts $channel [format "gate to the centre of its flops: mean %.1f um, most %.1f um" \
            [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
    }

    # Enable setup at the gates
    set worst ""
    set failing 0
    set total 0.0
    foreach gate $gates {
        set pin [get_pins [$gate getName]/ENA]
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} continue
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    if {$worst ne ""} {
        puts $channel [format "enable setup at the gates: worst %.1f ps at %s, %d failing, total %.1f ps" \
            {*}$worst $failing $total]
    }

    # Clock-pin slew over every pin of the clock nets, and at the gates' clock pins
    set worst_pin {0.0 ""}
    set worst_gate {0.0 ""}
    foreach pin [get_pins -of_objects [sta::find_all_clk_nets]] {
        set vertex [lindex [$pin vertices] end]
        set slew 0.0
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list $scene] max 0 3]
            set slew [expr {max($slew, [lindex [split $text :] end])}]
        }
        set name [get_full_name $pin]
        if {$slew > [lindex $worst_pin 0]} {
            set worst_pin [list $slew $name]
        }
        if {[string match */CLK $name] && [is_enable_gate [$block findInst [string range $name 0 end-4]]]} {
            if {$slew > [lindex $worst_gate 0]} {
                set worst_gate [list $slew $name]
            }
        }
    }
    puts $channel [format "clock slew, every clock-net pin: worst %.1f ps at %s" {*}$worst_pin]
    puts $channel [format "clock slew, gate clock pins: worst %.1f ps at %s" {*}$worst_gate]

    # Latency at every tenth flop of each branch, late at the slow corner
    set gated [dict create]
    foreach iterm $gated_sinks {
        dict set gated [$iterm getInst] 1
    }
    set branches [dict create gated {} ungated {} always_on {}]
    set index 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFF|SDF)} $master_name]} continue
        if {[incr index] % 10} continue
        set name [$inst getName]/CLK
        with_output_to_variable text [list report_arrival -scene $slow_corner -digits 3 [get_pins $name]]
        if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} continue
        if {[dict exists $gated $inst]} {
            dict lappend branches gated $late
        } elseif {[$inst getGroup] ne "NULL"} {
            dict lappend branches ungated $late
        } else {
            dict lappend branches always_on $late
        }
    }
    set all {}
    dict for {branch values} $branches {
        if {![llength $values]} continue
        lappend all {*}$values
        puts $channel [format "latency, %-9s flops: min %.1f, mean %.1f, max %.1f ps (%d sampled)" $branch \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    if {[llength $all]} {
        puts $channel [format "latency, every clk_core flop: min %.1f, max %.1f ps, spread %.1f ps" \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    close $channel
}
