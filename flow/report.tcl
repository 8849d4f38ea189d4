# Stage summary: slack, area, utilization over the L and the threshold voltage mix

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
