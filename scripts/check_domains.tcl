# Holds every clock and repair buffer to its power domain (region, fence group and supply), and every
# cell's supply pins to its domain and to the rails under them

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/kit.tcl
if {[info exists ::env(CHECK_DEF)]} {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(STAGE_INPUT_DB)
}
source $root/flow/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set switched [$block findGroup PD_SW]
if {$switched eq "NULL"} {
    puts "FAIL domains: no PD_SW group in the design"
    exit 1
}

proc is_buffer {inst} {
    regexp {^(CK)?(BUF|INV|HB|CLKBUF)} [[$inst getMaster] getName]
}

proc inside_switched {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    foreach region_box $::switched_boxes {
        lassign $region_box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc domain_of {inst} {
    expr {[$inst getGroup] eq $::switched ? "PD_SW" : "PD_AO"}
}

# A spare cell drives nothing, so its domain is the one its name gives (spare_sw_ or spare_ao_)
proc spare_domain {inst} {
    if {[regexp {^spare_(sw|ao)_} [$inst getName] -> domain]} {
        return [dict get {sw PD_SW ao PD_AO} $domain]
    }
    return ""
}

# Clock buffers and gates, from the clock ports through buffers and gates
# The domain's gate is the one gate fed from the always-on tree whose output reaches PD_SW, and it must lie in
# PD_AO. Enable gates behind it must lie in PD_SW, and an enable gate of the always-on tree in PD_AO. Buffers
# take the domain of the tree they sit in.
source $root/flow/clock_gates.tcl
set faults {}
set clock_domain [dict create]
set stack {}
foreach port {clk_core clk_pm} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL domains: no clock port $port"
        exit 1
    }
    lappend stack [list [$bterm getNet] PD_AO]
}
set domain_gates 0
set enable_gates 0
while {[llength $stack]} {
    lassign [lindex $stack end] net domain
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set behind $domain
            if {$domain eq "PD_AO" && [clock_gate_feeds_group $inst $switched]} {
                incr domain_gates
                set kind "domain clock gate"
                set behind PD_SW
            } else {
                incr enable_gates
                set kind "enable gate"
            }
            if {[domain_of $inst] ne $domain || [inside_switched $inst] != ($domain eq "PD_SW")} {
                lappend faults "$kind [$inst getName] of the $domain tree in [domain_of $inst],\
                    placed [expr {[inside_switched $inst] ? {inside} : {outside}}] the switched region"
            }
            lappend stack [list [[$inst findITerm GCLK] getNet] $behind]
        } elseif {[is_buffer $inst] && ![dict exists $clock_domain [$inst getName]]} {
            dict set clock_domain [$inst getName] $domain
            lappend stack [list [[$inst findITerm Y] getNet] $domain]
        }
    }
}
if {$domain_gates != 1} {
    puts "FAIL domains: $domain_gates clock gates of the switched domain behind the clock ports, expected one"
    exit 1
}

# Real driver and loads of a net, through buffers, memoized by net
set driver_memo [dict create]
proc driven_from_switched {net} {
    global driver_memo
    set name [$net getName]
    if {[dict exists $driver_memo $name]} {
        return [dict get $driver_memo $name]
    }
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set input [[$inst findITerm A] getNet]
            set result [expr {$input ne "NULL" && [driven_from_switched $input]}]
        } else {
            set result [expr {[domain_of $inst] eq "PD_SW"}]
        }
    }
    dict set driver_memo $name $result
    return $result
}

set load_memo [dict create]
proc load_domains {net} {
    global load_memo
    set name [$net getName]
    if {[dict exists $load_memo $name]} {
        return [dict get $load_memo $name]
    }
    dict set load_memo $name {}
    set domains {}
    if {[llength [$net getBTerms]]} {
        lappend domains PD_AO
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend domains {*}[load_domains $output]
            }
        } else {
            lappend domains [domain_of $inst]
        }
    }
    set domains [lsort -unique $domains]
    dict set load_memo $name $domains
    return $domains
}

