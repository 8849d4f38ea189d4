# Synthesis of granadilla_rab with gatesyn

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/kit.tcl
set out_dir $::env(STAGE_DIR)
set top $::env(TOP)

set_thread_count $thread_count

# Libraries at the slow corner
read_liberty -dont_use $dont_use_cells {*}$slow_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# Registers stay as written, so layout and the equivalence check see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The switched domain keeps its border and port names, so layout can fence every cell of u_switched and
# nothing but the clamps' inputs crosses out of it.
set_keep_hierarchy -in_place rab_switched

# Source
read_rtl -top $top {*}$::env(RTL_FILES)

# Constraints of the functional mode
set ::MODE func
read_sdc -read_dir /opt/signoff $root/constraints/granadilla_rab.sdc

# Leaky twins count a quarter larger, so SLVT is taken only where a path needs it. The wire price makes a
# signal read in both phases cost its second tree, so holds take QN directly instead of through an inverter.
set_layout_estimate -figures {leak_price 0.25 wire_price 0.25}
# Inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# Netlist and reports
write_verilog $out_dir/$top.synth.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
