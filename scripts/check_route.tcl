# Holds the routed design to the CI gate: constraints, macros, supplies, wiring, router markers and slack

set root [file normalize [file join [file dirname [info script]] ..]]
set top $::env(TOP)
source $root/flow/settings/kit.tcl
if {[info exists ::env(CHECK_THREADS)]} {
    set thread_count $::env(CHECK_THREADS)
}
set_thread_count $thread_count
set modes {func rail_off shift}
set sdc_file $root/constraints/$top.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file [file normalize $::env(CHECK_SDC)]
}
set pending_file $root/signoff/pending
# Rows are read for this configuration's name, the design's unless CHECK_NAME gives another
set check_name $top
if {[info exists ::env(CHECK_NAME)]} {
    set check_name $::env(CHECK_NAME)
}
if {[info exists ::env(PENDING)]} {
    set pending_file [file normalize $::env(PENDING)]
}
set output_dir [file dirname [file normalize $::env(STAGE_INPUT_DB)]]
if {[info exists ::env(CHECK_OUT)]} {
    set output_dir [file normalize $::env(CHECK_OUT)]
}
file mkdir $output_dir

set passed 0
set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $detail"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

# Open items
# A row covers a check when its key names this design (or a pattern for it) and the check, and, where it
# names an item too, when the item pattern matches.
proc pending_row {check {item ""}} {
    if {![file exists $::pending_file]} {
        return ""
    }
    set channel [open $::pending_file]
    set rows [split [read $channel] \n]
    close $channel
    foreach row $rows {
        set row [string trim $row]
        if {$row eq "" || [string index $row 0] eq "#"} continue
        set key [lindex [split $row] 0]
        lassign [split $key :] name key_check key_item
        if {![string match $name $::check_name] || $key_check ne $check} continue
        if {$key_item ne "" && $item ne "" && ![string match $key_item $item]} continue
        return $key
    }
    return ""
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    if {$::failed} {
        exit 1
    }
    exit 0
}

