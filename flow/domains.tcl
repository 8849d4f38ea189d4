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
        $power disconnect
        $power connect $switched_net
        incr count
    }
    puts "connect_supplies: $count instances on VDD_SW"
}
