# Spare cell islands of both domains, for metal-only fixes

source $root/flow/clock_gates.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set switched_group [$block findGroup PD_SW]

# Island contents, west to east in one row
# The kit has no 2:1 multiplexer, so AO22 with one of the inverters stands for it, as in the scan
# multiplexers. Sizes are those the flow allows, so a fix is timed with the cells that repair uses, and
# RVT leaks least: about a seventh of LVT at SS.
set spare_cells {
    NAND2x1 NOR2x1 INVx1 XOR2x1 AO22x1 TIELOx1 DFFASRHQNx1 TIEHIx1 AOI21x1 OAI21x1 INVx1 NAND2x1 NOR2x1
}
set spare_flavour R

# Tie levels
# Each input sits at the level where the cell leaks least in the slow corner's Liberty (NAND2x1 361 pW
# with both inputs low, against 1,925 pW with both high). The flop is held in reset, so its state is
# known from power-up and its output never switches.
set spare_ties {
    NAND2x1 {A 0 B 0}
    NOR2x1 {A 1 B 1}
    INVx1 {A 0}
    XOR2x1 {A 1 B 0}
    AO22x1 {A1 0 A2 0 B1 0 B2 0}
    AOI21x1 {A1 0 A2 0 B 0}
    OAI21x1 {A1 0 A2 0 B 0}
    DFFASRHQNx1 {D 0 RESETN 0 SETN 1}
}

# Spare flop clocks
# A flop whose clock pin is tied leaves an unclocked register pin, which check_setup reports, and both the
# route gate and sign-off want it clean. So each spare flop hangs on its domain's tree as an ordinary sink:
# the always-on one on the net that feeds the domain's clock gate, the switched one behind that gate. The
# tree builder rewires these pins, so the flops are not held against changes, only fixed in place. Each
# costs about 1.4 uW of clock power at SS.
#
# Spare flops stay off the scan chains, since the kit's flop with a reset has no scan twin and a flop held
# in reset shifts nothing. A fix that uses one ties its set and reset inactive or takes them to the domain's
# reset, and can stitch it into a chain of its own domain and clock through the island's AO22 and an
# inverter, as the scan step does for the design's own flops with a reset. Left off the chains, the flop
# and its cone are covered by functional tests alone.
set domain_gate [domain_clock_gate]
set spare_clock_nets [dict create \
    ao [[$domain_gate findITerm CLK] getNet] \
    sw [[$domain_gate findITerm GCLK] getNet]]
dict for {domain net} $spare_clock_nets {
    if {$net eq "NULL"} {
        error "spares: no $domain clock net at the domain's clock gate"
    }
}

# Cells on late paths
# The islands follow the area of the cells that are not on paths within 100 ps of their clock. Counted
# with all cells, the tiles of the write path's window stage took their share of islands, and its paths
# lost 7 ps after routing (R31a).
set spare_late_slack 100
set late_cells [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $spare_late_slack -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            dict set late_cells [sta::sta_to_db_inst $cell] 1
        }
    }
}
puts "spares: [dict size $late_cells] cells on paths within $spare_late_slack ps of their clock"

# Island count by domain
# The tree and the repairs after placement add about 16% to the cells (R29: 82,725 placed, 95,839
# final), so 1.15% of the cells now is about 1% of the final ones.
set spare_share 0.0115
set spare_tile 30.0
proc spare_domain {inst} {
    expr {[$inst getGroup] eq "NULL" ? "ao" : "sw"}
}
set spare_boxes [dict create sw $switched_boxes ao [list $ao_strip_box $ao_band_box]]
set cell_count [dict create ao 0 sw 0]
set tile_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set domain [spare_domain $inst]
    dict incr cell_count $domain
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $late_cells $inst]} continue
    set key [list $domain [expr {int($x / $spare_tile)}] [expr {int($y / $spare_tile)}]]
    dict lappend tile_cells $key [list $x $y $area]
}
set island_count [dict create]
dict for {domain count} $cell_count {
    dict set island_count $domain [expr {max(2, round($spare_share * $count / [llength $spare_cells]))}]
}

# Islands by tile, in proportion to the cell area placed there, largest remainders first
proc share_out {total weights} {
    set sum [tcl::mathop::+ 0.0 {*}[dict values $weights]]
    set counts [dict create]
    set remainders {}
    set given 0
    dict for {key weight} $weights {
        set exact [expr {$total * $weight / $sum}]
        dict set counts $key [expr {int($exact)}]
        incr given [expr {int($exact)}]
        lappend remainders [list $key [expr {$exact - int($exact)}]]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total - $given - 1}]] {
        dict incr counts [lindex $item 0]
    }
    return $counts
}

