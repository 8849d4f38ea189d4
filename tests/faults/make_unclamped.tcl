# Deliberate bad input for check_isolation.tcl: u_iso_out_valid's clamp removed, its input net joined to its loads
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set clamp [$block findInst {u_iso_out_valid.u_and\[0\]}]
set input [[$clamp findITerm A] getNet]
set output [[$clamp findITerm Y] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $clamp} {
        $iterm disconnect
        $iterm connect $input
        puts "joined [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$input getName]"
    }
}
$clamp setDoNotTouch 0
odb::dbInst_destroy $clamp
odb::dbNet_destroy $output
write_db $::env(BAD_DB)
write_def [file rootname $::env(BAD_DB)].def
