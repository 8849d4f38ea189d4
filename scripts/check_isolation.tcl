# Every net leaving the switched domain ends at isolation clamps in the always-on region

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/kit.tcl

# Database: one opened with -db, else CHECK_DB (.odb, or .def read over the kit's LEF)
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        puts "ISOLATION FAIL: no database (open one with -db or set CHECK_DB to an .odb or .def)"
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
}
set block [ord::get_db_block]
puts "isolation: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

set failures 0
proc failure {message} {
    incr ::failures
    if {$::failures <= 50} {
        puts "FAIL $message"
    }
}

# Switched domain: the PD_SW group and every instance of u_switched
set switched_group [$block findGroup PD_SW]
set switched_region [$block findRegion PD_SW]
set switched_boxes {}
if {$switched_region ne "NULL"} {
    foreach box [$switched_region getBoundaries] {
        lappend switched_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set switched [dict create]
set by_group 0
set by_name 0
foreach inst [$block getInsts] {
    set in_group [expr {$switched_group ne "NULL" && [$inst getGroup] eq $switched_group}]
    set in_hierarchy [string match "u_switched/*" [$inst getName]]
    if {$in_group || $in_hierarchy} {
        dict set switched $inst 1
    }
    incr by_group $in_group
    incr by_name $in_hierarchy
    if {$in_hierarchy && $switched_group ne "NULL" && !$in_group} {
        failure "[$inst getName] belongs to u_switched but not to the PD_SW group"
    }
}
puts "isolation: [dict size $switched] switched instances ($by_group in PD_SW, $by_name named under u_switched),\
    [llength $switched_boxes] region boxes"
if {[dict size $switched] == 0 || [llength $switched_boxes] == 0} {
    puts "ISOLATION FAIL: no switched instances or no PD_SW region in the database"
    exit 1
}

proc is_switched {inst} {
    dict exists $::switched $inst
}

proc inside_switched_region {inst} {
    set box [$inst getBBox]
    foreach region $::switched_boxes {
        lassign $region x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}

proc signal_net {net} {
    expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# Follows a net back through buffers and inverters to the net that the tree starts from, with the count of
# inversions and the switched cells on the way
proc enable_root {net} {
    set inversions 0
    set switched_cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match "INV*" $master]} {
            incr inversions
        } elseif {![string match "BUF*" $master]} {
            break
        }
        if {[is_switched $driver]} {
            lappend switched_cells [$driver getName]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [signal_net [$iterm getNet]]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} break
        set net $input
    }
    list $net $inversions $switched_cells
}

# Clamp cells: the AND cells of the rab_iso_clamp instances in the top
set clamps [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_iso_[A-Za-z0-9_]+[./]u_and(\\?\[[0-9]+\\?\]|_[0-9]+_)?$} [$inst getName]]} {
        dict set clamps $inst 1
    }
}
puts "isolation: [dict size $clamps] clamp cells"
if {[dict size $clamps] == 0} {
    puts "ISOLATION FAIL: no clamp cells (u_iso_*.u_and) in the database"
    exit 1
}

# Each clamp is an AND of a switched signal with its family's enable, placed outside the switched region
# The scan output clamps have their own enable, which opens only in scan mode.
set enable_roots [dict create]
set family_roots [dict create]
set clamp_inputs [dict create]
foreach inst [dict keys $clamps] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match "AND2x*" $master]} {
        failure "clamp $name is a $master, not an AND2 cell"
        continue
    }
    if {[is_switched $inst]} {
        failure "clamp $name belongs to the switched domain"
    }
    if {![$inst isPlaced]} {
        failure "clamp $name is not placed"
    } elseif {[inside_switched_region $inst]} {
        lassign [$inst getLocation] x y
        failure [format "clamp %s is placed inside the switched region at (%.3f, %.3f) um" $name \
            [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
    }
    set data_pin [$inst findITerm A]
    set enable_pin [$inst findITerm B]
    if {![signal_net [$data_pin getNet]] || ![signal_net [$enable_pin getNet]]} {
        failure "clamp $name has an unconnected input"
        continue
    }
    dict set clamp_inputs $data_pin 1
    lassign [enable_root [$enable_pin getNet]] root inversions switched_cells
    if {$inversions % 2} {
        failure "clamp $name takes the isolation enable [$root getName] inverted"
    }
    if {[llength $switched_cells]} {
        failure "the isolation enable of clamp $name passes the switched cell [lindex $switched_cells 0]"
    }
    dict lappend enable_roots $root $name
    set family [expr {[string match "u_iso_scan_out*" $name] ? "scan" : "data"}]
    dict set family_roots $family $root 1
}

# One enable net for each family, driven from the always-on side
dict for {family roots} $family_roots {
    if {[dict size $roots] != 1} {
        foreach root [dict keys $roots] {
            set names [dict get $enable_roots $root]
            failure "$family clamp enable tree from net [$root getName] feeds [llength $names] clamps, such as [lindex $names 0]"
        }
    }
}
if {![dict exists $family_roots data]} {
    failure "no data clamps found"
}
foreach root [dict keys $enable_roots] {
    set driven 0
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            incr driven
            set driver [$iterm getInst]
            if {[is_switched $driver]} {
                failure "clamp enable [$root getName] is driven from the switched domain by [$driver getName]"
            }
            if {[string match "TIE*" [[$driver getMaster] getName]]} {
                failure "clamp enable [$root getName] is tied by [$driver getName]"
            }
        }
    }
    if {$driven == 0 && [llength [$root getBTerms]] == 0} {
        failure "clamp enable [$root getName] has no driver"
    }
}
foreach root [dict keys $enable_roots] {
    set drivers {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    puts "isolation: [llength [dict get $enable_roots $root]] clamp enables come from net [$root getName], driven by [join $drivers {, }]"
}

# Boundary nets: driven in the switched domain, with a load outside it
set boundary 0
set clamped_loads 0
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set from_switched 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_switched [$iterm getInst]]} {
            set from_switched 1
            break
        }
    }
    if {!$from_switched} continue
    set outside {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_switched [$iterm getInst]]} continue
        lappend outside $iterm
    }
    set ports [$net getBTerms]
    if {[llength $outside] == 0 && [llength $ports] == 0} continue
    incr boundary
    foreach iterm $outside {
        if {[dict exists $clamp_inputs $iterm]} {
            incr clamped_loads
        } else {
            set load [$iterm getInst]
            failure "net [$net getName] leaves the switched domain unclamped into\
                [$load getName]/[[$iterm getMTerm] getName] ([[$load getMaster] getName])"
        }
    }
    foreach port $ports {
        failure "net [$net getName] leaves the switched domain unclamped at port [$port getName]"
    }
}

# Summary
set unused [expr {[dict size $clamp_inputs] - $clamped_loads}]
puts "isolation: $boundary boundary nets, $clamped_loads clamped loads, [dict size $clamps] clamps checked,\
    $unused clamp inputs not on a boundary net"
if {$boundary == 0} {
    failure "no net leaves the switched domain, so the domain was not found as expected"
}
if {$failures > 0} {
    puts "ISOLATION FAIL: $failures faults"
    exit 1
}
puts "ISOLATION PASS"
exit 0