if {![info exists ::env(CHECK_MODE)]} {
    read_db $::env(STAGE_INPUT_DB)
    source $root/flow/geometry.tcl
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # Macros
    # Each macro must lie inside the core of the L, upright (R0 or MY, since its pins run along one long
    # edge), fixed, and clear of every other macro. Its origin must be on the manufacturing grid and each of
    # its signal pins centred on a track of its layer. The macros are placed to the pin tracks rather than
    # to the row grid, so the offset from the site grid is shown but not held.
    set tech [ord::get_db_tech]
    set manufacturing_grid [$tech getManufacturingGrid]
    set rows [$block getRows]
    set row_site [[lindex $rows 0] getSite]
    set site_step [$row_site getWidth]
    set row_step [$row_site getHeight]
    lassign [[lindex $rows 0] getOrigin] grid_x grid_y
    foreach row $rows {
        lassign [$row getOrigin] x y
        set grid_x [expr {min($grid_x, $x)}]
        set grid_y [expr {min($grid_y, $y)}]
    }
    proc on_track {layer box} {
        global tracks
        set name [$layer getName]
        if {![info exists tracks($name)]} {
            set grid [[ord::get_db_block] findTrackGrid $layer]
            set tracks($name) {}
            if {$grid ne "NULL"} {
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set tracks($name) [$grid getGridY]
                } else {
                    set tracks($name) [$grid getGridX]
                }
            }
            foreach coordinate $tracks($name) {
                set tracks($name,$coordinate) 1
            }
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        info exists tracks($name,$centre)
    }
    set core [$block getCoreArea]
    set notch [list [to_dbu $notch_core_x] [to_dbu $notch_core_y] [$core xMax] [$core yMax]]
    set macros {}
    set illegal {}
    set off_site 0
    set macro_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED}} {
            lappend illegal "$name $status"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend illegal "$name [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "$name outside the core"
        }
        lassign $notch nx0 ny0 nx1 ny1
        if {[$box xMax] > $nx0 && [$box yMax] > $ny0 && [$box xMin] < $nx1 && [$box yMin] < $ny1} {
            lappend illegal "$name in the notch"
        }
        lassign [$inst getOrigin] x y
        if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
            lappend illegal [format "%s off the manufacturing grid at (%.4f, %.4f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        if {([$box xMin] - $grid_x) % $site_step || ([$box yMin] - $grid_y) % $row_step} {
            incr off_site
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getRoutingLevel] == 0} continue
                incr macro_pins
                if {![on_track $layer $rect]} {
                    incr off_track
                }
            }
        }
        if {$off_track} {
            lappend illegal "$name with $off_track pin shapes off their tracks"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [lsearch $macros $first]+1 end] {
            set b [$second getBBox]
            if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
                lappend illegal "[$first getName] overlaps [$second getName]"
            }
        }
    }
    puts "NOTE macros: $off_site of [llength $macros] macros off the site and row grid, $macro_pins signal pin shapes checked against their tracks"
    verdict [expr {[llength $macros] == 24 && [llength $illegal] == 0}] macros \
        "[llength $macros] macros of 24, [llength $illegal] faults [lrange $illegal 0 3]"

    # Placement legality of every cell
    set placement_error ""
    if {[catch {check_placement -verbose} placement_error]} {
        verdict 0 placement "check_placement: $placement_error"
    } else {
        verdict 1 placement "check_placement clean over [llength [$block getInsts]] instances"
    }

    # Supply pins
    set supply_names {VDD VDD_SW VSS}
    set supply_pins 0
    set open_supplies {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr supply_pins
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                lappend open_supplies "$pin open"
            } elseif {[$net getSigType] ne $type || [$net getName] ni $supply_names} {
                lappend open_supplies "$pin on [$net getName]"
            }
        }
    }
    verdict [expr {$supply_pins > 0 && [llength $open_supplies] == 0}] supply_pins \
        "$supply_pins supply pins, [llength $open_supplies] unconnected or on a wrong net [lrange $open_supplies 0 3]"
    foreach net_name $supply_names {
        set grid_error ""
        if {[catch {check_power_grid -net $net_name -error_file $output_dir/check_route_grid_$net_name.rpt} result]} {
            set grid_error $result
        } elseif {$result != 1} {
            set grid_error "result $result"
        }
        verdict [expr {$grid_error eq ""}] supply_grid_$net_name \
            [expr {$grid_error eq "" ? "check_power_grid finds every shape of $net_name connected" : "check_power_grid: $grid_error"}]
    }

    # Wiring of every signal net
    # The check is by geometry: wire segments, vias and pin shapes that touch on one routing layer are
    # joined, and every pin of the net must end in one group. The encoding's paths alone don't show this,
    # since the router writes each piece of metal as its own path.
    proc find {node} {
        upvar parent parent
        while {$parent($node) != $node} {
            set parent($node) $parent($parent($node))
            set node $parent($node)
        }
        return $node
    }

    proc net_groups {net wire} {
        set items {}
        set node 0
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend items [list [[$via getBottomLayer] getRoutingLevel] {*}$box $node]
                lappend items [list [[$via getTopLayer] getRoutingLevel] {*}$box $node]
            } else {
                lappend items [list [[$shape getTechLayer] getRoutingLevel] {*}$box $node]
            }
            incr node
        }
        set pins {}
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set level [$layer getRoutingLevel]
                if {$level > 0} {
                    lappend items [list $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
                }
            }
            lappend pins $node
            incr node
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    set layer [$pin_box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
                        lappend items [list [$layer getRoutingLevel] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax] $node]
                    }
                }
            }
            lappend pins $node
            incr node
        }
        for {set index 0} {$index < $node} {incr index} {
            set parent($index) $index
        }

        # Sweep each layer along x
        set items [lsort -integer -index 0 [lsort -integer -index 1 $items]]
        set count [llength $items]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $items $i] level x0 y0 x1 y1 a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $items $j] other_level ox0 oy0 ox1 oy1 b
                if {$other_level != $level || $ox0 > $x1} break
                if {$oy0 <= $y1 && $y0 <= $oy1} {
                    set root_a [find $a]
                    set root_b [find $b]
                    if {$root_a != $root_b} {
                        set parent($root_a) $root_b
                    }
                }
            }
        }
        set roots {}
        foreach pin $pins {
            lappend roots [find $pin]
        }
        llength [lsort -unique $roots]
    }

    set signal_nets 0
    set unrouted {}
    set opens {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terminals < 2} continue
        incr signal_nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            continue
        }
        set groups [net_groups $net $wire]
        if {$groups != 1} {
            lappend opens "[$net getName] ($groups parts)"
        }
    }
    verdict [expr {$signal_nets > 0 && [llength $unrouted] == 0}] routed_nets \
        "$signal_nets signal nets of two or more pins, [llength $unrouted] without wire [lrange $unrouted 0 3]"
    verdict [expr {$signal_nets > 0 && [llength $opens] == 0}] open_nets \
        "[llength $opens] routed nets whose metal does not join all their pins [lrange $opens 0 3]"

    # Router markers
    set report ""
    if {[info exists ::env(ROUTER_DRC)]} {
        set report $::env(ROUTER_DRC)
    }
    if {$report eq "" || ![file readable $report]} {
        verdict 0 router_drc "no router marker report '$report' (ROUTER_DRC)"
    } else {
        set channel [open $report]
        set lines [split [read $channel] \n]
        close $channel
        set markers 0
        set unread {}
        set types [dict create]
        foreach line $lines {
            if {[regexp {^violation type: (.*)$} $line -> type]} {
                incr markers
                dict incr types [string trim $type]
            } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs:|bbox =|comment)} $line]} {
                lappend unread $line
            }
        }
        set listed [pending_row routing]
        set detail "$markers markers in [file tail $report] [dict get $types]"
        if {[llength $unread]} {
            verdict 0 router_drc "$detail, [llength $unread] lines not understood: [lindex $unread 0]"
        } elseif {$markers && $listed ne ""} {
            verdict 1 router_drc "$detail, listed as open ($listed)"
        } else {
            verdict [expr {$markers == 0}] router_drc $detail
        }
    }

    # Timing, one mode a session
    # Each mode reads the SDC into a fresh session, because the timer has no way to drop a mode's
    # constraints once read.
    set script [file normalize [info script]]
    foreach mode $modes {
        set ::env(CHECK_MODE) $mode
        set log $output_dir/check_route_$mode.log
        set start [clock seconds]
        if {[catch {exec [info nameofexecutable] -exit $script >& $log} error]} {
            set code [lindex $::errorCode 0]
        } else {
            set code ok
        }
        set channel [open $log]
        set summary ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^(PASS|FAIL) } $line]} {
                puts $line
                if {[string match FAIL* $line]} {
                    incr failed
                } else {
                    incr passed
                }
            } elseif {[regexp {^NOTE } $line]} {
                puts $line
            } elseif {[regexp {^\d+ passed, \d+ failed$} $line]} {
                set summary $line
            }
        }
        close $channel
        set seconds [expr {[clock seconds] - $start}]
        if {$summary eq ""} {
            verdict 0 timing_$mode "the $mode session ended before its last check ($code), log $log"
        } else {
            puts "NOTE timing_$mode: $seconds s, log $log"
        }
    }
    unset ::env(CHECK_MODE)
    finish
}

