# Detailed routing and the router's own checks

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Markers left by the route
set channel [open $stage_dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $stage_dir/router_drc.rpt w]
puts $channel "router markers $markers"
close $channel
puts "router markers: $markers"

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
