# Floorplan: L outline, domains, macros, pins, taps

source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Notch rows
# Rows that reach into the notch end at its east-facing edge, less the core margin.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [to_dbu $notch_core_y]} continue
    set site_master [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {([to_dbu $notch_core_x] - [lindex $origin 0]) / [$site_master getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites [$site_master getWidth]
}

# Domain rows
# Rows are split where the always-on strip meets the switched boxes, with one free site on each side, so
# that each domain's rails end at its own edge. The band meets PD_SW on a VSS rail and needs no split.
proc split_rows {x from_y to_y} {
    set block [ord::get_db_block]
    set split_x [to_dbu $x]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [to_dbu $from_y] || [$box yMax] > [to_dbu $to_y]} continue
        if {[$box xMin] >= $split_x || [$box xMax] <= $split_x} continue
        set site_master [$row getSite]
        set pitch [$site_master getWidth]
        lassign [$row getOrigin] x0 y0
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($split_x - $x0) / $pitch - 1}]
        set east_x [expr {$x0 + ($west_sites + 2) * $pitch}]
        set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block ${name}_west $site_master $x0 $y0 $orient HORIZONTAL $west_sites $pitch
        odb::dbRow_create $block ${name}_east $site_master $east_x $y0 $orient HORIZONTAL $east_sites $pitch
    }
}
split_rows $ao_strip_x0 $ao_band_y1 $core_y1
split_rows $notch_core_x $ao_band_y1 $notch_core_y

# Notch keep-out on every layer
# The obstructions start 0.1 um inside the notch, so the ingress pins on its face keep their spacing.
create_blockage -region [list $notch_core_x $notch_core_y $die_width $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set keepout [list [expr {$notch_x + 0.1}] [expr {$notch_y + 0.1}] $die_width $die_height]
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout { to_dbu $value }]
}

# Switched domain fence
# Every cell of u_switched stays inside PD_SW. The always-on cells and the clamps take what is left:
# the strip along the notch's west face and the band along the south edge.
set switched [odb::dbRegion_create $block PD_SW]
$switched setRegionType EXCLUSIVE
foreach box $switched_boxes {
    odb::dbBox_create $switched {*}[lmap value $box { to_dbu $value }]
}
set switched_group [odb::dbGroup_create $switched PD_SW]
set switched_count 0
foreach inst [$block getInsts] {
    if {[string match u_switched* [$inst getName]]} {
        $switched_group addInst $inst
        incr switched_count
    }
}
puts "PD_SW holds $switched_count instances"

# Always-on regions for the power grid, one box each
foreach {name box} [list PD_AO $ao_strip_box PD_AO_BAND $ao_band_box] {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
}

# Macros
source $root/flow/macros.tcl

# Pins
source $root/flow/pins.tcl

# Taps and layers
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $signal_layers -clock $clock_layers

# Utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_core_area}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, notch from x %.2f y %.2f" $die_width $die_height $notch_x $notch_y]
puts $report [format "core L %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $l_core_area $cell_area $macro_area $utilization]
close $report
puts [format "utilization over the L: %.1f%%" $utilization]

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
