# Pins by edge: ingress on the notch's east face, drain on the south edge, clocks, handshake and scan on the west

# Ports of a bus in bit order
proc bus_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# Spreads ports along a line, alternating between two layers, each pin on a track of its layer.
# A vertical line (x fixed) takes horizontal layers, a horizontal one (y fixed) vertical layers.
proc place_line {ports axis fixed from to layers inward} {
    set tech [ord::get_db_tech]
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % 2}]]
        set layer [$tech findLayer $layer_name]
        set width [expr {[$layer getWidth] / 1000.0}]
        set pitch [expr {[$layer getPitch] / 1000.0}]
        set position [expr {$from + $step * ($index + 0.5)}]
        set position [expr {round($position / $pitch) * $pitch + $width / 2}]
        set length 0.4
        if {$axis eq "x"} {
            set location [list [expr {$fixed + $inward * $length / 2}] $position]
            set size [list $length $width]
        } else {
            set location [list $position [expr {$fixed + $inward * $length / 2}]]
            set size [list $width $length]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# Ingress on the notch's east-facing edge
set ingress_ports [concat {ingress_tvalid ingress_tready ingress_tlast} \
    [bus_ports ingress_tuser*] [bus_ports ingress_tkeep*] [bus_ports ingress_tdata*]]
place_line $ingress_ports x $notch_x [expr {$notch_y + 2.0}] [expr {$die_height - 2.0}] $pin_hor_layers -1

# Drain on the south edge
set drain_ports [concat {drain_tvalid drain_tlast} \
    [bus_ports drain_tuser*] [bus_ports drain_tkeep*] [bus_ports drain_tdata*]]
# The ready input loads the port register's clock gates, which stand along the whole row, so it enters at
# the row's middle and its farthest gate is half the row away (R29's worst path ran from the west end).
set drain_ports [linsert $drain_ports [expr {[llength $drain_ports] / 2}] drain_tready]
place_line $drain_ports y 0 10.0 [expr {$die_width - 10.0}] $pin_ver_layers 1

# Clocks, resets, handshake and scan at the west end of the always-on band
set west_ports [concat {clk_core clk_pm rst_core_n rst_pm_n pm_sleep_req pm_sleep_ack scan_mode scan_enable} \
    [bus_ports scan_in*] [bus_ports scan_out*]]
place_line $west_ports x 0 $core_y0 $ao_band_y1 $pin_hor_layers 1

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
