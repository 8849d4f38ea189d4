# Layout picture from a stage's DEF: cells, macros, pins and the notch, without the supply mesh
# PICTURE_CELLS=1 leaves the signal and clock wires out too, which shows the placement.

source [file join [file dirname [info script]] settings kit.tcl]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS)} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option [list {Instances/Physical/Fill cell} false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
