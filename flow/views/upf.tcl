# Power intent of the routed block: the design's UPF, with the cells that layout added to each domain

set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
set source_upf $::env(VIEW_SOURCE_UPF)

read_db $::env(VIEWS_INPUT_DB)
set block [ord::get_db_block]
read_upf -file $source_upf

# Buffers that repair and the clock tree add in a domain's fence take no hierarchical name, so the UPF's
# elements miss them. Each one joins its domain by name, so that the netlist and the UPF agree on its supply.
set added {}
foreach domain [$block getPowerDomains] {
    set elements [$domain getElements]
    if {"." in $elements} continue
    set group [$block findGroup [$domain getName]]
    if {$group eq "NULL"} {
        error "no group [$domain getName] in the database"
    }
    set names {}
    foreach inst [$group getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        set covered 0
        foreach element $elements {
            if {$name eq $element || [string match "$element/*" $name] || [string match "$element.*" $name]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend names $name
        }
    }
    if {[llength $names]} {
        lappend added [list [$domain getName] [lsort $names]]
    }
}

set channel [open $source_upf]
set text [read $channel]
close $channel
set upf [open $views_dir/$top.upf w]
puts -nonewline $upf $text
foreach entry $added {
    lassign $entry domain names
    puts $upf "\n# Cells added in $domain by layout"
    puts $upf "create_power_domain $domain -update -elements \{"
    foreach name $names {
        puts $upf "    [list $name]"
    }
    puts $upf "\}"
    puts "upf: [llength $names] cells added in $domain"
}
close $upf
