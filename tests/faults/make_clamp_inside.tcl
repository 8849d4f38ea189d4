# Deliberate bad input for check_isolation.tcl and check_domains.tcl: one clamp moved onto a switched row
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set clamp [$block findInst {u_iso_out_valid.u_and\[0\]}]
set box [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# Row under the middle of the first switched box, with the clamp on one of its sites and in its orientation,
# so that the clamp's pins lie on the row's rails
set target "NULL"
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $x && $x < [$row_box xMax] && [$row_box yMin] <= $y && $y < [$row_box yMax]} {
        set target $row
    }
}
if {$target eq "NULL"} {
    error "no row under ($x, $y)"
}
lassign [$target getOrigin] row_x row_y
set site_pitch [$target getSpacing]
set x [expr {$row_x + ($x - $row_x) / $site_pitch * $site_pitch}]

$clamp setDoNotTouch 0
$clamp setOrient [$target getOrient]
$clamp setLocation $x $row_y
$clamp setPlacementStatus PLACED
puts "[$clamp getName] moved onto [$target getName] at ($x, $row_y), [$target getOrient]"
write_db $::env(BAD_DB)
