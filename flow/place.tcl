# Placement with timing repair at the slow corner

source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/settings/layout.tcl
lead_macro_clocks $macro_clock_lead

# Clock wires are estimated on M5, where the tree will run.
set_wire_rc -clock -layer M5

# Window flag copies
# The write path's window flags come in eight copies, each with a gate of its own, so that each family of
# registers gets a short net (R21). Repair on the routed design rebuilt one copy's gate into another in
# R28 and R29, so the eight gates are kept from here on.
set block [ord::get_db_block]
set flag_gates 0
foreach group {lanes rows heads banks} {
    foreach flag {same next} {
        set net [$block findNet u_switched/u_write_path.inside_${flag}_$group]
        if {$net eq "NULL"} {
            error "window flag net inside_${flag}_$group not found"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
                incr flag_gates
            }
        }
    }
}
if {$flag_gates != 8} {
    error "window flags: $flag_gates gates found, not 8"
}

# Port buffers
buffer_ports -inputs -outputs
assign_new_cells

# Global placement. Timing-driven placement keeps its net weights but drops the buffers it plans, which
# answer to no limit; repair after placement buffers what the limits and setup ask for.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

# The valid group's blockages steer global placement alone. Taps and end caps stand under them, which
# legalization would count as illegal, so they go now. The notch keep-out stays.
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] <= [to_dbu $notch_core_y]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Electrical repair
estimate_parasitics -placement
repair_design
assign_new_cells
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
assign_new_cells

# Spare cells
# The islands go in once repair has added its cells, fixed, so that the last legalization places the
# logic around them and no later stage moves them.
source $root/flow/spares.tcl
detailed_placement
improve_placement
check_placement -verbose

# Supplies of the added cells
connect_supplies $switched_boxes

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -path_group clk_core -group_path_count 5 \
    -fields {slew capacitance input_pin} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay max -scenes $slow_corner -group_path_count 50 -format end -digits 1 > $stage_dir/endpoints.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format end -digits 1 >> $stage_dir/endpoints.rpt
report_wns -max -digits 1 > $stage_dir/summary.rpt
report_tns -max -digits 1 >> $stage_dir/summary.rpt
report_design_area >> $stage_dir/summary.rpt
report_cell_usage >> $stage_dir/summary.rpt

# Threshold voltage mix, taps left out
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $stage_dir/summary.rpt a]
dict for {vt count} $counts {
    puts $report [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
