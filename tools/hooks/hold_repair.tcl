# laypnr: hold repair pads only the ends that miss
# By default hold repair also pads ends that already meet the margin, and on R29's final placement it
# inserted 2,883 buffers where 1,708 met the same margin with -hold_missed_only.
set ::hold_repair_options {-hold_missed_only}