# Island targets inside a tile: its cells cut into equal areas along the tile's longer spread, and the
# centre of area of each part
proc tile_targets {cells count} {
    set xs [lmap cell $cells { lindex $cell 0 }]
    set ys [lmap cell $cells { lindex $cell 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set total [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 2 }]]
    set parts [lrepeat $count {0.0 0.0 0.0}]
    set running 0.0
    foreach cell [lsort -real -index $axis $cells] {
        lassign $cell x y area
        set part [expr {min($count - 1, int($count * $running / $total))}]
        lassign [lindex $parts $part] sum_area sum_x sum_y
        lset parts $part [list [expr {$sum_area + $area}] [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}]]
        set running [expr {$running + $area}]
    }
    set targets {}
    foreach part $parts {
        lassign $part sum_area sum_x sum_y
        if {$sum_area > 0} {
            lappend targets [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
        }
    }
    return $targets
}

set targets [dict create ao {} sw {}]
foreach domain {sw ao} {
    set weights [dict create]
    dict for {key cells} $tile_cells {
        if {[lindex $key 0] ne $domain} continue
        dict set weights $key [tcl::mathop::+ 0.0 {*}[lmap cell $cells { lindex $cell 2 }]]
    }
    dict for {key count} [share_out [dict get $island_count $domain] $weights] {
        if {$count == 0} continue
        dict lappend targets $domain {*}[tile_targets [dict get $tile_cells $key] $count]
    }
}

