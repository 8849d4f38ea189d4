# Libraries, corners and constraints for every stage

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/kit.tcl
set stage_dir $::env(STAGE_DIR)
set top $::env(TOP)
set_thread_count $thread_count

# Corners
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_libs
read_liberty -corner $fast_corner $fast_libs

# Design
if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT_NETLIST)
    link_design $top
}

# Constraints of the functional mode
set ::MODE func
read_sdc $root/constraints/granadilla_rab.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The isolation clamps are kit cells of the always-on domain, so repair may neither resize nor rebuild them.
set_dont_touch [get_cells u_iso_*]

# Tool hooks
# A stage calls stage_hook at named points. The make include points STAGE_HOOKS at a folder of the
# layout tool's own settings, and a point without a file there does nothing.
proc stage_hook {point} {
    if {![info exists ::env(STAGE_HOOKS)]} return
    if {![file isdirectory $::env(STAGE_HOOKS)]} {
        error "hook folder $::env(STAGE_HOOKS) not found"
    }
    set path [file join $::env(STAGE_HOOKS) $point.tcl]
    if {[file exists $path]} {
        puts "hook $point: $path"
        uplevel #0 [list source $path]
    }
}
stage_hook constraints

# Port budgets count from the register whose clock arrival lies nearest the mean, chosen as the SDC is
# read. Stages behind the tree read it again once the wires are estimated or extracted, so that the choice
# follows the wires as sign-off sees them. Those stages also time the shift paths with the scan controls
# free, and repair the scan mode net, which a constant port would keep from repair.
proc read_constraints_on_wires {} {
    global root
    read_sdc $root/constraints/granadilla_rab.sdc
    unset_case_analysis [get_ports scan_enable]
    unset_case_analysis [get_ports scan_mode]
    stage_hook constraints
}
