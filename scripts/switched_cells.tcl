# Switched cells of a layout database, for the power cycle (E2)

# A failed run leaves no list behind, so a list in place is always a complete one.
set path $::env(SWITCHED_CELLS)
file delete $path
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set group [$block findGroup PD_SW]
set switched_net [$block findNet VDD_SW]
if {$group eq "NULL" || $switched_net eq "NULL"} {
    puts "SWITCHED CELLS FAIL: no PD_SW group or no VDD_SW net in $::env(CHECK_DB)"
    exit 1
}

# By group membership
set by_group [dict create]
foreach inst [$group getInsts] {
    dict set by_group [$inst getName] 1
}

# By supply: every cell with a pin on VDD_SW and at least one signal pin
# Taps and fill inside the region are on VDD_SW as well, but they drive nothing and are not in the netlist.
set has_signal [dict create]
set by_supply [dict create]
foreach iterm [$switched_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $has_signal $master_name]} {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        dict set has_signal $master_name $signal
    }
    if {[dict get $has_signal $master_name]} {
        dict set by_supply [$inst getName] 1
    }
}

# Both counts must name the same cells
set group_only {}
foreach name [dict keys $by_group] {
    if {![dict exists $by_supply $name]} {
        lappend group_only $name
    }
}
set supply_only {}
foreach name [dict keys $by_supply] {
    if {![dict exists $by_group $name]} {
        lappend supply_only $name
    }
}
puts "switched cells: [dict size $by_group] in PD_SW, [dict size $by_supply] with a signal pin on VDD_SW"
foreach name [lrange $group_only 0 9] {
    puts "  $name is in PD_SW but has no pin on VDD_SW"
}
foreach name [lrange $supply_only 0 9] {
    puts "  $name has a pin on VDD_SW but is not in PD_SW"
}
if {[dict size $by_group] == 0} {
    puts "SWITCHED CELLS FAIL: the PD_SW group is empty"
    exit 1
}
if {[llength $group_only] || [llength $supply_only]} {
    puts "SWITCHED CELLS FAIL: PD_SW and the VDD_SW pins disagree ([llength $group_only] only in PD_SW,\
        [llength $supply_only] only on VDD_SW)"
    exit 1
}

# List: both counts, then the names as the database holds them
set file [open $path.new w]
puts $file "count group [dict size $by_group]"
puts $file "count supply [dict size $by_supply]"
foreach name [lsort [dict keys $by_group]] {
    puts $file $name
}
close $file
file rename -force $path.new $path
puts "SWITCHED CELLS PASS: [dict size $by_group] cells written to $path"
