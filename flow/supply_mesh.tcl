# Joins of one supply net across the power domains' edges

# Layout shapes of a net as {layer x0 y0 x1 y1} lists, without vias
proc net_wires {net} {
    set wires {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            lappend wires [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $wires
}

# Shapes of the other supply nets on a layer, vias included where they reach it
proc obstacles {block layer net} {
    set level [$layer getRoutingLevel]
    set boxes {}
    foreach other [$block getNets] {
        if {$other eq $net || ![$other isSpecial]} continue
        foreach swire [$other getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set top [via_level $sbox]
                    if {$top != $level && $top != $level + 1} continue
                } elseif {[$sbox getTechLayer] ne $layer} {
                    continue
                }
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

proc overlaps_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox1 >= $x0 && $ox0 <= $x1 && $oy1 >= $y0 && $oy0 <= $y1} {
            return 1
        }
    }
    return 0
}

# Straps of one net that stop at a domain edge and go on beyond it on the same track are joined over the
# gap. Vertical layers join along y, horizontal ones along x. Gaps longer than max_gap are left open.
proc join_collinear {net layer_names max_gap} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set limit [expr {round($max_gap * [$block getDefUnits])}]
    set swire [odb::dbSWire_create $net ROUTED]
    set joins 0
    foreach layer_name $layer_names {
        set layer [$tech findLayer $layer_name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set blockers [obstacles $block $layer $net]
        set tracks [dict create]
        foreach wire [net_wires $net] {
            lassign $wire name x0 y0 x1 y1
            if {$name ne $layer_name} continue
            if {$vertical} {
                dict lappend tracks [list $x0 $x1] [list $y0 $y1]
            } else {
                dict lappend tracks [list $y0 $y1] [list $x0 $x1]
            }
        }
        dict for {track spans} $tracks {
            lassign $track low high
            set spans [lsort -integer -index 0 $spans]
            set reach [lindex $spans 0 1]
            foreach span [lrange $spans 1 end] {
                lassign $span start end
                set gap [expr {$start - $reach}]
                if {$gap > 0 && $gap <= $limit} {
                    if {$vertical} {
                        set box [list $low $reach $high $start]
                    } else {
                        set box [list $reach $low $start $high]
                    }
                    if {![overlaps_any $box $blockers]} {
                        odb::dbSBox_create $swire $layer {*}$box STRIPE
                        incr joins
                    }
                }
                set reach [expr {max($reach, $end)}]
            }
        }
    }
    return $joins
}

proc covered {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
            return 1
        }
    }
    return 0
}

# Straps of a net that end inside a crossing strap of the same net on the layer above or below are
# carried on to that strap's far edge. The overlap so becomes a full crossing, which takes the vias of a
# crossing of its size elsewhere. A strap is left as it is where the longer piece would come too close
# to another net's shapes on its layer.
proc end_on_crossings {net layer_names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set extended 0
    foreach layer_name $layer_names {
        set layer [$tech findLayer $layer_name]
        set level [$layer getRoutingLevel]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set blockers [obstacles $block $layer $net]

        # Crossing straps on the layers above and below, as spans along this layer's direction and across it
        set crossings {}
        foreach wire [net_wires $net] {
            lassign $wire name x0 y0 x1 y1
            set other [$tech findLayer $name]
            if {abs([$other getRoutingLevel] - $level) != 1 || [$other getDirection] eq [$layer getDirection]} continue
            if {$vertical} {
                lappend crossings [list $y0 $y1 $x0 $x1]
            } else {
                lappend crossings [list $x0 $x1 $y0 $y1]
            }
        }

        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox getWireShapeType] ne "STRIPE"} continue
                if {$vertical} {
                    lassign [list [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]] start end low high
                } else {
                    lassign [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]] start end low high
                }
                set new_start $start
                set new_end $end
                foreach crossing $crossings {
                    lassign $crossing cross_start cross_end cross_low cross_high
                    if {$cross_low > $low || $cross_high < $high} continue
                    if {$cross_start < $start && $start < $cross_end} {
                        set new_start $cross_start
                    }
                    if {$cross_start < $end && $end < $cross_end} {
                        set new_end $cross_end
                    }
                }
                if {$new_start == $start && $new_end == $end} continue

                # Clearance to other nets at the layer's spacing for a wire of this width, which a shape
                # exactly that far away meets
                set spacing [expr {[$layer getSpacing [expr {$high - $low}] [expr {$new_end - $new_start}]] - 1}]
                set clear 1
                foreach {from to} [list $new_start $start $end $new_end] {
                    if {$from == $to} continue
                    if {$vertical} {
                        set piece [list [expr {$low - $spacing}] [expr {$from - $spacing}] [expr {$high + $spacing}] [expr {$to + $spacing}]]
                    } else {
                        set piece [list [expr {$from - $spacing}] [expr {$low - $spacing}] [expr {$to + $spacing}] [expr {$high + $spacing}]]
                    }
                    if {[overlaps_any $piece $blockers]} {
                        set clear 0
                    }
                }
                if {!$clear} continue
                odb::dbSBox_destroy $sbox
                if {$vertical} {
                    odb::dbSBox_create $swire $layer $low $new_start $high $new_end STRIPE
                } else {
                    odb::dbSBox_create $swire $layer $new_start $low $new_end $high STRIPE
                }
                incr extended
            }
        }
    }
    return $extended
}

