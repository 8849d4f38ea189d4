# Deliberate bad input for check_supply_vias.tcl: the vias of one VSS crossing of M8 and M9 removed
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set net [$block findNet VSS]
set m9_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]

proc via_of {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    return $via
}

# The first M8 to M9 via of the net, then every other one on the same spot
set target {}
set removed 0
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [[[via_of $sbox] getTopLayer] getRoutingLevel] != $m9_level} continue
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {$target eq {}} {
            set target $box
        }
        lassign $target x0 y0 x1 y1
        if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
        puts "removed [[via_of $sbox] getName] at [$sbox getViaXY]"
        odb::dbSBox_destroy $sbox
        incr removed
    }
}
if {$removed == 0} {
    error "no VSS via between M8 and M9"
}
write_db $::env(BAD_DB)
