# Deliberate bad input for check_domains.tcl: the first enable gate of the switched tree taken out of PD_SW
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set group [$block findGroup PD_SW]
set gates [lsort [lmap inst [$group getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]]
if {![llength $gates]} {
    error "no clock gate in PD_SW"
}
set gate [$block findInst [lindex $gates 0]]
$group removeInst $gate
puts "[$gate getName] taken out of PD_SW, still placed at ([join [$gate getLocation] {, }])"
write_db $::env(BAD_DB)
