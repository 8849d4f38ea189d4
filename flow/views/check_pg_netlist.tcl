# Read-back of the power netlist: every cell's supply pins on the supplies of its domain in the UPF

source [file join [file dirname [info script]] power_intent.tcl]

load_power_netlist
set warnings [read_power_intent $views_dir/$top.upf]
if {[llength $warnings]} {
    error "the UPF reads with [llength $warnings] warnings, first: [lindex $warnings 0]"
}
index_domains
set supplies [primary_supplies]
set block [ord::get_db_block]
set faults {}

# Cells of the netlist without supplies, which the power netlist must hold one for one
set channel [open $views_dir/$top.v]
set text [read $channel]
close $channel
set plain [dict create]
foreach {line master name} [regexp -all -inline -line {^ (\w+) (\\\S+ |\S+) \(} $text] {
    dict set plain [string map {\\ ""} [string trim $name]] $master
}
unset text

# Supply pins of every cell
set counts [dict create]
set plain_found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set domain [lindex [element_of $name] 1]
    set key [string map {\\ ""} $name]
    if {![dict exists $plain $key]} {
        lappend faults "$name is not in the netlist without supplies"
    } elseif {[dict get $plain $key] ne [$master getName]} {
        lappend faults "$name is [$master getName] here and [dict get $plain $key] without supplies"
    } else {
        incr plain_found
    }
    if {$domain eq "" || ![dict exists $supplies $domain power] || ![dict exists $supplies $domain ground]} {
        lappend faults "$name is in domain '$domain', which has no primary supplies"
        continue
    }
    foreach use {POWER GROUND} kind {power ground} {
        set mterms [supply_mterms $master $use]
        if {![llength $mterms]} {
            lappend faults "$name ([$master getName]) has no $kind pin"
        }
        set expected [dict get $supplies $domain $kind]
        foreach mterm $mterms {
            set net [net_name [$inst getITerm $mterm]]
            dict incr counts "$domain [$mterm getName] $net"
            if {$net ne $expected} {
                lappend faults "$name of $domain has its $kind pin [$mterm getName] on $net, not $expected"
            }
        }
    }
}
if {$plain_found != [dict size $plain]} {
    lappend faults "[expr {[dict size $plain] - $plain_found}] cells of the netlist without supplies are missing here"
}

# Supply nets carry supply pins alone
set supply_nets [lsort -unique [concat {*}[lmap {domain pair} $supplies { dict values $pair }]]]
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend faults "no net $name in the power netlist"
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend faults "signal pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"
        }
    }
}

set channel [open $check_dir/pg_netlist.rpt w]
set count [llength [$block getInsts]]
set same [expr {$plain_found == [dict size $plain] && $plain_found == $count ? "yes" : "no"}]
puts $channel "cells $count, the same as the netlist without supplies: $same"
dict for {domain pair} $supplies {
    puts $channel "domain $domain: power [dict get $pair power], ground [dict get $pair ground]"
}
foreach key [lsort [dict keys $counts]] {
    lassign $key domain pin net
    puts $channel "$domain pin $pin on $net: [dict get $counts $key]"
}
foreach fault [lrange $faults 0 19] {
    puts $channel "FAULT $fault"
}
if {[llength $faults] > 20} {
    puts $channel "FAULT and [expr {[llength $faults] - 20}] more"
}
close $channel

if {[llength $faults]} {
    error "power netlist: [llength $faults] faults, first: [lindex $faults 0]"
}
