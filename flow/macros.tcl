# Macro placement: banks in upright facing pairs, valid macros at the bend

# Macros by query, in index order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set banks [macros_of fakeram_256x128]
set valids [macros_of fakeregfile_128x64]
if {[llength $banks] != 16 || [llength $valids] != 8} {
    error "expected 16 banks and 8 valid macros, found [llength $banks] and [llength $valids]"
}

# Both members of a pair are upright. The west one is mirrored (MY) so that both pin edges face the channel.
proc place_pair {west east x y width channel} {
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]
set bank_pair_width [expr {2 * $bank_width + $macro_channel}]

# Upper arm and lower-left: three pairs each, in the same columns
lassign $bank_groups upper_group lower_group east_group
set column_gap [expr {($ao_strip_x0 - $core_x0 - 3 * $bank_pair_width) / 4.0}]
set upper_y [expr {$core_y1 - $macro_halo - $bank_height}]
set lower_y [expr {$ao_band_y1 + $macro_halo + 1.0}]
foreach {group y} [list $upper_group $upper_y $lower_group $lower_y] {
    foreach {west east} $group column {0 1 2} {
        set x [expr {$core_x0 + $column_gap * ($column + 1) + $bank_pair_width * $column}]
        place_pair [lindex $banks $west] [lindex $banks $east] $x $y $bank_width $macro_channel
    }
}

# East group: two pairs just east of the strip
# The valid group stands east of them, so the east banks' data reaches the bend without crossing the
# valid macros, where M6 is the only free horizontal layer (R26). The valid rows are narrow and cross the
# banks instead.
set east_x [expr {$notch_core_x + $column_gap}]
foreach {west east} $east_group column {0 1} {
    set x [expr {$east_x + ($bank_pair_width + $column_gap) * $column}]
    place_pair [lindex $banks $west] [lindex $banks $east] $x $lower_y $bank_width $macro_channel
}

# Valid macros: two rows of two pairs against the east edge
set valid_master [[ord::get_db] findMaster fakeregfile_128x64]
set valid_width [expr {[$valid_master getWidth] / 1000.0}]
set valid_height [expr {[$valid_master getHeight] / 1000.0}]
# Each valid macro has over 200 pins on its channel edge, and a 6 um channel left the detailed router
# thousands of markers there, so the pairs get 11 um.
set valid_channel 11.0
set valid_pair_width [expr {2 * $valid_width + $valid_channel}]
set valid_group_width [expr {2 * $valid_pair_width + 2 * $macro_halo}]
set valid_x [expr {$core_x1 - $macro_halo - 1.0 - $valid_group_width}]
set valid_top_y [expr {$notch_core_y - $macro_halo - 1.0 - $valid_height}]

# A valid macro's signal pins lie 0.024 um from supply pins on M4. A via dropped onto such a pin reaches
# into the supply pin's end-of-line keep-out, so each pin column is set midway between two M5 tracks and
# the router enters the pins along M4 from the channel.
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [lsort -integer [$m5_grid getGridX]]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set valid_pin_width 24
# Rows snap to the M4 pitch, as the macro placer does, which puts every pin on an M4 track.
set dbu [[ord::get_db_block] getDefUnits]
set m4_pitch [expr {round([[[ord::get_db_tech] findLayer M4] getPitch])}]
proc between_tracks {x pin_offset} {
    global m5_origin m5_pitch valid_pin_width
    set dbu [[ord::get_db_block] getDefUnits]
    set center [expr {round($x * $dbu) + $pin_offset + $valid_pin_width / 2}]
    set shift [expr {($m5_origin + $m5_pitch / 2 - $center) % $m5_pitch}]
    expr {(round($x * $dbu) + $shift) / double($dbu)}
}
set valid_pin_offset_mirrored [expr {[$valid_master getWidth] - $valid_pin_width}]
set valid_boxes {}
foreach {west east} $valids pair {0 1 2 3} {
    set x [expr {$valid_x + ($valid_pair_width + 2 * $macro_halo) * ($pair % 2)}]
    set y [expr {$valid_top_y - ($valid_height + $valid_channel) * ($pair / 2)}]
    set y [expr {floor($y * $dbu / $m4_pitch) * $m4_pitch / double($dbu)}]
    set west_x [between_tracks $x $valid_pin_offset_mirrored]
    set east_x [between_tracks [expr {$x + $valid_width + $valid_channel}] 0]
    place_macro -macro_name $west -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
    lappend valid_boxes [list $west_x $y [expr {$east_x + $valid_width}] [expr {$y + $valid_height}]]
}

# Keep-outs around the valid macros
# Cells in the slots between the group and the core's east edge, between the pairs' backs and above the
# top row can reach the rest only over the macros, where M6 is the one free horizontal layer, so those
# slots stay empty. The pin channels and the gap between the rows keep half their sites free for the
# pins' wires.
# Taps stand under these blockages, so they guide global placement alone, which removes them again.
lassign [lindex $valid_boxes 0] group_x0 - - group_y1
lassign [lindex $valid_boxes 3] - group_y0 group_x1 -
lassign [lindex $valid_boxes 1] pair1_x0
lassign [lindex $valid_boxes 0] - - pair0_x1
create_blockage -region [list $group_x1 $group_y0 $core_x1 $group_y1]
create_blockage -region [list $pair0_x1 $group_y0 $pair1_x0 $group_y1]
create_blockage -region [list $group_x0 $group_y1 $group_x1 $notch_core_y]
foreach box $valid_boxes {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $valid_width}] $y0 [expr {$x1 - $valid_width}] $y1] -max_density 50
}
create_blockage -region [list $group_x0 [lindex $valid_boxes 2 3] $group_x1 [lindex $valid_boxes 0 1]] -max_density 50

foreach name [concat $banks $valids] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
