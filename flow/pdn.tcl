# Power grid: VDD_SW over the switched halves, VDD over the always-on strip and band

source [file join [file dirname [info script]] load.tcl]
source $root/flow/geometry.tcl
source $root/flow/domains.tcl

# Supplies
connect_supplies $switched_boxes

# Domains
# The power grid takes region domains of one box, so each half of the switched fence gets a region of
# its own for pdngen, removed again once the grid is built. The always-on strip and band are the core domain.
set switched_regions {}
foreach name {PD_SW_WEST PD_SW_EAST} box $switched_boxes {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
    lappend switched_regions $region
}
set_voltage_domain -name Core -power VDD -ground VSS
set_voltage_domain -name PD_SW_WEST -region PD_SW_WEST -power VDD_SW -ground VSS
set_voltage_domain -name PD_SW_EAST -region PD_SW_EAST -power VDD_SW -ground VSS

# Rails and straps
# Every domain runs from M1 rails to an M8 and M9 mesh. The always-on M8 straps sit half a pitch off the
# switched ones, so the switched M8 straps can be joined across the strip between them. The grid generator
# counts offsets from each domain's own corner, so the east half's upright straps are shifted onto the
# tracks of the west half and the band, and VSS runs on the same tracks through every domain.
set mesh_pitch 10.8
set switched_m8_offset 2.0
set always_on_m8_offset [expr {fmod($ao_band_y1 - $core_y0 + $switched_m8_offset + $mesh_pitch / 2, $mesh_pitch)}]
proc on_core_tracks {offset pitch domain_x0} {
    global core_x0
    set shifted [expr {fmod($offset + $core_x0 - $domain_x0, $pitch)}]
    expr {$shifted < 0 ? $shifted + $pitch : $shifted}
}
foreach {grid domain m8_offset domain_x0} [list always_on Core $always_on_m8_offset $core_x0 \
        switched_west PD_SW_WEST $switched_m8_offset $core_x0 \
        switched_east PD_SW_EAST $switched_m8_offset $notch_core_x] {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [on_core_tracks 0.3 5.4 $domain_x0]
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset [on_core_tracks 1.0 10.8 $domain_x0]
    add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset $m8_offset
    add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset [on_core_tracks 2.0 10.8 $domain_x0]
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    # The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Macro grids: the M5 straps meet the M4 supply pins of every macro, one grid for each switched half
set block [ord::get_db_block]
foreach domain {PD_SW_WEST PD_SW_EAST} box $switched_boxes {
    lassign [lmap value $box { to_dbu $value }] x0 y0 x1 y1
    set patterns {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
            lappend patterns "^[regsub -all {[^A-Za-z0-9_]} [$inst getName] .]\$"
        }
    }
    define_pdn_grid -name macros_$domain -voltage_domains $domain -macro -instances $patterns \
        -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid macros_$domain -layers {M4 M5}
}

pdngen
foreach region $switched_regions {
    odb::dbRegion_destroy $region
}

# M8 bridges across the always-on strip
# Each M8 strap of the east half meets its twin in the west half at the same height, so one wire joins
# the two halves of VDD_SW (and of VSS) over the strip.
set m8 [[ord::get_db_tech] findLayer M8]
set west_end [to_dbu $ao_strip_x0]
set east_start [to_dbu $notch_core_x]
set bridges 0
foreach net_name {VDD_SW VSS} {
    set net [$block findNet $net_name]
    set west {}
    set east {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
            set key [list [$sbox yMin] [$sbox yMax]]
            if {[$sbox xMax] <= $west_end} {
                dict set west $key [$sbox xMax]
            } elseif {[$sbox xMin] >= $east_start} {
                dict set east $key [$sbox xMin]
            }
        }
    }
    set bridge [odb::dbSWire_create $net ROUTED]
    dict for {key x1} $east {
        if {![dict exists $west $key]} continue
        lassign $key y0 y1
        odb::dbSBox_create $bridge $m8 [dict get $west $key] $y0 $x1 $y1 STRIPE
        incr bridges
    }
}
puts "M8 bridges across the strip: $bridges"

