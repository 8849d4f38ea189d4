# Floorplan, macros, pins and layers

# Outline
# The outline is a 3:2 rectangle without its northeast quarter. Synthesis at 16 contexts gave 13,000 um2
# of cells beside 24,700 um2 of macros, so the L needs about 60,300 um2 of core at the starting utilization.
set site asap7sc7p5t
set die_width 356.4
set die_height 237.6
set core_margin 2.16
set start_utilization 0.63
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

# Always-on region: a strip inside the notch's east-facing edge, down to a band along the south edge
set ao_strip_width 12.0
set ao_band_height 10.8

# Macros
set macro_channel 10.0
set macro_halo 2.0
set bank_groups {{0 1 2 3 4 5} {6 7 8 9 10 11} {12 13 14 15}}

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25

