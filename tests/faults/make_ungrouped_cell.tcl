# Deliberate bad input for scripts/switched_cells.tcl: one switched cell taken out of PD_SW, its supply kept
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set cell [$block findInst $::env(FAULT_CELL)]
if {$cell eq "NULL"} {
    error "no cell $::env(FAULT_CELL) in the database"
}
[$block findGroup PD_SW] removeInst $cell
puts "[$cell getName] left PD_SW, its power pin stays on [[[$cell findITerm VDD] getNet] getName]"
write_db $::env(BAD_DB)
