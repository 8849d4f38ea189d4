# Deliberate bad input for check_route.tcl: the wire of one routed signal net destroyed
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} break
}
odb::dbWire_destroy [$net getWire]
puts "destroyed the wire of [$net getName]"
write_db $::env(BAD_DB)
