# Deliberate bad input for check_route.tcl: one routed cell mirrored in place, so its pins leave their wires
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match NAND2x1_ASAP7_75t_* [[$inst getMaster] getName]] && [$inst getOrient] eq "R0"} break
}
$inst setOrient MY
puts "mirrored [$inst getName] ([[$inst getMaster] getName]) to MY"
write_db $::env(BAD_DB)