# Routing level of a via's upper layer
proc via_level {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
        set via [$sbox getTechVia]
    }
    [$via getTopLayer] getRoutingLevel
}

# Vias and wires of a net between two routing levels that lie inside a window, as {via via x y} and
# {wire layer x0 y0 x1 y1} lists
proc shapes_inside {net window low_level high_level} {
    lassign $window x0 y0 x1 y1
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1 || [$sbox yMin] < $y0 || [$sbox yMax] > $y1} continue
            if {[$sbox isVia]} {
                set level [via_level $sbox]
                if {$level <= $low_level || $level > $high_level} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lappend shapes [list via $via {*}[$sbox getViaXY]]
            } else {
                set level [[$sbox getTechLayer] getRoutingLevel]
                if {$level <= $low_level || $level >= $high_level} continue
                lappend shapes [list wire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $shapes
}

# Crossings of a net's lower and upper layer that have no via get the via stack of a crossing of the same
# size elsewhere on the net. Rails on a domain's edge lose their stacks in the grid generator, and the
# joins above cross straps of the other domain that it never saw.
proc add_missing_vias {net lower_name upper_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set margin [expr {round(0.05 * [$block getDefUnits])}]
    set low_level [[$tech findLayer $lower_name] getRoutingLevel]
    set upper_layer [$tech findLayer $upper_name]
    set high_level [$upper_layer getRoutingLevel]
    set upper_vertical [expr {[$upper_layer getDirection] eq "VERTICAL"}]
    set lower {}
    set upper {}
    foreach wire [net_wires $net] {
        lassign $wire name
        if {$name eq $lower_name} { lappend lower [lrange $wire 1 end] }
        if {$name eq $upper_name} { lappend upper [lrange $wire 1 end] }
    }

    # Vias onto the upper layer in 2 um bins
    set bin 2000
    set via_bins [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [via_level $sbox] != $high_level} continue
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            for {set bx [expr {[$sbox xMin] / $bin}]} {$bx <= [$sbox xMax] / $bin} {incr bx} {
                for {set by [expr {[$sbox yMin] / $bin}]} {$by <= [$sbox yMax] / $bin} {incr by} {
                    dict lappend via_bins "$bx,$by" $box
                }
            }
        }
    }

    # Crossings, each with or without a via inside
    set references [dict create]
    set bare {}
    foreach low $lower {
        lassign $low lx0 ly0 lx1 ly1
        foreach up $upper {
            lassign $up ux0 uy0 ux1 uy1
            set x0 [expr {max($lx0, $ux0)}]
            set y0 [expr {max($ly0, $uy0)}]
            set x1 [expr {min($lx1, $ux1)}]
            set y1 [expr {min($ly1, $uy1)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            set has_via 0
            set key "[expr {(($x0 + $x1) / 2) / $bin}],[expr {(($y0 + $y1) / 2) / $bin}]"
            if {[dict exists $via_bins $key]} {
                foreach box [dict get $via_bins $key] {
                    lassign $box vx0 vy0 vx1 vy1
                    if {$vx0 >= $x0 - $margin && $vx1 <= $x1 + $margin && $vy0 >= $y0 - $margin && $vy1 <= $y1 + $margin} {
                        set has_via 1
                        break
                    }
                }
            }
            if {$has_via} {
                if {![dict exists $references $size]} {
                    dict set references $size [list $x0 $y0 $x1 $y1]
                }
            } else {
                lappend bare [list $size $x0 $y0]
            }
        }
    }

    # Stacks copied from the reference crossing
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    set unmatched 0
    set stacks [dict create]
    foreach crossing $bare {
        lassign $crossing size x0 y0
        if {![dict exists $references $size]} {
            incr unmatched
            continue
        }
        lassign [dict get $references $size] rx0 ry0 rx1 ry1
        if {![dict exists $stacks $size]} {
            dict set stacks $size [shapes_inside $net [list [expr {$rx0 - $margin}] [expr {$ry0 - $margin}] \
                [expr {$rx1 + $margin}] [expr {$ry1 + $margin}]] $low_level $high_level]
        }
        set dx [expr {$x0 - $rx0}]
        set dy [expr {$y0 - $ry0}]
        lassign $size width height
        set reach [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
        foreach shape [dict get $stacks $size] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                set sbox [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE]
                lassign $reach px0 py0 px1 py1
                set reach [list [expr {min($px0, [$sbox xMin])}] [expr {min($py0, [$sbox yMin])}] \
                    [expr {max($px1, [$sbox xMax])}] [expr {max($py1, [$sbox yMax])}]]
            } else {
                lassign $shape kind layer sx0 sy0 sx1 sy1
                odb::dbSBox_create $swire $layer [expr {$sx0 + $dx}] [expr {$sy0 + $dy}] [expr {$sx1 + $dx}] [expr {$sy1 + $dy}] STRIPE
            }
        }

        # The upper wire may end inside the stack's enclosure on a domain edge: it is carried over the
        # stack along its own direction. Where the wire already covers the stack, no piece is laid,
        # because a piece inside a strap only overlaps the next layer's straps in part.
        lassign $reach px0 py0 px1 py1
        if {$upper_vertical} {
            set carry [list $x0 $py0 [expr {$x0 + $width}] $py1]
        } else {
            set carry [list $px0 $y0 $px1 [expr {$y0 + $height}]]
        }
        if {![covered $carry $upper]} {
            odb::dbSBox_create $swire $upper_layer {*}$carry STRIPE
        }
        incr added
    }
    return [list $added $unmatched]
}

