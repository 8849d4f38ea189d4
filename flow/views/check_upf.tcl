# Read-back of the UPF onto the power netlist: domains, supplies, switches and isolation against the netlist

source [file join [file dirname [info script]] power_intent.tcl]

# The slow corner's Liberty gives the isolation cells' functions.
foreach lib [corner_libs SS] {
    read_liberty $lib
}
load_power_netlist
set block [ord::get_db_block]
set faults {}
set lines {}

foreach warning [read_power_intent $views_dir/$top.upf] {
    lappend faults "UPF: $warning"
}
index_domains
set supplies [primary_supplies]

# Domains
set members [dict create]
set used_elements [dict create]
foreach inst [$block getInsts] {
    lassign [element_of [$inst getName]] element domain
    dict lappend members $domain $inst
    dict incr used_elements $element
}
if {$top_domain eq ""} {
    lappend faults "no domain holds the top scope (.)"
}
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    set count [expr {[dict exists $members $name] ? [llength [dict get $members $name]] : 0}]
    if {$count == 0} {
        lappend faults "domain $name holds no cell"
    }
    set unused {}
    foreach element [$domain getElements] {
        if {$element ne "." && ![dict exists $used_elements $element]} {
            lappend unused $element
        }
    }
    if {[llength $unused]} {
        lappend faults "domain $name: [llength $unused] elements name no cell, first [lindex $unused 0]"
    }
    lappend lines "domain $name: [llength [$domain getElements]] elements, $count cells"
}

# Supply ports: the block's ports that carry supply pins, each joined to the net of its name
set upf_ports {}
set joined [dict create]
set upf_nets {}
foreach command $upf_supplies {
    set options [supply_arguments $command]
    switch [lindex $command 0] {
        create_supply_port { lappend upf_ports [dict get $options name] }
        create_supply_net { lappend upf_nets [dict get $options name] }
        connect_supply_net {
            if {[dict exists $options -ports]} {
                foreach port [dict get $options -ports] {
                    dict set joined $port [dict get $options name]
                }
            }
        }
    }
}
set upf_nets [lsort -unique $upf_nets]
set netlist_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            lappend netlist_ports [$bterm getName]
            break
        }
    }
}
set netlist_ports [lsort $netlist_ports]
if {[lsort $upf_ports] ne $netlist_ports} {
    lappend faults "supply ports [lsort $upf_ports] in the UPF, $netlist_ports in the netlist"
}
foreach port $upf_ports {
    set bterm [$block findBTerm $port]
    if {![dict exists $joined $port]} {
        lappend faults "supply port $port joins no supply net"
    } elseif {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne [dict get $joined $port]} {
        lappend faults "supply port $port joins [dict get $joined $port] in the UPF but not in the netlist"
    }
}
lappend lines "supply ports [join $netlist_ports {, }], each on the net of its name"

# Each domain's cells are the cells on its primary power
set on_power [dict create]
foreach inst [$block getInsts] {
    foreach mterm [supply_mterms [$inst getMaster] POWER] {
        dict lappend on_power [net_name [$inst getITerm $mterm]] [$inst getName]
    }
}
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    if {![dict exists $supplies $name power] || ![dict exists $supplies $name ground]} {
        lappend faults "domain $name has no primary power or ground"
        continue
    }
    set power [dict get $supplies $name power]
    set ground [dict get $supplies $name ground]
    foreach net [list $power $ground] {
        if {$net ni $upf_nets} {
            lappend faults "domain $name takes $net, which the UPF does not create"
        }
    }
    set named [dict create]
    if {[dict exists $members $name]} {
        foreach inst [dict get $members $name] {
            dict set named [$inst getName] 1
        }
    }
    set powered [dict create]
    if {[dict exists $on_power $power]} {
        foreach inst_name [dict get $on_power $power] {
            dict set powered $inst_name 1
        }
    }
    set outside [lmap inst_name [dict keys $named] { if {[dict exists $powered $inst_name]} continue; set inst_name }]
    set foreign [lmap inst_name [dict keys $powered] { if {[dict exists $named $inst_name]} continue; set inst_name }]
    if {[llength $outside]} {
        lappend faults "domain $name: [llength $outside] cells not on $power, first [lindex $outside 0]"
    }
    if {[llength $foreign]} {
        lappend faults "domain $name: [llength $foreign] cells of other domains on $power, first [lindex $foreign 0]"
    }
    lappend lines "domain $name on $power and $ground: [dict size $powered] cells on $power"
}

# Switches: the block holds none, since every supply net enters at a port
set switches [$block getPowerSwitches]
foreach switch $switches {
    lappend faults "the UPF names power switch [$switch getName], and every supply of the netlist is a port"
}
foreach net $upf_nets {
    if {$net ni [dict values $joined]} {
        lappend faults "supply net $net enters at no port, and the netlist holds no switch to make it"
    }
}
lappend lines "power switches [llength $switches], every supply net from a port"

# Level shifters: none, because both rails run at one voltage
foreach shifter [$block getLevelShifters] {
    lappend faults "the UPF names level shifter [$shifter getName] between rails of one voltage"
}

