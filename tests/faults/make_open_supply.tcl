# Deliberate bad input for check_route.tcl: one cell's VDD pin disconnected, another's VSS pin on VDD
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[string match NAND2x1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend cells $inst
        if {[llength $cells] == 2} break
    }
}
lassign $cells first second
[$first findITerm VDD] disconnect
puts "disconnected [$first getName]/VDD"
set power [[$second findITerm VDD] getNet]
[$second findITerm VSS] disconnect
[$second findITerm VSS] connect $power
puts "joined [$second getName]/VSS to [$power getName]"
write_db $::env(BAD_DB)