# Extra M5 straps of a net over every macro, at the given shifts from the mesh's own M5 tracks, each with
# the via column to the macro's M4 pins that the macro grid gave the mesh strap beside it
proc add_macro_straps {net shifts} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set m5 [$tech findLayer M5]
    set m5_level [$m5 getRoutingLevel]
    set pitch [expr {round(5.4 * $dbu)}]
    set edge [expr {round(0.1 * $dbu)}]
    set spacing [expr {round(0.072 * $dbu)}]
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        set bx0 [$bbox xMin]
        set by0 [$bbox yMin]
        set bx1 [$bbox xMax]
        set by1 [$bbox yMax]

        # Mesh straps over the macro and their via columns
        set straps {}
        foreach wire [net_wires $net] {
            lassign $wire name x0 y0 x1 y1
            if {$name ne "M5" || $x0 < $bx0 || $x1 > $bx1 || $y0 > $by0 || $y1 < $by1} continue
            lappend straps [list $x0 $x1]
        }
        if {![llength $straps]} {
            error "no [$net getName] M5 strap over [$inst getName]"
        }
        set columns [dict create]
        foreach sw [$net getSWires] {
            foreach sbox [$sw getWires] {
                if {![$sbox isVia] || [via_level $sbox] != $m5_level} continue
                lassign [$sbox getViaXY] x y
                if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
                dict lappend columns $x [list [$sbox getBlockVia] [$sbox getTechVia] $y]
            }
        }
        set reference_x {}
        dict for {x vias} $columns {
            if {$reference_x eq {} || [llength $vias] > [llength [dict get $columns $reference_x]]} {
                set reference_x $x
            }
        }
        if {$reference_x eq {}} {
            error "no [$net getName] vias onto the pins of [$inst getName]"
        }
        set reference_strap {}
        foreach strap $straps {
            lassign $strap x0 x1
            if {$reference_x >= $x0 && $reference_x <= $x1} {
                set reference_strap $strap
            }
        }
        if {$reference_strap eq {}} {
            error "via column of [$inst getName] lies on no strap"
        }
        lassign $reference_strap rx0 rx1

        # Other supply shapes on M5 over the macro
        set taken {}
        foreach other [$block getNets] {
            if {![$other isSpecial]} continue
            foreach wire [net_wires $other] {
                lassign $wire name x0 y0 x1 y1
                if {$name ne "M5" || $x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} continue
                lappend taken [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
            }
        }

        # New straps on the shifted tracks that lie over the pins and clear of other shapes
        set first [expr {$rx0 - (($rx0 - $bx0) / $pitch + 1) * $pitch}]
        for {set track $first} {$track < $bx1} {incr track $pitch} {
            foreach shift $shifts {
                set x0 [expr {$track + round($shift * $dbu)}]
                set x1 [expr {$x0 + $rx1 - $rx0}]
                if {$x0 < $bx0 + $edge || $x1 > $bx1 - $edge} continue
                set clear 1
                foreach span $taken {
                    lassign $span tx0 tx1
                    if {$x1 > $tx0 && $x0 < $tx1} {
                        set clear 0
                    }
                }
                if {!$clear} continue
                odb::dbSBox_create $swire $m5 $x0 $by0 $x1 $by1 STRIPE
                lappend taken [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
                set dx [expr {$x0 - $rx0}]
                foreach via [dict get $columns $reference_x] {
                    lassign $via block_via tech_via y
                    set shape [expr {$block_via ne "NULL" ? $block_via : $tech_via}]
                    odb::dbSBox_create $swire $shape [expr {$reference_x + $dx}] $y STRIPE
                }
                incr added
            }
        }
    }
    return $added
}

