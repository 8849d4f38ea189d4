# Workload power of a stage database at the slow corner, by group of cells and by supply
# With POWER_NETLIST set it writes the database's netlist for the workload run, and with POWER_ACTIVITY it
# reads that run's activity and reports the power.

source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/settings/layout.tcl
set block [ord::get_db_block]

# Netlist for the workload run
if {[info exists ::env(POWER_NETLIST)]} {
    write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $::env(POWER_NETLIST)
    puts "workload power: netlist $::env(POWER_NETLIST)"
    exit
}

# Parasitics and clocks as the path census takes them
set parasitics placement
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set parasitics "global routes"
        break
    }
}
set ::clock_tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [lindex [split [$inst getName] /] end]]} {
        set ::clock_tree_built 1
        break
    }
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
read_sdc $root/constraints/granadilla_rab.sdc
stage_hook constraints

# Activity of the workload window
read_saif -scope granadilla_rab_tb/dut $::env(POWER_ACTIVITY)
set report_path $stage_dir/power.rpt
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
    puts "WORKLOAD POWER FAIL: pins without activity from $::env(POWER_ACTIVITY)\n$annotation"
    exit 1
}

# Power the limits state for each macro beyond its Liberty view
set stated [dict create]
set channel [open $root/signoff/granadilla_rab.limits.toml]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set stated $master $milliwatts
    }
}
close $channel

# Clock cells: the gates and every cell that drives a clock net
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}

# Groups as the sign-off power split names them, first match wins
proc group_of {name cell} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell]} {
        return "macros (Liberty)"
    }
    if {[dict exists $::clock_cells $name] || [string match ICG* $cell]} {
        return "clock tree"
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        return registers
    }
    set leaf [lindex [split $name /] end]
    if {[regexp {^(rebuffer|load_slew|max_cap|hold|split)\d} $leaf]} {
        return "repair buffers"
    }
    if {[regexp {^(input|output)\d} $leaf]} {
        return "port buffers"
    }
    return combinational
}

set switched [dict create]
foreach inst [[$block findGroup PD_SW] getInsts] {
    dict set switched [$inst getName] 1
}

# Power of every instance, summed by group and supply (mW)
set scene [sta::find_scene $slow_corner]
set table [dict create]
set cells 0
foreach inst [get_cells -hierarchical *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set supply [expr {[dict exists $switched $name] ? "VDD_SW" : "VDD"}]
    set key [list [group_of $name $cell] $supply]
    if {![dict exists $table $key]} {
        dict set table $key {0 0.0 0.0}
    }
    lassign [dict get $table $key] count power leaking
    dict set table $key [list [incr count] [expr {$power + 1e3 * $total}] [expr {$leaking + 1e3 * $leakage}]]
    if {[dict exists $stated $cell]} {
        set key [list "macros (stated)" $supply]
        if {![dict exists $table $key]} {
            dict set table $key {0 0.0 0.0}
        }
        lassign [dict get $table $key] count power leaking
        dict set table $key [list [incr count] [expr {$power + [dict get $stated $cell]}] $leaking]
    }
    incr cells
}

# Report
set period [get_property [get_clocks clk_core] period]
set channel [open $report_path w]
puts $channel [format "stage database %s\nactivity %s\nclk_core period %.1f ps, corner %s, parasitics from the %s, clocks %s, %d cells" \
    $::env(STAGE_INPUT_DB) $::env(POWER_ACTIVITY) $period $slow_corner $parasitics \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}] $cells]
puts $channel [format "\n%-20s %-7s %8s %10s %11s" group supply cells power_mW leakage_mW]
set sums [dict create VDD 0.0 VDD_SW 0.0]
foreach group {"macros (Liberty)" "macros (stated)" registers "clock tree" combinational "repair buffers" "port buffers"} {
    foreach supply {VDD VDD_SW} {
        if {![dict exists $table [list $group $supply]]} continue
        lassign [dict get $table [list $group $supply]] count power leaking
        puts $channel [format "%-20s %-7s %8d %10.2f %11.2f" $group $supply $count $power $leaking]
        dict set sums $supply [expr {[dict get $sums $supply] + $power}]
    }
}
puts $channel ""
dict for {supply power} $sums {
    puts $channel [format "%-28s %10.2f" "total on $supply" $power]
}
puts $channel [format "%-28s %10.2f" "total, VSS" [expr {[dict get $sums VDD] + [dict get $sums VDD_SW]}]]
puts $channel "\n$annotation"
close $channel
report_power -corner $slow_corner > $stage_dir/report_power.rpt
puts "workload power: $report_path"
