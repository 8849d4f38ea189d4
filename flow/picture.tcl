# Layout picture from a stage's DEF: cells, macros, pins and the notch, without the supply mesh

source [file join [file dirname [info script]] settings kit.tcl]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
