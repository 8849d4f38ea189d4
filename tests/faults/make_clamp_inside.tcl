# Deliberate bad input for check_isolation.tcl: one clamp moved into the switched region
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set clamp [$block findInst {u_iso_out_valid.u_and\[0\]}]
set box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
$clamp setDoNotTouch 0
$clamp setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$clamp setPlacementStatus PLACED
write_db $::env(BAD_DB)
