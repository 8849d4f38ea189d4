# Overlaps of each supply net on adjacent layers, with and without vias

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/kit.tcl

# Database: CHECK_DB, an .odb or a .def read over the kit's LEF
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "SUPPLY VIAS FAIL: no database (set CHECK_DB to an .odb or .def)"
    exit 1
}
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bin_size 5000

set passed 0
set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $detail"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Boxes filed in square bins, so that a box finds its neighbours
proc file_boxes {boxes} {
    set bins [dict create]
    set index 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
            for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
                dict lappend bins $bx,$by $index
            }
        }
        incr index
    }
    return $bins
}

proc neighbours {bins box} {
    lassign $box x0 y0 x1 y1
    set found {}
    for {set bx [expr {$x0 / $::bin_size}]} {$bx <= $x1 / $::bin_size} {incr bx} {
        for {set by [expr {$y0 / $::bin_size}]} {$by <= $y1 / $::bin_size} {incr by} {
            if {[dict exists $bins $bx,$by]} {
                lappend found {*}[dict get $bins $bx,$by]
            }
        }
    }
    lsort -integer -unique $found
}

# How much of a thin strip the boxes of a layer cover: none, part or full. The strip runs along x when
# its height is one unit, else along y.
proc coverage {boxes bins strip} {
    lassign $strip sx0 sy0 sx1 sy1
    set along_x [expr {$sy1 - $sy0 == 1}]
    set spans {}
    foreach index [neighbours $bins $strip] {
        lassign [lindex $boxes $index] x0 y0 x1 y1
        if {$x1 <= $sx0 || $x0 >= $sx1 || $y1 <= $sy0 || $y0 >= $sy1} continue
        if {$along_x} {
            lappend spans [list [expr {max($x0, $sx0)}] [expr {min($x1, $sx1)}]]
        } else {
            lappend spans [list [expr {max($y0, $sy0)}] [expr {min($y1, $sy1)}]]
        }
    }
    if {![llength $spans]} {
        return none
    }
    set start [expr {$along_x ? $sx0 : $sy0}]
    set end [expr {$along_x ? $sx1 : $sy1}]
    set reach $start
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $reach} break
        set reach [expr {max($reach, $high)}]
    }
    expr {$reach >= $end ? "full" : "part"}
}

# Strips one unit wide just outside each side of a box: left, right, bottom, top
proc side_strips {box} {
    lassign $box x0 y0 x1 y1
    list [list [expr {$x0 - 1}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 1}] $y1] \
        [list $x0 [expr {$y0 - 1}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + 1}]]
}

