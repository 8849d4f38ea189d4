# Scan flop swap after the floorplan

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
    error "no scan_enable net"
}

# Copies an instance's place, orientation and domain group onto a new one
proc follow_place {new old} {
    $new setLocation {*}[$old getLocation]
    $new setOrient [$old getOrient]
    set group [$old getGroup]
    if {$group ne "NULL"} {
        $group addInst $new
    }
}

# Plain flops to their scan twins
# The twin keeps the flop's name, clock, data and output. SI is looped to the flop's own output until
# the chains are stitched after the first global placement, so no input is left floating.
set twin_count 0
set mux_count 0
set report [open $stage_dir/scan.rpt w]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    set scan_flop [odb::dbInst_create $block $twin ${name}__scan]
    follow_place $scan_flop $inst
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr twin_count
}

# Flops with an asynchronous set or clear have no scan twin in the kit, so they get a scan multiplexer
# (AO22 with an inverted enable) in front of D.
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFFASRHQNx1_ASAP7_75t_* $master_name]} continue
    set name [$inst getName]
    set data_term [$inst findITerm D]
    set data [$data_term getNet]
    set output [[$inst findITerm QN] getNet]
    set shift_off [odb::dbNet_create $block ${name}__scan_off]
    set muxed [odb::dbNet_create $block ${name}__scan_d]
    set inverter [odb::dbInst_create $block $inverter_master ${name}__scan_inv]
    set mux [odb::dbInst_create $block $mux_master ${name}__scan_mux]
    follow_place $inverter $inst
    follow_place $mux $inst
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $shift_off
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm A2] connect $output
    [$mux findITerm B1] connect $shift_off
    [$mux findITerm B2] connect $data
    [$mux findITerm Y] connect $muxed
    $data_term disconnect
    $data_term connect $muxed
    puts $report "scan multiplexer: $name"
    incr mux_count
}

# Every flop must now be scannable
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[string match SDF* $master_name]} continue
    if {[string match DFFASRHQNx1* $master_name]} continue
    if {[string match DFF* $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
puts $report "scan twins $twin_count"
puts $report "scan multiplexers $mux_count"
puts $report "flops left without scan [llength $plain]"
foreach line $plain {
    puts $report "  $line"
}
close $report
puts "scan twins $twin_count, scan multiplexers $mux_count, flops left without scan [llength $plain]"
if {[llength $plain]} {
    error "flops without scan: [lrange $plain 0 9]"
}

# Cells outside PD_SW are always-on from here on
source $root/flow/domains.tcl
mark_always_on

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