# Isolation
proc is_sequential {inst} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]]
    expr {[llength $cell] && [get_property $cell is_sequential]}
}

# Output of a clamp with its data pin at one value and its other inputs at the isolating level
proc clamp_output {master output data data_value enable_value} {
    set cell [get_lib_cells -quiet */[$master getName]]
    set function [get_property [get_lib_pins [get_full_name [lindex $cell 0]]/$output] function]
    set inputs [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL} || [$mterm getIoType] ne "INPUT"} continue
        $mterm getName
    }]
    set expression $function
    foreach pin $inputs {
        set value [expr {$pin eq $data ? $data_value : $enable_value}]
        set expression [regsub -all "\\m$pin\\M" $expression $value]
    }
    expr [string map {* && & && + || | || ! !} $expression] ? 1 : 0
}

set domain_of_inst [dict create]
dict for {domain insts} $members {
    foreach inst $insts {
        dict set domain_of_inst $inst $domain
    }
}
set crossings 0
set clamps [dict create]
foreach domain [$block getPowerDomains] {
    set name [$domain getName]
    if {$name eq $top_domain || ![dict exists $members $name]} continue

    # A domain without one complete strategy has no clamp cells, so each of its crossings is reported.
    set strategies [$domain getIsolations]
    set cells {}
    if {[llength $strategies] != 1} {
        lappend faults "domain $name has [llength $strategies] isolation strategies"
    } else {
        set strategy [lindex $strategies 0]
        set clamp_value [$strategy getClampValue]
        set sense [$strategy getIsolationSense]
        set enable_value [expr {$sense eq "low" ? 0 : 1}]
        set clamp_domain [expr {[$strategy getLocation] eq "parent" ? $top_domain : $name}]
        if {[$strategy getAppliesTo] ni {outputs both}} {
            lappend faults "isolation [$strategy getName] applies to [$strategy getAppliesTo], and $name drives other\
                domains"
        }
        if {$clamp_value in {0 1}} {
            set cells [lmap master [$strategy getIsolationCells] { $master getName }]
        } else {
            lappend faults "isolation [$strategy getName] clamps to '$clamp_value'"
        }
        lappend lines "isolation [$strategy getName] of $name: outputs clamped to $clamp_value by [join $cells {, }]\
            in $clamp_domain, enable [$strategy getIsolationSignal] active $sense"
        if {[$block findNet [$strategy getIsolationSignal]] eq "NULL"} {
            lappend lines "  no net [$strategy getIsolationSignal] in the netlist, so the clamps' enables are held to\
                their cones"
        }
    }

    # Every load of this domain's outputs in another domain is the data pin of a clamp
    foreach inst [dict get $members $name] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                lappend faults "port [$bterm getName] is driven from $name by [$inst getName]"
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set clamp [$load getInst]
                set load_domain [dict get $domain_of_inst $clamp]
                if {$load_domain eq $name} continue
                incr crossings
                set master [$clamp getMaster]
                if {[$master getName] ni $cells} {
                    lappend faults "[$clamp getName] ([$master getName]) of $load_domain takes [$net getName]\
                        from $name without isolation"
                    continue
                }
                if {$load_domain ne $clamp_domain} {
                    lappend faults "clamp [$clamp getName] is in $load_domain, not $clamp_domain"
                }
                set data [[$load getMTerm] getName]
                set outputs [lmap mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "OUTPUT"} continue
                    $mterm getName
                }]
                set output [lindex $outputs 0]
                foreach value {0 1} {
                    if {[clamp_output $master $output $data $value $enable_value] != $clamp_value} {
                        lappend faults "clamp [$clamp getName] gives [expr {1 - $clamp_value}] with its enable $sense\
                            and $data at $value"
                    }
                }
                dict set clamps [$clamp getName] [list $clamp $data $name]
            }
        }
    }
}

# Enables: the other inputs of every clamp trace back through gates to registers or ports without passing a
# cell of the switched domain, so the enable holds while that domain is off.
set roots [dict create]
dict for {clamp_name entry} $clamps {
    lassign $entry clamp data switched
    set stack {}
    foreach iterm [$clamp getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $data} {
            lappend stack [$iterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            dict set roots "port [$bterm getName]" 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict get $domain_of_inst $driver] eq $switched} {
                lappend faults "clamp $clamp_name: its enable passes [$driver getName] of $switched"
                continue
            }
            if {[is_sequential $driver]} {
                dict set roots "register [$driver getName]" 1
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
}
lappend lines "crossings $crossings into [dict size $clamps] clamps; enables from [dict size $roots] registers and\
    ports: [lrange [lsort [dict keys $roots]] 0 9]"
if {$crossings == 0} {
    lappend faults "no output of a switched domain reaches another domain"
}

set channel [open $check_dir/upf.rpt w]
puts $channel [join $lines \n]
foreach fault [lrange $faults 0 19] {
    puts $channel "FAULT $fault"
}
if {[llength $faults] > 20} {
    puts $channel "FAULT and [expr {[llength $faults] - 20}] more"
}
close $channel

if {[llength $faults]} {
    error "UPF: [llength $faults] faults, first: [lindex $faults 0]"
}
