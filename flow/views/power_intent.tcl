# Power netlist and power intent of the hand-off views, loaded for their read-backs

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/settings/kit.tcl
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/checks
set top $::env(TOP)
file mkdir $check_dir

# Netlist with supply pins, linked against the kit's cell and macro abstracts
proc load_power_netlist {} {
    global tech_lef cell_lefs macro_lefs views_dir top
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $views_dir/$top.pg.v
    link_design $top
}

# Reads the UPF and returns its warnings and errors. The database keeps domains, isolation and switches but
# no supply nets, so the supply commands are recorded in upf_supplies as the file runs them. A reader
# without one of these commands stops at it, and the error is returned.
set upf_supplies {}
proc read_power_intent {path} {
    foreach command {create_supply_port create_supply_net connect_supply_net set_domain_supply_net} {
        if {[llength [info commands ::upf_reader_$command]] || ![llength [info commands ::$command]]} continue
        rename ::$command ::upf_reader_$command
        proc ::$command {args} [format {
            lappend ::upf_supplies [list %1$s {*}$args]
            uplevel 1 [list ::upf_reader_%1$s {*}$args]
        } $command]
    }
    if {[catch {with_output_to_variable log { read_upf -file $path }} message]} {
        return [list "ERROR $message"]
    }
    lmap line [split $log \n] { if {![regexp {WARNING|ERROR} $line]} continue; set line }
}

# Name and options of a recorded supply command, as a dict with the name under "name"
proc supply_arguments {command} {
    set options [dict create]
    set words [lrange $command 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-reuse"} {
            dict set options $word 1
        } elseif {[string match -* $word]} {
            dict set options $word [lindex $words [incr index]]
        } else {
            dict set options name $word
        }
    }
    return $options
}

# Primary supplies of each domain, as the UPF gives them
proc primary_supplies {} {
    set supplies [dict create]
    foreach command $::upf_supplies {
        if {[lindex $command 0] ne "set_domain_supply_net"} continue
        set options [supply_arguments $command]
        foreach {option kind} {-primary_power_net power -primary_ground_net ground} {
            if {[dict exists $options $option]} {
                dict set supplies [dict get $options name] $kind [dict get $options $option]
            }
        }
    }
    return $supplies
}

# Domain of every element, and the domain of the top scope
proc index_domains {} {
    global element_domain top_domain
    set element_domain [dict create]
    set top_domain ""
    foreach domain [[ord::get_db_block] getPowerDomains] {
        foreach element [$domain getElements] {
            if {$element eq "."} {
                set top_domain [$domain getName]
            } else {
                dict set element_domain $element [$domain getName]
            }
        }
    }
}

# The instance's own name or its nearest enclosing scope (cut at "/" or ".") that the UPF names, as
# {element domain}; cells under no element belong to the top's domain. Names are compared without the
# escapes that the netlist reader puts before "/" and brackets.
proc element_of {name} {
    global element_domain top_domain
    set prefix [string map {\\ ""} $name]
    while {1} {
        if {[dict exists $element_domain $prefix]} {
            return [list $prefix [dict get $element_domain $prefix]]
        }
        set cut [expr {max([string last / $prefix], [string last . $prefix])}]
        if {$cut <= 0} {
            return [list . $top_domain]
        }
        set prefix [string range $prefix 0 [expr {$cut - 1}]]
    }
}

# Supply and signal pins of a master
proc supply_mterms {master use} {
    lmap mterm [$master getMTerms] { if {[$mterm getSigType] ne $use} continue; set mterm }
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "none" : [$net getName]}
}
