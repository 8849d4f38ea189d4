# Power domain membership and supply connections

# Marks every cell of the netlist outside PD_SW as always-on, so that cells added later can be told apart
proc mark_always_on {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        odb::dbBoolProperty_create $inst always_on 1
    }
}

proc is_marked_always_on {inst} {
    expr {[odb::dbBoolProperty_find $inst always_on] ne "NULL"}
}

# Buffers and gates that repair adds join no group. Such a cell belongs to PD_SW when its input is driven
# from PD_SW or every load of its output lies in PD_SW, so it is placed and supplied with its domain.
proc assign_new_cells {} {
    set block [ord::get_db_block]
    set switched [$block findGroup PD_SW]
    set added 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[is_marked_always_on $inst]} continue
            set from_switched 0
            set loads 0
            set switched_loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[$other getInst] getGroup] eq $switched} {
                            set from_switched 1
                        }
                    }
                } elseif {[$iterm isOutputSignal]} {
                    foreach other [$net getITerms] {
                        if {![$other isInputSignal]} continue
                        incr loads
                        if {[[$other getInst] getGroup] eq $switched} {
                            incr switched_loads
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        incr loads
                    }
                }
            }
            if {$from_switched || ($loads > 0 && $loads == $switched_loads)} {
                $switched addInst $inst
                incr added
                set changed 1
            }
        }
    }
    puts "assign_new_cells: $added cells joined PD_SW"
}

# Supplies: VDD_SW for PD_SW and for the taps and fill inside its boxes, VDD for the rest
proc connect_supplies {switched_boxes} {
    set block [ord::get_db_block]
    set switched [$block findGroup PD_SW]
    set dbu [$block getDefUnits]
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set switched_net [$block findNet VDD_SW]
    if {$switched_net eq "NULL"} {
        set switched_net [odb::dbNet_create $block VDD_SW]
        $switched_net setSpecial
        $switched_net setSigType POWER
    }
    set count 0
    foreach inst [$block getInsts] {
        set inside [expr {[$inst getGroup] eq $switched}]
        if {!$inside && [[$inst getMaster] getType] ne "CORE" && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            set x [expr {($x + [[$inst getMaster] getWidth] / 2) / double($dbu)}]
            set y [expr {($y + [[$inst getMaster] getHeight] / 2) / double($dbu)}]
            foreach box $switched_boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set inside 1
                }
            }
        }
        if {!$inside} continue
        set power [$inst findITerm VDD]
        if {$power eq "NULL"} continue
        # Cells held against repair are let go for the moment that their supply pin moves.
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $power disconnect
        $power connect $switched_net
        $inst setDoNotTouch $kept
        incr count
    }
    puts "connect_supplies: $count instances on VDD_SW"
}

# Always-on cells that a step dropped inside the switched fence move to the nearest point of the
# always-on strip or band, so that legalization finds them a site of their own supply.
proc move_always_on_out {switched_boxes always_on_boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set inside 0
        foreach region_box $switched_boxes {
            lassign $region_box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
            }
        }
        if {!$inside} continue
        set best ""
        foreach region_box $always_on_boxes {
            lassign $region_box x0 y0 x1 y1
            set near_x [expr {min(max($x, $x0 + 0.5), $x1 - 0.5)}]
            set near_y [expr {min(max($y, $y0 + 0.3), $y1 - 0.3)}]
            set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $near_x $near_y]
            }
        }
        lassign $best distance near_x near_y
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        $inst setLocation [expr {round($near_x * $dbu - $width / 2.0)}] [expr {round($near_y * $dbu - $height / 2.0)}]
        incr moved
    }
    puts "move_always_on_out: $moved always-on cells moved out of PD_SW"
}

# Macro clock lead ahead of the tree
# The clock tree stage gives the macros a branch of their own that leads the flops by the given lead, so
# the ideal clocks of placement and stitching take that lead at the macros' clock pins. Without it the
# stitch stage's repair padded 1,158 bank inputs against a hold miss of 5 ps that the branch removes (R30k).
proc lead_macro_clocks {lead} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {[llength $pins] != 32} {
        error "macro clock pins: [llength $pins] found, not 32"
    }
    set_clock_latency [expr {-$lead}] $pins
    puts "macro clock pins led by $lead ps: [llength $pins]"
}
