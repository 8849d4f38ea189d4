# Deliberate bad input for check_route.tcl: one bank off its pin tracks, one onto its neighbour, one valid macro turned R180
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set banks {}
set valids {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks $inst }
        fakeregfile_128x64 { lappend valids $inst }
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
foreach inst [concat $banks $valids] {
    $inst setPlacementStatus PLACED
}

# Off the tracks by 13 nm
set shifted [lindex $banks 0]
lassign [$shifted getLocation] x y
$shifted setLocation $x [expr {$y + 13}]
puts "moved [$shifted getName] 13 nm north"

# Half onto the next bank
set moved [lindex $banks 2]
set target [[lindex $banks 3] getBBox]
lassign [$moved getLocation] x y
$moved setLocation [expr {[$target xMin] - [[$moved getBBox] dx] / 2}] $y
puts "moved [$moved getName] half onto [[lindex $banks 3] getName]"

# Upside down
set turned [lindex $valids 0]
$turned setOrient R180
puts "turned [$turned getName] to R180"
foreach inst [concat $banks $valids] {
    $inst setPlacementStatus FIRM
}
write_db $::env(BAD_DB)