# Extra straps of a net on one layer inside a box, on the mesh's own tracks shifted by a distance, where
# they keep clear of every other supply shape on the layer
proc add_region_straps {net layer_name box shift} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    lassign [lmap value $box { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    set offset [expr {round($shift * $dbu)}]
    # The mesh's own pairs stand 0.096 um apart on M6 and more above
    set spacing [expr {round(0.09 * $dbu)}]
    set blockers [obstacles $block $layer $net]
    foreach wire [net_wires $net] {
        lassign $wire name x0 y0 x1 y1
        if {$name eq $layer_name} {
            lappend blockers [list $x0 $y0 $x1 $y1]
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    set tracks [dict create]
    foreach wire [net_wires $net] {
        lassign $wire name x0 y0 x1 y1
        if {$name ne $layer_name} continue
        if {$vertical} {
            if {$x1 - $x0 > $y1 - $y0} continue
            dict set tracks [list [expr {$x0 + $offset}] [expr {$x1 + $offset}]] 1
        } else {
            if {$y1 - $y0 > $x1 - $x0} continue
            dict set tracks [list [expr {$y0 + $offset}] [expr {$y1 + $offset}]] 1
        }
    }
    foreach track [dict keys $tracks] {
        lassign $track low high
        if {$vertical} {
            if {$low < $bx0 || $high > $bx1} continue
            set new [list $low $by0 $high $by1]
        } else {
            if {$low < $by0 || $high > $by1} continue
            set new [list $bx0 $low $bx1 $high]
        }
        lassign $new nx0 ny0 nx1 ny1
        if {[overlaps_any [list [expr {$nx0 - $spacing}] [expr {$ny0 - $spacing}] [expr {$nx1 + $spacing}] [expr {$ny1 + $spacing}]] $blockers]} continue
        odb::dbSBox_create $swire $layer {*}$new STRIPE
        lappend blockers $new
        incr added
    }
    return $added
}

# Bounding box in microns of every macro of one master
proc macro_box {master_name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set box {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq {}} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
        }
    }
    if {$box eq {}} {
        error "no $master_name macro"
    }
    lmap value $box { expr {$value / $dbu} }
}

# M5 straps of a net beside the rail ends that lie farther than a reach from the nearest via stack on
# their rail. Rail pieces that stop at the same x on neighbouring rows share one strap, which is carried
# on to the nearest M6 strap of the net above and below, so the via copying gives it stacks to the rails
# and vias to M6. Where the net's M6 straps stop short of it, as at a domain edge, they are carried on
# over it. A strap starts just inside the rail ends and moves inward until it clears every other supply
# shape on M5.
proc add_rail_end_straps {net reach} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set m5 [$tech findLayer M5]
    set m6_level [[$tech findLayer M6] getRoutingLevel]
    set limit [expr {round($reach * $dbu)}]
    set width [expr {round(0.12 * $dbu)}]
    set spacing [expr {round(0.072 * $dbu) - 1}]
    set inset [expr {round(0.1 * $dbu)}]
    set step [expr {round(0.048 * $dbu)}]
    set row_gap [expr {round(1.2 * $dbu)}]
    set m6_reach [expr {round(5.4 * $dbu)}]

    # Rail pieces, the via stacks on them, and the net's M6 straps
    set rails {}
    set stacks [dict create]
    set m6_straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                if {[via_level $sbox] != 3} continue
                lassign [$sbox getViaXY] x y
                dict lappend stacks $y $x
            } elseif {[[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {[[$sbox getTechLayer] getRoutingLevel] == $m6_level} {
                lappend m6_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }

    # Rail ends out of reach, by the x where they stop and the side the rail lies on
    set ends [dict create]
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set centre [expr {($y0 + $y1) / 2}]
        set on_rail {}
        if {[dict exists $stacks $centre]} {
            foreach x [dict get $stacks $centre] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend on_rail $x
                }
            }
        }
        foreach {end inward} [list $x0 1 $x1 -1] {
            set nearest [expr {$x1 - $x0}]
            foreach x $on_rail {
                set nearest [expr {min($nearest, abs($x - $end))}]
            }
            if {$nearest > $limit} {
                dict lappend ends [list $end $inward] [list $y0 $y1]
            }
        }
    }

    set blockers [obstacles $block $m5 NULL]
    set m6 [$tech findLayer M6]
    set m6_blockers [obstacles $block $m6 $net]
    # A shape exactly the spacing away is clear, so the test box stops one unit short of it
    set m6_spacing [expr {round(0.096 * $dbu) - 1}]
    set extended 0

    set swire [odb::dbSWire_create $net ROUTED]
    set added 0
    set blocked 0
    dict for {key spans} $ends {
        lassign $key end inward
        set spans [lsort -integer -index 0 $spans]

        # Neighbouring rows form one group
        set groups {}
        set group [lindex $spans 0]
        foreach span [lrange $spans 1 end] {
            lassign $span y0 y1
            if {$y0 - [lindex $group 1] > $row_gap} {
                lappend groups $group
                set group $span
            } else {
                lset group 1 [expr {max([lindex $group 1], $y1)}]
            }
        }
        lappend groups $group

        foreach group $groups {
            lassign $group bottom top
            set placed 0
            for {set shift $inset} {$shift + $width <= $limit} {incr shift $step} {
                if {$inward > 0} {
                    set x0 [expr {$end + $shift}]
                } else {
                    set x0 [expr {$end - $shift - $width}]
                }
                set x1 [expr {$x0 + $width}]

                # Carried to the nearest M6 strap of the net above and below
                set below {}
                set above {}
                foreach strap $m6_straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 > $x0 || $sx1 < $x1} continue
                    if {$sy1 <= $bottom && $bottom - $sy0 <= $m6_reach && ($below eq {} || $sy0 > $below)} {
                        set below $sy0
                    }
                    if {$sy0 >= $top && $sy1 - $top <= $m6_reach && ($above eq {} || $sy1 < $above)} {
                        set above $sy1
                    }
                }
                set low [expr {$below eq {} ? $bottom : $below}]
                set high [expr {$above eq {} ? $top : $above}]
                set reaches_m6 0
                foreach strap $m6_straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 < $high && $sy1 > $low} {
                        set reaches_m6 1
                    }
                }
                set clearance [list [expr {$x0 - $spacing}] [expr {$low - $spacing}] [expr {$x1 + $spacing}] [expr {$high + $spacing}]]
                if {[overlaps_any $clearance $blockers]} continue

                # M6 straps that stop short of the strap are carried on over it where they can be
                set carried {}
                if {!$reaches_m6} {
                    foreach strap $m6_straps {
                        lassign $strap sx0 sy0 sx1 sy1
                        if {$sy0 < $low || $sy1 > $high} continue
                        if {$sx1 < $x0 && $x0 - $sx1 <= $m6_reach} {
                            set piece [list $sx1 $sy0 $x1 $sy1]
                        } elseif {$sx0 > $x1 && $sx0 - $x1 <= $m6_reach} {
                            set piece [list $x0 $sy0 $sx0 $sy1]
                        } else {
                            continue
                        }
                        lassign $piece px0 py0 px1 py1
                        if {![overlaps_any [list [expr {$px0 - $m6_spacing}] [expr {$py0 - $m6_spacing}] \
                                [expr {$px1 + $m6_spacing}] [expr {$py1 + $m6_spacing}]] $m6_blockers]} {
                            lappend carried $piece
                        }
                    }
                    if {![llength $carried]} continue
                }
                foreach piece $carried {
                    odb::dbSBox_create $swire $m6 {*}$piece STRIPE
                    incr extended
                }
                odb::dbSBox_create $swire $m5 $x0 $low $x1 $high STRIPE
                lappend blockers [list $x0 $low $x1 $high]
                incr added
                set placed 1
                break
            }
            if {!$placed} {
                incr blocked
            }
        }
    }
    return [list $added $blocked $extended]
}