# Metal of a net by routing level: its wires, and the supply pins of the macros on it
proc net_metal {net} {
    set metal [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set level [[$sbox getTechLayer] getRoutingLevel]
            if {$level == 0} continue
            dict lappend metal $level [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
                set rect [$shape getBox]
                $transform apply $rect
                dict lappend metal [$layer getRoutingLevel] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $metal
}

# Cut boxes of every via of a net, by the routing level of the layer below the cut. A via array is
# kept as the bounding box of its cuts with their number.
set via_cuts [dict create]
proc via_cut_box {via} {
    if {[dict exists $::via_cuts $via]} {
        return [dict get $::via_cuts $via]
    }
    set cut_box {}
    set count 0
    set level 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
        set level [[$layer getLowerLayer] getRoutingLevel]
        incr count
        if {$cut_box eq {}} {
            set cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $cut_box x0 y0 x1 y1
            set cut_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    dict set ::via_cuts $via [list $level $count $cut_box]
    return [list $level $count $cut_box]
}

proc net_cuts {net} {
    set cuts [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            lassign [via_cut_box $via] level count cut_box
            if {$count == 0} continue
            lassign [$sbox getViaXY] x y
            lassign $cut_box x0 y0 x1 y1
            dict lappend cuts $level [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $count]
        }
    }
    return $cuts
}

# Smallest cuts of each cut layer: the kit's default via as drawn, and its default via rule turned either
# way. Each is {cut_width cut_height lower_enclosures upper_enclosures}, enclosures as {left right bottom top}.
proc cut_templates {lower_level} {
    set tech [ord::get_db_tech]
    set templates {}
    foreach via [$tech getVias] {
        if {![$via isDefault] || [[$via getBottomLayer] getRoutingLevel] != $lower_level} continue
        set boxes [dict create]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            set role [expr {[$layer getType] eq "CUT" ? "cut" : ([$layer getRoutingLevel] == $lower_level ? "lower" : "upper")}]
            dict set boxes $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $boxes cut] cx0 cy0 cx1 cy1
        set template [list [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}]]
        foreach role {lower upper} {
            lassign [dict get $boxes $role] x0 y0 x1 y1
            lappend template [list [expr {$cx0 - $x0}] [expr {$x1 - $cx1}] [expr {$cy0 - $y0}] [expr {$y1 - $cy1}]]
        }
        lappend templates $template
    }
    foreach rule [$tech getViaGenerateRules] {
        if {![$rule isDefault]} continue
        set parts [dict create]
        for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
            set layer_rule [$rule getViaLayerRule $i]
            set layer [$layer_rule getLayer]
            if {[$layer getType] eq "CUT"} {
                set rect [$layer_rule getRect]
                dict set parts cut [list [$rect dx] [$rect dy]]
                dict set parts level [[$layer getLowerLayer] getRoutingLevel]
            } else {
                dict set parts [$layer getRoutingLevel] [$layer_rule getEnclosure]
            }
        }
        if {![dict exists $parts level] || [dict get $parts level] != $lower_level} continue
        lassign [dict get $parts cut] width height
        foreach lower_turn {0 1} {
            foreach upper_turn {0 1} {
                set template [list $width $height]
                foreach level [list $lower_level [expr {$lower_level + 1}]] turn [list $lower_turn $upper_turn] {
                    lassign [dict get $parts $level] first second
                    if {$turn} {
                        lassign [list $second $first] first second
                    }
                    lappend template [list $first $first $second $second]
                }
                lappend templates $template
            }
        }
    }
    return $templates
}

# A cut fits an overlap when it lies inside it with each layer's enclosure on every side where that
# layer ends at the overlap's edge. Spacing to cuts outside the overlap is not looked at.
proc takes_cut {box lower_sides upper_sides templates} {
    lassign $box x0 y0 x1 y1
    foreach template $templates {
        lassign $template width height lower_enclosure upper_enclosure
        set need {0 0 0 0}
        foreach sides [list $lower_sides $upper_sides] enclosure [list $lower_enclosure $upper_enclosure] {
            set need [lmap side $sides amount $enclosure current $need {
                expr {$side eq "full" ? $current : max($current, $amount)}
            }]
        }
        lassign $need left right bottom top
        if {$x1 - $x0 >= $width + $left + $right && $y1 - $y0 >= $height + $bottom + $top} {
            return 1
        }
    }
    return 0
}

proc root_of {parent i} {
    while {[lindex $parent $i] != $i} {
        set i [lindex $parent $i]
    }
    return $i
}

# Overlap regions of two layers' metal, each a list of touching rectangles, as bounding boxes
proc overlap_regions {lower upper} {
    set lower_set [odb::orSets [lmap box $lower { odb::newSetFromRect {*}$box }]]
    set upper_set [odb::orSets [lmap box $upper { odb::newSetFromRect {*}$box }]]
    set pieces [lmap rect [odb::getRectangles [odb::andSet $lower_set $upper_set]] {
        list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
    set bins [file_boxes $pieces]
    set parent {}
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        lappend parent $i
    }
    set index 0
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        foreach other [neighbours $bins [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]] {
            if {$other <= $index} continue
            lassign [lindex $pieces $other] ox0 oy0 ox1 oy1
            set shared_x [expr {min($x1, $ox1) - max($x0, $ox0)}]
            set shared_y [expr {min($y1, $oy1) - max($y0, $oy0)}]
            if {($shared_x > 0 && $shared_y >= 0) || ($shared_y > 0 && $shared_x >= 0)} {
                lset parent [root_of $parent $other] [root_of $parent $index]
            }
        }
        incr index
    }
    set regions [dict create]
    set index 0
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set root [root_of $parent $index]
        if {[dict exists $regions $root]} {
            lassign [dict get $regions $root] rx0 ry0 rx1 ry1
            dict set regions $root [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
        } else {
            dict set regions $root $piece
        }
        incr index
    }
    dict values $regions
}