# Rows of each domain, with the spans that fixed cells, macros and blockages take
proc inside_boxes {box boxes} {
    foreach region_box $boxes {
        lassign [lmap value $region_box { to_dbu $value }] x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}
set domain_rows [dict create ao {} sw {}]
foreach row [$block getRows] {
    foreach domain {sw ao} {
        if {[inside_boxes [$row getBBox] [dict get $spare_boxes $domain]]} {
            dict lappend domain_rows $domain $row
        }
    }
}
set taken [dict create]
set row_ys [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex $row_ys 0]
proc take_box {x0 y0 x1 y1} {
    global row_origin row_height
    set first [expr {max(0, ($y0 - $row_origin) / $row_height)}]
    set last [expr {($y1 - $row_origin + $row_height - 1) / $row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::taken [expr {$row_origin + $index * $row_height}] [list $x0 $x1]
    }
}
set macro_halo_dbu [to_dbu $macro_halo]
foreach inst [$block getInsts] {
    set halo [expr {[[$inst getMaster] isBlock] ? $macro_halo_dbu : 0}]
    if {!$halo && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Start positions on the site grid where an island of the width fits between fixed cells, as {first last}
proc row_gaps {row width} {
    set box [$row getBBox]
    set pitch [[$row getSite] getWidth]
    set y [$box yMin]
    set spans [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
    set gaps {}
    set start [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
        lassign $span x0 x1
        set end [expr {min($x0, [$box xMax])}]
        set first [expr {[$box xMin] + (($start - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        set last [expr {[$box xMin] + (($end - $width - [$box xMin]) / $pitch) * $pitch}]
        if {$last >= $first} {
            lappend gaps [list $first $last]
        }
        set start [expr {max($start, $x1)}]
    }
    return $gaps
}

# Movable cells by row, weighted by whether they lie on a late path
# An island legalized into the middle of a late path stretches its wires: placed at the centres of area
# alone, the islands left five write path endpoints 4.5 ps short after routing. So each island takes the
# place near its target that pushes the fewest cells aside, and cells of paths within 100 ps of their
# clock count ten times. One micron of cells pushed aside weighs as much as two of distance from the target.
set spare_late_weight 10.0
set spare_push_weight 2.0
set spare_reach_x [to_dbu 12.0]
set spare_reach_y [to_dbu 3.0]
set movable [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set weight [expr {[dict exists $late_cells $inst] ? $spare_late_weight : 1.0}]
    dict lappend movable [$box yMin] [list [$box xMin] [$box xMax] $weight]
}
# Weighted length of the cells that an island from x to x + width pushes aside
proc pushed {cells x width} {
    set sum 0.0
    foreach cell $cells {
        lassign $cell x0 x1 weight
        set overlap [expr {min($x1, $x + $width) - max($x0, $x)}]
        if {$overlap > 0} {
            set sum [expr {$sum + $overlap * $weight}]
        }
    }
    return $sum
}

# Best place of an island near a target, as {cost row x}, or {} where no row in reach has room
proc island_place {rows target_x target_y width} {
    global movable spare_reach_x spare_reach_y spare_push_weight
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$dy > $spare_reach_y} continue
        set pitch [[$row getSite] getWidth]
        set near {}
        if {[dict exists $movable [$box yMin]]} {
            foreach cell [dict get $movable [$box yMin]] {
                if {[lindex $cell 1] > $target_x - $spare_reach_x - $width && [lindex $cell 0] < $target_x + $spare_reach_x + $width} {
                    lappend near $cell
                }
            }
        }
        set starts [list [expr {round($target_x - $width / 2.0)}]]
        foreach cell $near {
            lappend starts [lindex $cell 1] [expr {[lindex $cell 0] - $width}]
        }
        foreach gap [row_gaps $row $width] {
            lassign $gap first last
            foreach start $starts {
                set x [expr {[$box xMin] + (($start - [$box xMin]) / $pitch) * $pitch}]
                set x [expr {min(max($x, $first), $last)}]
                set dx [expr {abs($x + $width / 2.0 - $target_x)}]
                if {$dx > $spare_reach_x} continue
                set cost [expr {$dx + $dy + $spare_push_weight * [pushed $near $x $width]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x]
                }
            }
        }
    }
    return $best
}

# Nearest room anywhere in the domain, where none lies in reach
proc nearest_place {rows target_x target_y width} {
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set pitch [[$row getSite] getWidth]
        foreach gap [row_gaps $row $width] {
            lassign $gap first last
            set x [expr {[$box xMin] + round(($target_x - $width / 2.0 - [$box xMin]) / double($pitch)) * $pitch}]
            set x [expr {min(max($x, $first), $last)}]
            set cost [expr {$dy + abs($x + $width / 2.0 - $target_x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
    }
    return $best
}

# Islands
set masters [lmap cell $spare_cells { $db findMaster ${cell}_ASAP7_75t_$spare_flavour }]
foreach master $masters cell $spare_cells {
    if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$spare_flavour"
    }
}
set island_width [tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]]
set report [open $stage_dir/spares.rpt w]
puts $report "# domain island x y cells (um, lower left)"
set spare_total [dict create ao 0 sw 0]
foreach domain {sw ao} {
    set index 0
    foreach target [dict get $targets $domain] {
        lassign [lmap value $target { to_dbu $value }] target_x target_y
        set best [island_place [dict get $domain_rows $domain] $target_x $target_y $island_width]
        if {$best eq ""} {
            set best [nearest_place [dict get $domain_rows $domain] $target_x $target_y $island_width]
        }
        if {$best eq ""} {
            error "spares: no room for a $domain island near [lmap value $target { format %.1f $value }]"
        }
        lassign $best cost row x
        set y [[$row getBBox] yMin]
        take_box $x $y [expr {$x + $island_width}] [expr {$y + 1}]

        # Cells of the island, each input on the tie of its level
        set prefix spare_${domain}_$index
        set tie_nets [dict create]
        foreach level {0 1} suffix {lo hi} {
            dict set tie_nets $level [odb::dbNet_create $block ${prefix}_tie_$suffix]
        }
        set used [dict create]
        foreach master $masters cell $spare_cells {
            set name ${prefix}_${cell}_[expr {[dict exists $used $cell] ? [dict get $used $cell] : 0}]
            dict incr used $cell
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            if {$domain eq "sw"} {
                $switched_group addInst $inst
            } else {
                odb::dbBoolProperty_create $inst always_on 1
            }
            switch $cell {
                TIELOx1 { [$inst findITerm L] connect [dict get $tie_nets 0] }
                TIEHIx1 { [$inst findITerm H] connect [dict get $tie_nets 1] }
                default {
                    dict for {pin level} [dict get $spare_ties $cell] {
                        [$inst findITerm $pin] connect [dict get $tie_nets $level]
                    }
                }
            }
            if {[string match DFF* $cell]} {
                [$inst findITerm CLK] connect [dict get $spare_clock_nets $domain]
            } else {
                $inst setDoNotTouch 1
            }
        }
        dict for {level net} $tie_nets {
            $net setDoNotTouch 1
        }
        dict incr spare_total $domain [llength $spare_cells]
        puts $report [format "%s %d %.3f %.3f %d" $domain $index [expr {($x - $island_width) / double($dbu)}] \
            [expr {$y / double($dbu)}] [llength $spare_cells]]
        incr index
    }
}
close $report
puts "spares: [dict get $island_count sw] switched and [dict get $island_count ao] always-on islands,\
    [dict get $spare_total sw] and [dict get $spare_total ao] cells, for [dict get $cell_count sw] and\
    [dict get $cell_count ao] placed cells"