# Every buffer and inverter
set clock_count 0
set other_count 0
set wrong_region 0
set wrong_supply 0
set wrong_domain 0
foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set name [$inst getName]
    set domain [domain_of $inst]
    set kind buffer
    set expected ""
    if {[dict exists $clock_domain $name]} {
        set kind "clock buffer"
        set expected [dict get $clock_domain $name]
        incr clock_count
    } else {
        incr other_count
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads [expr {$output eq "NULL" ? {} : [load_domains $output]}]
        if {[spare_domain $inst] ne ""} {
            set kind "spare inverter"
            set expected [spare_domain $inst]
        } elseif {$input ne "NULL" && [driven_from_switched $input]} {
            set expected PD_SW
        } elseif {"PD_SW" ni $loads} {
            set expected PD_AO
        }
    }

    # Domain by what the cell drives and is driven by
    if {$expected ne "" && $domain ne $expected} {
        incr wrong_domain
        lappend faults "$kind $name in $domain, expected $expected"
    }

    # Region: the fence group and the place must agree
    if {[inside_switched $inst] != ($domain eq "PD_SW")} {
        incr wrong_region
        lappend faults "$kind $name of $domain placed [expr {[inside_switched $inst] ? {inside} : {outside}}] the switched region"
    }

    # Supply
    set power [$inst findITerm VDD]
    set net [expr {$power eq "NULL" ? "NULL" : [$power getNet]}]
    set supply [expr {$net eq "NULL" ? "none" : [$net getName]}]
    if {$supply ne [expr {$domain eq "PD_SW" ? "VDD_SW" : "VDD"}]} {
        incr wrong_supply
        lappend faults "$kind $name of $domain on $supply"
    }
}

# M1 rails of the three supplies, by their centre line
set rails [dict create]
foreach supply {VDD VDD_SW VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        puts "FAIL domains: no supply net $supply"
        exit 1
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
            dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax] $supply]
            incr count
        }
    }
    if {$count == 0} {
        puts "FAIL domains: no M1 rail of $supply"
        exit 1
    }
}

# Supply nets of the rails that a pin lies on
proc rails_under {iterm} {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $::rails $y]} {
        return {}
    }
    set nets {}
    foreach rail [dict get $::rails $y] {
        lassign $rail x0 x1 supply
        if {$x0 < [$box xMax] && [$box xMin] < $x1} {
            lappend nets $supply
        }
    }
    lsort -unique $nets
}

# Supply pins and rails of every cell in the rows
# Clamps and every other cell outside PD_SW must have their power pin on VDD and sit on a VDD rail, the cells
# of PD_SW on VDD_SW. Taps and fill need only match the rails under them.
foreach kind {clamp always-on switched physical} {
    set checked($kind) 0
}
set wrong_pin 0
set wrong_rail 0
set spare_count 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || ![$inst isPlaced]} continue
    set power [$inst findITerm VDD]
    set ground [$inst findITerm VSS]
    if {$power eq "NULL" || $ground eq "NULL"} continue
    set name [$inst getName]
    set power_net [expr {[$power getNet] eq "NULL" ? "none" : [[$power getNet] getName]}]
    set ground_net [expr {[$ground getNet] eq "NULL" ? "none" : [[$ground getNet] getName]}]
    if {[regexp {^u_iso_[A-Za-z0-9_]+[./]u_and(\\?\[[0-9]+\\?\]|_[0-9]+_)?$} $name]} {
        set kind clamp
    } elseif {$type in {CORE_WELLTAP CORE_SPACER}} {
        set kind physical
    } elseif {[domain_of $inst] eq "PD_SW"} {
        set kind switched
    } else {
        set kind "always-on"
    }
    incr checked($kind)
    set spare [spare_domain $inst]
    if {$spare ne ""} {
        incr spare_count
        if {[domain_of $inst] ne $spare} {
            incr wrong_domain
            lappend faults "spare cell $name in [domain_of $inst], expected $spare"
        }
    }
    set expected [dict get {clamp VDD always-on VDD switched VDD_SW physical ""} $kind]
    if {$kind eq "clamp" && [domain_of $inst] eq "PD_SW"} {
        incr wrong_pin
        lappend faults "clamp $name in PD_SW"
    }
    if {$expected ne "" && ($power_net ne $expected || $ground_net ne "VSS")} {
        incr wrong_pin
        lappend faults "$kind cell $name has its supply pins on $power_net and $ground_net"
    }
    set power_rails [rails_under $power]
    set ground_rails [rails_under $ground]
    if {$power_rails ne $power_net || $ground_rails ne "VSS"} {
        incr wrong_rail
        lappend faults "$kind cell $name has its power pin ($power_net) on rails {$power_rails} and its ground pin on\
            {$ground_rails}"
    }
}
if {$checked(clamp) == 0} {
    puts "FAIL domains: no clamp cells (u_iso_*.u_and) in the database"
    exit 1
}

puts "checked $clock_count clock buffers, one domain clock gate and $enable_gates enable gates, and $other_count other buffers and inverters"
puts "wrong domain $wrong_domain, wrong region $wrong_region, wrong supply $wrong_supply"
puts "checked the supply pins and rails of $checked(clamp) clamps, $checked(always-on) other always-on cells,\
    $checked(switched) switched cells and $checked(physical) taps and fill, $spare_count of them spare cells"
puts "wrong supply pin $wrong_pin, wrong rail $wrong_rail"
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults]} {
    puts "FAIL domains: [llength $faults] faults of cells in the wrong region, domain, supply or rail"
    exit 1
}
puts "PASS domains"
