# Share of standard cells by threshold flavour, held to the SLVT limit

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings/kit.tcl
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]

# Database: one opened with -db, else CHECK_DB (.odb, or .def read over the kit's LEF)
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        puts "VT FAIL: no database (open one with -db or set CHECK_DB to an .odb or .def)"
        exit 1
    }
    if {[file extension $::env(CHECK_DB)] eq ".def"} {
        foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $::env(CHECK_DB)
    } else {
        read_db $::env(CHECK_DB)
    }
}
set block [ord::get_db_block]

# Count by flavour
# Taps, fill and decaps are left out, since they carry no logic, and so are the macros. Spare cells serve
# no function until a fix uses them, so they are counted apart.
array set count {R 0 L 0 SL 0}
set unplaced 0
set unknown {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]

puts "vt: [$block getName], $total placed standard cells ($unplaced more not placed, $spares spare cells apart)"
foreach {flavour label} {R RVT L LVT SL SLVT} {
    puts [format "vt: %-4s %7d cells %6.2f%%" $label $count($flavour) \
        [expr {$total ? 100.0 * $count($flavour) / $total : 0.0}]]
}
if {[llength $unknown]} {
    puts "VT FAIL: [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}
if {$total == 0} {
    puts "VT FAIL: no standard cells in the database"
    exit 1
}
set slvt_pct [expr {100.0 * $count(SL) / $total}]
if {$slvt_pct > $limit_pct} {
    puts [format "VT FAIL: SLVT %.2f%% of cells, limit %.2f%%" $slvt_pct $limit_pct]
    exit 1
}
puts [format "VT PASS: SLVT %.2f%% of cells, limit %.2f%%" $slvt_pct $limit_pct]
exit 0
