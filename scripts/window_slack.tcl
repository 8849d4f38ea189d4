# Worst setup slack of the write path's window registers on a final database, in the flow's extracted timing

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl

extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints_on_wires

# Worst path into each family, and the worst that passes the kept compare in front of the flags
set flags [get_nets u_switched/u_write_path.high_zero]
puts [format "%-20s %10s %14s" family worst_ps through_flags]
foreach family {s2_lane_kept s2_lane_outside s2_merge_banks s2_taken_banks s2_merge_line s2_write_line
                s2_row_mask s2_row_write s2_written s2_mask_bits s2_mask_next_bits s2_mask_live} {
    set ends [get_pins u_switched/u_write_path.${family}*/D]
    set row [list $family]
    foreach paths [list [find_timing_paths -path_delay max -to $ends] \
                        [find_timing_paths -path_delay max -through $flags -to $ends]] {
        lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts [format "%-20s %10s %14s" {*}$row]
}
