# Clock gates: the switched domain's own gate and the enable gates behind it

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Cells that pass a clock or an enable on, repair's clock inverters (CKINVDC) included
proc is_clock_repeater {inst} {
    regexp {^(CK)?(BUF|CLKBUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(CK)?INV} [[$inst getMaster] getName]
}

proc repeater_input {inst} {
    [$inst findITerm A] getNet
}

proc repeater_output {inst} {
    [$inst findITerm Y] getNet
}

# Port that drives a net through buffers and inverters, as {PORT INVERSIONS}, or {"" 0} for any other driver
proc driving_port {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] [expr {$inversions % 2}]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_clock_repeater $driver]} break
        incr inversions [is_inverter $driver]
        set net [repeater_input $driver]
    }
    list "" 0
}

# Test enable of a gate: scan_mode for the domain's gate, scan_enable for every enable gate, never inverted
proc test_enable_port {gate} {
    set net [[$gate findITerm SE] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    lassign [driving_port $net] port inversions
    expr {$inversions ? "" : $port}
}

proc is_enable_gate {inst} {
    expr {[is_clock_gate $inst] && [test_enable_port $inst] eq "scan_enable"}
}

# The domain's gate by its place in the tree: the gate reached from clk_core through buffers and inverters
# alone whose output clocks the switched domain. An enable gate ahead of it, or a second such gate, is an
# error, since the tree, the chains and the domain check all hang on this one gate.
proc domain_clock_gate {} {
    set block [ord::get_db_block]
    set switched [$block findGroup PD_SW]
    set found {}
    set stack [list [[$block findBTerm clk_core] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {[clock_gate_feeds_group $inst $switched]} {
                    lappend found $inst
                }
            } elseif {[is_clock_repeater $inst]} {
                lappend stack [repeater_output $inst]
            }
        }
    }
    if {[llength $found] != 1} {
        error "clk_core feeds [llength $found] gates of the switched domain: [lmap gate $found { $gate getName }]"
    }
    lindex $found 0
}

proc clock_gate_feeds_group {gate group} {
    set stack [list [[$gate findITerm GCLK] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_repeater $inst]} {
                lappend stack [repeater_output $inst]
            } elseif {[$inst getGroup] eq $group} {
                return 1
            }
        }
    }
    return 0
}

# Clock net of a flop ahead of its enable gates. In shift every enable gate is open, so flops behind
# different enable gates of one net are clocked alike.
proc shift_clock_net {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_enable_gate $driver]} {
            return $net
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return $net
}

# Every gate must be the domain's or an enable gate, else shift would stop its flops
proc clock_gate_faults {} {
    set domain_gate [domain_clock_gate]
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} continue
        set port [test_enable_port $inst]
        if {$inst eq $domain_gate} {
            if {$port ne "scan_mode"} {
                lappend faults "domain gate [$inst getName] has its test enable on '$port', not scan_mode"
            }
        } elseif {$port ne "scan_enable"} {
            lappend faults "gate [$inst getName] has its test enable on '$port', not scan_enable"
        }
    }
    return $faults
}