# One VSS mesh
# VSS straps and M2 rails on the same track in two domains are joined over the gap at the domain edge,
# and every crossing of two VSS layers gets its vias, so the always-on and switched parts of VSS form one
# mesh from the rails to M9. Rails on a domain edge get the via stacks that the generator leaves out there.
source $root/flow/supply_mesh.tcl

# Macro straps
# At the workload a bank draws about 10 mA and a valid macro about 14 mA, from M4 pin combs across the
# macro's whole width. Two more VDD_SW and VSS pairs in each 5.4 um of the mesh's M5 over every macro
# take it from each pin row, so every supply has a strap each 1.8 um there.
foreach net_name {VDD_SW VSS} {
    puts "$net_name M5 straps added over macros: [add_macro_straps [$block findNet $net_name] {1.8 3.6}]"
}

# Top mesh and valid group
# M8 and M9 carry no signals, so over the switched region they take straps on the half-pitch tracks too,
# which doubles the feed points under every bump. The eight valid macros draw about 14 mA each, 3.5
# times the current density of the rest of the region, and the drop there was set by the path from their
# M5 straps up to M8, so the mesh over the group and its edge is doubled on M7. R29 doubled M6 for VDD_SW
# as well, but M6 is the one horizontal signal layer over the macros, and with the group at the east edge
# its feeders overflowed the global routes there (R30c). Without the M6 doubling VDD_SW read 1.96% at
# the workload (R30m).
foreach box $switched_boxes {
    foreach net_name {VDD_SW VSS} {
        set net [$block findNet $net_name]
        foreach layer {M8 M9} {
            puts "$net_name $layer straps added on half-pitch tracks: [add_region_straps $net $layer $box 5.4]"
        }
    }
}
lassign [macro_box fakeregfile_128x64] group_x0 group_y0 group_x1 group_y1
set dense_box [list [expr {max($notch_core_x, $group_x0 - 8.0)}] [expr {max($ao_band_y1, $group_y0 - 8.0)}] \
    [expr {min($core_x1, $group_x1 + 8.0)}] [expr {min($notch_core_y, $group_y1 + 8.0)}]]
foreach net_name {VDD_SW VSS} {
    set net [$block findNet $net_name]
    puts "$net_name M7 straps added over the valid group: [add_region_straps $net M7 $dense_box 5.4]"
}

set vss [$block findNet VSS]
puts "VSS joins at domain edges: [join_collinear $vss {M2 M5 M6 M7 M9} 6.0]"

# Rail ends
# A rail piece between two macros, or between a macro and a domain edge, is fed only by the stacks on
# it. In R15 the worst points of VDD_SW and VSS were clock buffers at the far end of such pieces, about
# 4 um from their only stack, where the M1 and M2 rails carried half of the drop. Rail ends farther than
# half the 5.4 um strap pitch from a stack get an M5 strap beside them. R20a gave nearer ends straps too,
# which took a quarter more stacks on M3 to M5 and moved the worst drop of no rail by more than 0.1 point.
foreach net_name {VDD_SW VSS VDD} {
    lassign [add_rail_end_straps [$block findNet $net_name] 2.7] added blocked extended
    puts "$net_name M5 straps added at rail ends: $added, without room: $blocked, M6 straps carried to them: $extended"
}

foreach net_name {VSS VDD VDD_SW} {
    set net [$block findNet $net_name]
    puts "$net_name straps carried across the crossings they end in: [end_on_crossings $net {M5 M6 M7 M8 M9}]"
    foreach {lower upper} {M2 M5 M5 M6 M6 M7 M7 M8 M8 M9} {
        lassign [add_missing_vias $net $lower $upper] added unmatched
        puts "$net_name $lower-$upper crossings given vias: $added, without a reference: $unmatched"
    }
}
check_power_grid -net VDD_SW
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
