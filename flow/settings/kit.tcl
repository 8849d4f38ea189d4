# Kit, corners and threads for every stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $platform_dir/lib/NLDM/$name.lib }]

# Liberty by corner, RVT first because the first file sets the units
proc corner_libs {corner} {
    global platform_dir macro_libs
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach family {SIMPLE AO OA} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    concat $files $macro_libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# Threads
set thread_count 8

# Cells left out
# Flops without a scan twin are barred, so every flop can become a scan flop. The asynchronous-reset
# flop stays allowed for the reset synchronizers, and the scan step gives it a scan multiplexer.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7*
    SDF*
    FAx1_ASAP7*
}

# Corners
set slow_corner slow
set fast_corner fast
