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