# Timing session of one mode
set mode $::env(CHECK_MODE)
set typical_corner typical
set typical_libs [corner_libs TT]
define_corners $slow_corner $fast_corner $typical_corner
read_liberty -corner $slow_corner $slow_libs
read_liberty -corner $fast_corner $fast_libs
read_liberty -corner $typical_corner $typical_libs
read_db $::env(STAGE_INPUT_DB)

# Constraints, with the unmatched names caught
# The SDC is read behind the clock tree, so its port budgets count from the routed tree's mean arrival.
# Every warning while it is read is kept, and each one that names an object not found or a command left
# with nothing to act on counts. Other warnings (the timer's first update of the libraries) are only shown.
set ::MODE $mode
set ::clock_tree_built 1
set clock_limits {}

# set_max_transition is wrapped while the SDC is read, so that its clock-path limit is known to the slew
# check below. The timer keeps no query for that limit.
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_limits [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    uplevel 1 [list set_max_transition_as_read {*}$args]
}
utl::redirectStringBegin
set sdc_error ""
if {[catch {read_sdc $sdc_file} result]} {
    set sdc_error $result
}
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set not_found {}
set other_warnings {}
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing|keeps nothing|matches nothing} $line]} {
        lappend not_found [string trim $line]
    } elseif {[regexp {WARNING|Warning|ERROR|Error} $line]} {
        lappend other_warnings [string trim $line]
    }
}
if {$sdc_error ne ""} {
    verdict 0 sdc_names_$mode "the SDC did not read: $sdc_error"
} else {
    verdict [expr {[llength $not_found] == 0}] sdc_names_$mode \
        "[llength $not_found] names or commands that match nothing [lrange $not_found 0 2]"
    puts "NOTE sdc_warnings_$mode: [llength $other_warnings] other warnings while the SDC was read"
}
set_propagated_clock [all_clocks]

