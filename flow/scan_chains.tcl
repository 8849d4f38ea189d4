# Scan chain queries shared by stitching and the checks

source [file join [file dirname [info script]] clock_gates.tcl]

# Spare cells, by the names that flow/spares.tcl gives them
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Scan cells and their scan pins. A flop with an asynchronous set or clear shifts through the multiplexer
# in front of its D, so its scan input is that multiplexer's A2. Spare flops shift nothing until a fix
# uses them, so they stay off the chains.
proc scan_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            lappend flops $inst
        } elseif {[string match DFFASRHQN* $master_name] && ![is_spare $inst]} {
            if {[$block findInst [$inst getName]__scan_mux] eq "NULL"} {
                error "[$inst getName] has no scan multiplexer"
            }
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_input_pin {flop} {
    set mux [[ord::get_db_block] findInst [$flop getName]__scan_mux]
    if {$mux ne "NULL"} {
        return [$mux findITerm A2]
    }
    return [$flop findITerm SI]
}

# Driver of a net as an iterm, or NULL for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Clock source of a flop: the clock port, followed by /gated where the domain's clock gate lies between.
# Enable gates are passed without a mark, because shift opens them all and their flops then share the
# clock of their neighbours.
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    set gated ""
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return "[[lindex $bterms 0] getName]$gated"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            if {![is_enable_gate $inst]} {
                set gated /gated
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_clock_repeater $inst]} {
            set net [repeater_input $inst]
        } else {
            break
        }
    }
    return unknown
}

# Synchronizer stages by name: the first stage is X.stage, the second X.q or X.release_n
proc synchronizer_first_stage {flop} {
    regexp {_sync\.stage(\[[0-9]+\])?\$} [$flop getName]
}

proc synchronizer_second_stage {flop} {
    set block [ord::get_db_block]
    if {![regexp {^(.*_sync)\.stage(\[[0-9]+\])?(\$.*)$} [$flop getName] -> prefix bit suffix]} {
        return "NULL"
    }
    foreach name {q release_n} {
        foreach inst [$block getInsts] {
            if {[string first "$prefix.$name$bit\$" [$inst getName]] == 0} {
                return $inst
            }
        }
    }
    return "NULL"
}

# Chains by domain and clock: chain 0 the clk_pm flops, 1 to 3 the always-on clk_core flops,
# 4 to 19 the switched flops behind the domain's clock gate, with or without an enable gate between
set scan_chain_groups {
    {PD_AO clk_pm 0 0}
    {PD_AO clk_core 1 3}
    {PD_SW clk_core/gated 4 19}
}
set scan_chain_count 20

proc flop_domain {flop} {
    expr {[$flop getGroup] eq "NULL" ? "PD_AO" : "PD_SW"}
}

# Next element of a chain from a net: the scan input of a flop or an output port, searched through buffers,
# inverters (repair also uses the clock inverters), lockup latches and the scan-out clamps. Returns {flop INST INVERSIONS} or {port NAME INVERSIONS} for a scan output.
proc next_scan_step {net} {
    set block [ord::get_db_block]
    set stack [list [list $net 0 0]]
    set visited [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inversions depth
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master_name [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDF* $master_name]} {
                return [list flop $inst $inversions]
            }
            if {$pin eq "A2" && [string match *__scan_mux [$inst getName]]} {
                return [list flop [$block findInst [string range [$inst getName] 0 end-10]] $inversions]
            }
            if {$depth >= 40} continue
            set output ""
            if {[regexp {^(CK)?(BUF|HB)} $master_name] && $pin eq "A"} {
                set output Y
                set inverting 0
            } elseif {[regexp {^(CK)?INV} $master_name] && $pin eq "A" && ![string match *__scan_inv [$inst getName]]} {
                set output Y
                set inverting 1
            } elseif {[string match DLL* $master_name] && $pin eq "D"} {
                set output Q
                set inverting 0
            } elseif {[string match u_iso_scan_out* [$inst getName]] && $pin eq "A"} {
                set output Y
                set inverting 0
            }
            if {$output eq ""} continue
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend stack [list $next [expr {$inversions + $inverting}] [expr {$depth + 1}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                set port [list port [$bterm getName] $inversions]
            }
        }
    }
    if {[info exists port]} {
        return $port
    }
    return [list none "" 0]
}

# Walks chain N from its scan input port. Returns {FLOPS INVERSIONS END}, END being the port reached.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set seen [dict create]
    while {$net ne "NULL"} {
        lassign [next_scan_step $net] kind item step_inversions
        incr inversions $step_inversions
        if {$kind ne "flop"} {
            return [list $flops [expr {$inversions % 2}] $item]
        }
        if {[dict exists $seen [$item getName]]} {
            return [list $flops [expr {$inversions % 2}] "loop at [$item getName]"]
        }
        dict set seen [$item getName] 1
        lappend flops $item
        incr inversions
        set net [[$item findITerm QN] getNet]
    }
    return [list $flops [expr {$inversions % 2}] ""]
}
