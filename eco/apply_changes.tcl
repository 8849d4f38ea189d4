# Metal-only change: a change list (format in the README beside this script) applied to a released final
# database, the touched nets routed again in metal and vias only

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
source $root/flow/geometry.tcl
source $root/flow/settings/layout.tcl
source $root/flow/report.tcl
set block [ord::get_db_block]
set changes_file $::env(ECO_CHANGES)

# Cells of the start, to hold the result to
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set start_cells [cell_state]

# Change list
set changes {}
set channel [open $changes_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> inst_name pin from to driver reason]} {
        error "$changes_file:$line_number: line not read: $line"
    }
    lappend changes [list $line_number $inst_name $pin $from $to $driver]
}
close $channel
if {![llength $changes]} {
    error "$changes_file: no change read"
}

# Each line held to the start database: the pin's present net, and the driver of an existing target net
set new_nets [dict create]
foreach change $changes {
    lassign $change line_number inst_name pin from to driver
    set where "$changes_file:$line_number"
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$where: instance $inst_name not found"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$where: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    set present [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$present ne $from} {
        error "$where: $inst_name/$pin is on $present, the list says $from"
    }
    if {$driver eq "new"} {
        if {![dict exists $new_nets $to] && [$block findNet $to] ne "NULL"} {
            error "$where: new net $to already stands in the start database"
        }
        dict set new_nets $to 1
        continue
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} {
        error "$where: net $to not found"
    }
    set drivers {}
    foreach net_iterm [$target getITerms] {
        if {[$net_iterm isOutputSignal]} {
            lappend drivers "[[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]"
        }
    }
    if {$drivers ne [list $driver]} {
        error "$where: net $to is driven by {$drivers}, the list says $driver"
    }
}

# Pins moved, with the touched nets' wires taken out
global_route -start_incremental
set touched [dict create]
dict for {name -} $new_nets {
    dict set touched $name [odb::dbNet_create $block $name]
}
# Spares and their tie nets are kept from repair by dont_touch, which is lifted for the edit alone.
set held {}
foreach change $changes {
    lassign $change line_number inst_name pin from to driver
    set inst [$block findInst $inst_name]
    set objects [list $inst]
    foreach name [list $from $to] {
        if {$name ne "-"} {
            lappend objects [$block findNet $name]
        }
    }
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    set iterm [$inst findITerm $pin]
    if {$from ne "-"} {
        dict set touched $from [$iterm getNet]
        $iterm disconnect
    }
    set net [$block findNet $to]
    $iterm connect $net
    dict set touched $to $net
}
foreach object $held {
    $object setDoNotTouch 1
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "change list: [llength $changes] pin changes, [dict size $new_nets] new nets, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

set channel [open $stage_dir/drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $stage_dir/router_drc.rpt w]
puts $channel "router markers $markers"
close $channel
puts "router markers: $markers"

# Every cell as it was: master, place, orientation and status
set end_cells [cell_state]
set differences 0
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        puts "cell $name removed"
        incr differences
    } elseif {[dict get $end_cells $name] ne $state} {
        puts "cell $name changed: $state -> [dict get $end_cells $name]"
        incr differences
    }
}
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        puts "cell $name added"
        incr differences
    }
}
if {$differences} {
    error "$differences cells differ from the start database"
}
puts "cells: [dict size $end_cells], none added, removed, moved, resized or re-oriented"

# Extracted timing, and the slack through every changed pin at the slow corner
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints_on_wires
stage_summary $stage_dir $l_core_area
clock_summary $stage_dir
set channel [open $stage_dir/changed_pins.rpt w]
puts $channel [format "%-44s %10s %10s" "pin" "setup ps" "hold ps"]
foreach change $changes {
    lassign $change line_number inst_name pin
    set sta_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $inst_name]/$pin"]
    if {![llength $sta_pin]} {
        error "timer has no pin $inst_name/$pin"
    }
    set setup [get_property $sta_pin slack_max]
    set hold [get_property $sta_pin slack_min]
    puts $channel [format "%-44s %10s %10s" "$inst_name/$pin" $setup $hold]
}
close $channel

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $stage_dir/$top.v

# Parasitics for hand-off, from the kit's one extraction model
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage_dir/$top.spef