# Parasitics
# Extracted with the kit's rules. The router's shorts only warn here, and the gate reports them as markers.
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Port budgets count from the register whose clock arrival lies nearest the mean, which the SDC chooses as
# it is read. It is read again on the extracted wires, so that the choice is the one sign-off makes.
read_sdc $sdc_file

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_report [sta::redirect_string_end]
puts $setup_report
set unconstrained 0
set unclocked 0
set unread {}
set named {}
foreach line [split $setup_report \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend named $pin
    }
    if {![regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count what]} continue
    if {[string match "unconstrained endpoint*" $what]} {
        set unconstrained $count
    } elseif {[string match "unclocked*" $what]} {
        set unclocked $count
    } else {
        lappend unread $line
    }
}
verdict [expr {$unconstrained == 0 && $unclocked == 0 && [llength $unread] == 0}] constrained_$mode \
    "$unconstrained unconstrained endpoints, $unclocked register clock pins without a clock [lrange [concat $unread $named] 0 3]"

# Setup and hold by corner
foreach corner [list $slow_corner $fast_corner] {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
        set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
        set item $check/$mode/$corner
        set listed [pending_row slack $item]
        set detail [format "worst %.1f ps, total %.1f ps" $worst $total]
        if {$worst > 1e20} {
            verdict 0 ${check}_${mode}_$corner "no path timed"
        } elseif {$worst < 0 && $listed ne ""} {
            verdict 1 ${check}_${mode}_$corner "$detail, listed as open ($listed)"
        } else {
            verdict [expr {$worst >= 0}] ${check}_${mode}_$corner $detail
        }
    }
}

# Clock slew at every pin of the tree
# The SDC's clock-path limit binds at every corner. The kit's typical view is loaded only for this figure,
# since the flow times slow and fast alone. The tree builder's own aim is shown beside it. Every pin on a
# net of the clock network is read, so the buffers and the clock gate count with the register and macro
# clock pins. The pins that Liberty marks as clocks alone leave out every buffer input of the tree.
source $root/flow/settings/layout.tcl
set clock_pins [get_pins -of_objects [sta::find_all_clk_nets]]
foreach clock [all_clocks] {
    lappend clock_pins {*}[get_property $clock sources]
}
if {![llength $clock_pins]} {
    verdict 0 clock_slew_$mode "no pin of a clock tree found"
} else {
    set limit [expr {[llength $clock_limits] ? [tcl::mathfunc::min {*}$clock_limits] : ""}]
    foreach corner [list $slow_corner $fast_corner $typical_corner] {
        set scene [sta::find_scene $corner]
        set worst 0.0
        set worst_pin ""
        set over 0
        set over_aim 0
        foreach pin $clock_pins {
            set vertex [lindex [$pin vertices] end]
            set slew 0.0
            foreach edge {rise fall} {
                set text [$vertex slew_scenes_string $edge [list $scene] max 0 3]
                set slew [expr {max($slew, [lindex [split $text :] end])}]
            }
            if {$limit ne "" && $slew > $limit} {
                incr over
            }
            if {$slew > $clock_max_slew} {
                incr over_aim
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        set detail [format "%s corner, %d clock pins, worst %.1f ps at %s, %d over the tree's %s ps bound" \
            $corner [llength $clock_pins] $worst $worst_pin $over_aim $clock_max_slew]
        if {$limit eq ""} {
            puts "NOTE clock_slew_${mode}_$corner: $detail, the SDC sets no clock-path limit"
        } else {
            verdict [expr {$over == 0}] clock_slew_${mode}_$corner "$detail, $over over the SDC's $limit ps"
        }
        # The routed tree's own bound holds at the slow corner, where the slews are largest.
        if {$corner eq $slow_corner} {
            verdict [expr {$over_aim == 0}] clock_slew_bound_$mode "$corner corner, worst [format %.1f $worst] ps, $over_aim pins over the tree's $clock_max_slew ps"
        }
    }
}
finish