# Counts
# An overlap is full when it spans the whole width of both wires, so neither ends inside the other, and
# partial otherwise. An overlap without a via fails when a cut of the kit's smallest via fits in it.
# Columns: full with a via, full bare, partial with a via, partial bare where a cut fits, partial bare
# and too small for a cut
puts [format "%-7s %-6s %10s %10s %10s %10s %10s" net layers "full via" "full bare" "part via" "part fits" "part small"]
foreach net_name {VDD VDD_SW VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict 0 vias/$net_name "no net $net_name"
        continue
    }
    set metal [net_metal $net]
    set cuts [net_cuts $net]
    set pairs 0
    foreach lower_level [lsort -integer [dict keys $metal]] {
        set upper_level [expr {$lower_level + 1}]
        if {![dict exists $metal $upper_level]} continue
        incr pairs
        set lower [dict get $metal $lower_level]
        set upper [dict get $metal $upper_level]
        set lower_bins [file_boxes $lower]
        set upper_bins [file_boxes $upper]
        set lower_layer [$tech findRoutingLayer $lower_level]
        set upper_layer [$tech findRoutingLayer $upper_level]
        set pair_name [$lower_layer getName]-[$upper_layer getName]
        set lower_vertical [expr {[$lower_layer getDirection] eq "VERTICAL"}]
        set upper_vertical [expr {[$upper_layer getDirection] eq "VERTICAL"}]
        set level_cuts [expr {[dict exists $cuts $lower_level] ? [dict get $cuts $lower_level] : {}}]
        set cut_bins [file_boxes $level_cuts]
        set templates [cut_templates $lower_level]
        if {![llength $templates]} {
            verdict 0 vias/$net_name/$pair_name "the kit has no default via between these layers"
            continue
        }
        set counts [dict create full_via 0 full_bare 0 partial_via 0 partial_fit 0 partial_bare 0]
        set misses {}
        foreach region [overlap_regions $lower $upper] {
            lassign $region x0 y0 x1 y1
            set cut_count 0
            foreach index [neighbours $cut_bins $region] {
                lassign [lindex $level_cuts $index] cx0 cy0 cx1 cy1 count
                if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
                    incr cut_count $count
                }
            }
            set lower_sides [lmap strip [side_strips $region] { coverage $lower $lower_bins $strip }]
            set upper_sides [lmap strip [side_strips $region] { coverage $upper $upper_bins $strip }]

            # A wire reaching past the overlap across its own width ends inside the other
            set full 1
            foreach sides [list $lower_sides $upper_sides] vertical [list $lower_vertical $upper_vertical] {
                set across [expr {$vertical ? [lrange $sides 0 1] : [lrange $sides 2 3]}]
                if {[lsort -unique $across] ne "none"} {
                    set full 0
                }
            }
            set kind [expr {$full ? "full" : "partial"}]
            if {$cut_count > 0} {
                dict incr counts ${kind}_via
            } elseif {$full || [takes_cut $region $lower_sides $upper_sides $templates]} {
                dict incr counts [expr {$full ? "full_bare" : "partial_fit"}]
                lappend misses "$kind overlap of [microns [expr {$x1 - $x0}]] by [microns [expr {$y1 - $y0}]] um\
                    at ([microns $x0], [microns $y0]) without a via"
            } else {
                dict incr counts partial_bare
            }
        }
        puts [format "%-7s %-6s %10d %10d %10d %10d %10d" $net_name $pair_name {*}[dict values $counts]]
        dict with counts {
            verdict [expr {$full_bare + $partial_fit == 0}] vias/$net_name/$pair_name \
                "[expr {$full_bare + $partial_fit}] overlaps without a via that can take a cut,\
                $partial_bare partial ones too small for a cut"
        }
        foreach miss [lrange $misses 0 9] {
            puts "  $miss"
        }
    }
    if {$pairs == 0} {
        verdict 0 vias/$net_name "no two adjacent layers of $net_name carry metal"
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
