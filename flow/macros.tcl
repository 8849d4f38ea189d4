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

# East end: two pairs
set east_x [expr {$core_x1 - $column_gap - 2 * $bank_pair_width - $column_gap}]
foreach {west east} $east_group column {0 1} {
    set x [expr {$east_x + ($bank_pair_width + $column_gap) * $column}]
    place_pair [lindex $banks $west] [lindex $banks $east] $x $lower_y $bank_width $macro_channel
}

# Valid macros: two rows of two pairs just south-east of the bend
set valid_master [[ord::get_db] findMaster fakeregfile_128x64]
set valid_width [expr {[$valid_master getWidth] / 1000.0}]
set valid_height [expr {[$valid_master getHeight] / 1000.0}]
# Each valid macro has over 200 pins on its channel edge, and a 6 um channel left the detailed router
# thousands of markers there, so the pairs get 11 um.
set valid_channel 11.0
set valid_pair_width [expr {2 * $valid_width + $valid_channel}]
set valid_x [expr {$notch_core_x + $macro_halo + 1.0}]
set valid_top_y [expr {$notch_core_y - $macro_halo - 1.0 - $valid_height}]
foreach {west east} $valids pair {0 1 2 3} {
    set x [expr {$valid_x + ($valid_pair_width + 2 * $macro_halo) * ($pair % 2)}]
    set y [expr {$valid_top_y - ($valid_height + $valid_channel) * ($pair / 2)}]
    place_pair $west $east $x $y $valid_width $valid_channel
}

foreach name [concat $banks $valids] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
