# Scan, clock tree and routing settings

# Scan stitching
# Chains follow a serpentine over horizontal bands, so each chain covers a few neighbouring bands.
set scan_band_height 4.32
# Each clock net's flops stay together, and the nets follow a coarser serpentine of their centres.
set scan_group_band_height 25.92
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_inverter INVx3_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R

# Clock tree
# Every pin of the tree must stay under 55 ps at the slow corner once routed, 5 ps inside the SDC's
# clock-path limit, and the route gate holds that bound. The placement
# estimate of a trunk net can fall short of its extracted slew by half or more, so the registers are
# aimed at 45 ps and the cells of the tree lie at most 60 um apart. At 80 um a trunk net of 190 um
# reached 76 to 90 ps at SS (R17). SLVT buffers up to BUFx24 took about 60 ps off the insertion delay of
# an LVT tree, for about 0.2 mW of leakage at SS.
set clock_wire_layer M5
set clock_buffers [lmap size {4 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_SL }]
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_slew 55
set clock_slew_aim 45
set clock_buffer_distance 60
set clock_max_skew 20
set clock_delay_buffer BUFx4_ASAP7_75t_L
# An enable gate's output net is held below the registers' aim, because it is the long first net of the
# gate's subtree. One such net read 64.8 ps on the global routes and 68.6 ps extracted, at SS.
set clock_gate_slew_aim 40
# A clock net whose loads read more than this on the global routes is split before detailed routing. The
# global routes read up to 15 ps above placement on R30's gated trees.
set clock_split_slew 48

# Macro clock branch
# The branch aims this far ahead of the switched flops at the fast corner. Delay buffers take back only a
# lead of more than half a buffer beyond it, and a shorter lead stays.
set macro_clock_lead 30
set macro_clock_lead_tolerance 8

# Hold repair on the routed design
# Sign-off read hold 3.2 ps below the flow's figure on R31a, where the repair padded only the ends that
# missed 5 ps, so the margin is 8 ps.
set hold_margin 8

# Repair on the routed design
# Setup aims past the 20 ps that release 1.2 keeps at SS, since fill and the final extraction still cost a
# few picoseconds. Sign-off read up to 8 ps less than the flow on the same layout in R06, and 0.1 ps more
# in R29.
set eco_setup_margin 22
set eco_rounds 3

# Routing and fill
set fill_cells [lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
set fill_cells [concat {*}$fill_cells]
set extraction_rules $platform_dir/rcx_patterns.rules
