# Fill, supplies of the fill, extracted timing and the final views

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl

# Fill
filler_placement $fill_cells
connect_supplies $switched_boxes
check_placement -verbose

# Extracted timing at both corners
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints_on_wires
stage_summary $stage_dir $l_core_area
clock_summary $stage_dir
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_latency -digits 1 >> $stage_dir/skew.rpt

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $stage_dir/$top.v
