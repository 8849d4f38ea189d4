# Deliberate bad input for check_vt_share.tcl: 20,000 RVT cells swapped to their SLVT twins
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$swapped >= 20000 || ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst setDoNotTouch 0
    $inst swapMaster $master
    incr swapped
}
puts "swapped $swapped cells"
write_db $::env(BAD_DB)
