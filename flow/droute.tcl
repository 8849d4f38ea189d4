# Detailed routing and the router's own checks

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl

# Global route overflow
# Detailed routing starts only from global routes without overflow, both before and after the repair on the
# routes. Each congested gcell edge of the router's reports counts its tracks over capacity.
proc overflow_of {report} {
    if {![file exists $report]} {
        error "global route report $report missing"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set tracks 0
    set edges 0
    foreach {- congestion} [regexp -all -inline -line {^\s*comment: .*congestion:(\d+)} $text] {
        incr tracks $congestion
        incr edges
    }
    if {$edges != [regexp -all -line {^violation type} $text]} {
        error "global route report $report: $edges of [regexp -all -line {^violation type} $text] entries read"
    }
    return $tracks
}

set groute_dir [file dirname $env(STAGE_INPUT_DB)]
set channel [open $stage_dir/overflow.rpt w]
set overflow 0
foreach {name report} {placement congestion.rpt repaired congestion_repaired.rpt} {
    set tracks [overflow_of [file join $groute_dir $report]]
    puts $channel "global route overflow, $name: $tracks tracks"
    incr overflow $tracks
}
close $channel
if {$overflow > 0} {
    error "global route overflow of $overflow tracks (see $stage_dir/overflow.rpt): detailed routing not started"
}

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
