Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner (SS) in the functional mode unless a record says
otherwise. Hold is at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Cells
   * - `R01 sizing <r01_sizing.rst>`_
     - a033d5b
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 36,670 at 16 contexts
     - 86,980 at 16 contexts
   * - `R02 first placement <r02_first_placement.rst>`_
     - 8e7cfd0
     - placement
     - 0
     - 0
     - -5.4 (before the tree)
     - n/a
     - n/a
     - 40,437
     - 123,288 (17,329 taps)
   * - `R03 first pass to GDS <r03_first_route.rst>`_
     - f5e15bd
     - GDS
     - -58.0
     - -665
     - +1.4
     - 0
     - 1,616
     - 68.1% of the L
     - 111,198
   * - `R04 valid macro channels <r04_valid_macros.rst>`_
     - 9019be5
     - GDS
     - +1.0
     - 0
     - +10.1
     - 0
     - 0
     - 68.4% of the L
     - 114,984
   * - `R05 scan mode freed at placement (stopped) <r05_scan_mode_placement.rst>`_
     - uncommitted
     - global route
     - -213.7
     - -49,241
     - +5.7
     - 0
     - not run
     - not measured
     - not measured
   * - `R06 macro clock taps of two pins <r06_macro_clock_taps.rst>`_
     - 5ae7e02
     - GDS
     - -0.8
     - -0.8
     - +7.0
     - 0
     - 0
     - 68.3% of the L
     - 114,346
   * - `R07 taps, held scan ports (routed repair by sizes only) <r07_held_scan_ports.rst>`_
     - uncommitted
     - GDS
     - -20.9
     - -876
     - +10.1
     - 0
     - 0
     - not measured
     - not measured
   * - `R08 repair prices area low, full routed repair <r08_routed_repair.rst>`_
     - 2458fc8
     - GDS
     - +0.5
     - 0
     - +9.9
     - 0
     - 0
     - 68.4% of the L
     - 115,109
   * - `R09 whole sign-off, clean checkout <r09_signoff.rst>`_
     - fa75cc2
     - sign-off
     - +0.06 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 68.4% of the L
     - 115,109
   * - `R10 clock gates at synthesis (not adopted) <r10_clock_gating.rst>`_
     - trial copy of ffc3b77
     - GDS, power and slack sign-off
     - -56.4 (-53.0 sign-off)
     - -5,251
     - +6.5 (+6.7 sign-off)
     - not recorded
     - 0
     - 240.2 mW at SS
     - 100,736
   * - `R11 cells by kind, trials without the placer's buffering <r11_cells.rst>`_
     - trial copies of ffc3b77
     - routed repair
     - -28.4 (trial A)
     - -2,489
     - +10.7
     - 651 / 589
     - 0
     - n/a
     - 108,530 (trial A)
   * - `R12c one VSS mesh, macro straps, denser top mesh <r12_power_grid.rst>`_
     - 38932a7
     - GDS, IR sign-off
     - -7.0
     - -17.8
     - +10.7
     - 0
     - 0
     - 68.5% of the L (old count of the L)
     - 115,424
   * - `R13 sign-off of the closed layout, clean checkout <r13_signoff.rst>`_
     - 82a5cc2
     - sign-off, SIGNOFF PASS
     - +8.4 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 67.5% of the L
     - 112,902
   * - `R14a vias on every supply overlap that can take one <r14_grid.rst>`_
     - 3e95f9d
     - GDS, IR and grid sign-off
     - -1.1
     - -2.0
     - +10.6
     - 0
     - 0
     - 67.6% of the L
     - 114,063
   * - `R16 enable holds on QN, fewer INVx1 from synthesis <r16_register_polarity.rst>`_
     - 34dc0f4
     - GDS, sign-off checks by group (electrical fails)
     - +10.5 (sign-off)
     - 0
     - +9.9 (sign-off)
     - not recorded
     - 0
     - 67.6% of the L
     - 109,852
   * - `R17 clock tree at the slow corner <r17_clock_tree.rst>`_
     - b5df56b
     - final database, route gate, sign-off slack, clocks and electrical
     - +10.0
     - 0
     - +9.8
     - 0
     - 0
     - 68.1% of the L
     - 114,569
   * - `R15 sign-off of release 1.0.1 <r15_signoff.rst>`_
     - 557110f
     - whole sign-off, SIGNOFF PASS
     - +11.5 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 68.0% of the L
     - 112,365
   * - `R19a placer's planned buffers not kept <r19_recovery.rst>`_
     - trial, not kept
     - final database
     - -317.1
     - -15,148.8
     - +9.8
     - not recorded
     - 0
     - not recorded
     - 114,400
   * - `R19b R19a with the R16 synthesis <r19_recovery.rst>`_
     - trial, not kept
     - sign-off slack, electrical, power, IR (IR fails)
     - +13.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     - not recorded
     - 0
     - 67.3% of the L
     - 105,566
   * - `R19c R19b with an LVT clock tree <r19_recovery.rst>`_
     - trial, not kept
     - route gate
     - +1.9
     - 0
     - +10.3
     - not recorded
     - 0
     - not recorded
     - 107,628
   * - `R19d R19c with a 50 ps tree aim <r19_recovery.rst>`_
     - trial, not kept
     - sign-off slack, power, IR (IR fails)
     - +7.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - not recorded
     - 0
     - not recorded
     - 107,898
   * - `R19e R19c with a 55 ps tree aim <r19_recovery.rst>`_
     - trial, not kept
     - route gate (setup and clock slew fail), power, IR
     - -2.9
     - -2.9
     - +9.6
     - not recorded
     - 0
     - not recorded
     - 107,176
   * - `R20a via stacks at rail ends beyond 1.35 um <r20_grid_headroom.rst>`_
     - a980990
     - sign-off IR, grid, slack and electrical (electrical fails)
     - +12.4 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 68.1% of the L
     - 114,553
   * - `R20b via stacks at rail ends beyond 2.7 um <r20_grid_headroom.rst>`_
     - 2505423
     - sign-off IR, grid, slack and electrical
     - +13.1 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 68.0% of the L
     - 115,418
   * - `R21 window stage selected by its flags in the last gate <r21_window_stage.rst>`_
     - 5d646ab
     - sign-off slack, electrical and bench; route gate not run
     - +9.7 (sign-off)
     - 0
     - +8.5 (sign-off)
     - not recorded
     - 0
     - not recorded
     - 113,284
   * - `R22 enable holds removed or gated in the RTL <r22_enable_holds.rst>`_
     - f996894
     - synthesis
     - +0.5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,133 (synthesis)
     - 70,378 (synthesis)
   * - `R24a gates, R21, R16 price, no planned buffers <r24_integration.rst>`_
     - trial, not kept
     - flow final
     - -29.4
     - not recorded
     - +8.1
     - not recorded
     - not recorded
     - not recorded
     - 103,261
   * - `R24b chains stitched by clock net <r24_integration.rst>`_
     - e08593d
     - flow final
     - -2.9
     - not recorded
     - +7.7
     - not recorded
     - not recorded
     - not recorded
     - 95,636
   * - `R24c R24b with the planned buffers <r24_integration.rst>`_
     - trial, not kept
     - global route
     - -126.2
     - not recorded
     - n/a
     - not recorded
     - n/a
     - not recorded
     - 96,938
   * - `R24d R24b on R20a's grid <r24_integration.rst>`_
     - f7a5bac
     - flow final
     - -21.5
     - not recorded
     - +7.9
     - not recorded
     - not recorded
     - not recorded
     - 95,911
   * - `R24e R24b on R20b's grid <r24_integration.rst>`_
     - 1064761
     - flow final
     - -38.8
     - not recorded
     - +8.8
     - not recorded
     - not recorded
     - not recorded
     - 97,376
   * - `R24f next-row byte test from constants <r24_integration.rst>`_
     - bf41b79
     - flow final
     - +10.7
     - 0
     - +8.8
     - not recorded
     - 0
     - not recorded
     - 93,772
   * - `R25 sign-off of release 1.1's layout <r24_integration.rst>`_
     - 899e6cd
     - whole sign-off, own checks, views (rtl fails)
     - +11.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - not recorded
     - 0
     - 14,716.7
     - 93,811 (sign-off's count)
   * - `R25b packed bypass and response arrays <r24_integration.rst>`_
     - c6dd865
     - routed repair (router markers left)
     - -148.4
     - -523.5
     - +9.1
     - 1,119
     - 45 in the stage's marker report
     - not recorded
     - 96,002
   * - `R26a M6 not doubled over the valid group <r26_packed_arrays.rst>`_
     - 3bb1005
     - routed repair; ir, grid, slack of the sign-off command
     - +1.3 (flow), +13.0 (sign-off)
     - 0
     - +8.1
     - 740
     - 0
     - not recorded
     - not recorded
   * - `R26b east bank registers fixed beside their banks <r26_packed_arrays.rst>`_
     - not committed
     - global route (stopped by the router)
     - -519.3 before repair
     - not recorded
     - not recorded
     - 468, then 3,971
     - n/a
     - not recorded
     - not recorded
   * - `R26c derating at the valid macros' pin edges <r26_packed_arrays.rst>`_
     - not committed
     - global route
     - -117.4
     - not recorded
     - not recorded
     - 5,743
     - n/a
     - not recorded
     - not recorded
   * - `R26d R26b and R26c <r26_packed_arrays.rst>`_
     - not committed
     - global route (stopped by the router)
     - -633.9 before repair
     - not recorded
     - not recorded
     - 4,240, then 8,340
     - n/a
     - not recorded
     - not recorded
   * - `R26e R26a and R26b <r26_packed_arrays.rst>`_
     - not committed
     - global route
     - -286.6
     - not recorded
     - not recorded
     - 189
     - n/a
     - not recorded
     - not recorded
   * - `R26f long wires to M6 and M7 <r26_packed_arrays.rst>`_
     - 3286bb8
     - routed repair
     - +8.5
     - 0
     - +8.1
     - 740
     - 0
     - not recorded
     - not recorded
   * - `R26g M6 doubled for VDD_SW alone <r26_packed_arrays.rst>`_
     - 7f62b1d
     - routed repair; ir, grid, slack of the sign-off command
     - +3.3 (flow), +8.27 (sign-off)
     - 0
     - +8.4 (flow), +8.33 (sign-off)
     - 786
     - 0
     - not recorded
     - not recorded
   * - `R26h repair margin 15 ps <r26_packed_arrays.rst>`_
     - not committed
     - routed repair
     - +2.8
     - 0
     - +8.4
     - 786
     - 0
     - not recorded
     - not recorded
   * - `R27 sign-off of R26f's flow <r26_packed_arrays.rst>`_
     - 3286bb8
     - stopped in the sign-off command
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `R28 sign-off of R26g's flow <r26_packed_arrays.rst>`_
     - 7f62b1d
     - sign-off command stopped after electrical failed
     - +3.3 (flow)
     - 0
     - +8.4 (flow)
     - 786
     - 0
     - not recorded
     - not recorded
   * - `R28c clock nets split, data slew rerouted <r26_packed_arrays.rst>`_
     - 7ebd3c2
     - routed repair and route gate on R28's routed design
     - +10.0 (flow)
     - 0
     - +8.4 (flow)
     - 786
     - 0
     - not recorded
     - not recorded
   * - `R29 sign-off of release 1.1's layout <r26_packed_arrays.rst>`_
     - 7ebd3c2
     - whole sign-off, own checks, views
     - +10.1 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 786
     - 0
     - 14,831 (sign-off's cell area)
     - 95,839 (flow), 95,878 (census)
   * - `R30a valid group at the east edge <r30_east_banks.rst>`_
     - not committed
     - global route; the detailed route gate stopped it
     - -103.3 before, +1.7 after repair (global route)
     - n/a
     - n/a
     - 7
     - not reached
     - not recorded
     - not recorded
   * - `R30i no adjustment over the valid group <r30_east_banks.rst>`_
     - not committed
     - routed repair
     - +9.7 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - 0
     - not recorded
     - 91,391 (census)
   * - `R30j unneeded hold buffers taken out <r30_east_banks.rst>`_
     - not committed
     - routed repair; slack, electrical, power, ir of the sign-off command
     - +9.9 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0
     - not recorded
     - 90,827 (census)
   * - `R30l hold repaired on the routed design alone <r30_east_banks.rst>`_
     - not committed
     - routed repair
     - +10.2 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - not recorded
     - 86,567 (census)
   * - `R30m routed setup margin 22 ps <r30_east_banks.rst>`_
     - not committed
     - routed repair; slack, electrical, power, ir
     - +20.7 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - not recorded
     - 86,447 (census)
   * - `R30n clock gates never copied <r30_east_banks.rst>`_
     - b865e92
     - routed repair, route gate, equivalence
     - +20.5 (flow)
     - 0
     - +5.0 (flow)
     - 0
     - 0
     - not recorded
     - 86,399 (census)
   * - `R31a spare islands <r30_east_banks.rst>`_
     - a567c5d
     - routed repair; slack, electrical, power
     - +14.3 (flow), +20.1 (sign-off)
     - 0
     - +5.2 (flow), +2.0 (sign-off)
     - 0
     - 0
     - not recorded
     - 88,082 (census, 910 spares)
   * - `R31c islands off late paths <r30_east_banks.rst>`_
     - not committed (3cb8f6a with 12 ps of setup margin at global route)
     - routed repair
     - +14.4 (flow)
     - 0
     - +5.2 (flow)
     - 0
     - 0
     - not recorded
     - 88,154 (census, 910 spares)
   * - `R31 sign-off of release 1.2's layout <r30_east_banks.rst>`_
     - 3f86e80
     - whole sign-off, own checks, views
     - +23.3 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 14,190 (sign-off's cell area)
     - 87,478 (flow), 87,657 (census), 910 spares in both
   * - `R32a change list, ID bit 1 after the next value <r32_metal_change.rst>`_
     - not committed
     - change on R31's database, routed
     - -6.8 (flow, changed pins)
     - not recorded
     - not recorded
     - n/a
     - 0
     - 14,190 (R31's, no cell changed)
     - 87,478, 10 spares used
   * - `R32b change list, both bits on the global data <r32_metal_change.rst>`_
     - not committed
     - change on R31's database, routed
     - +16.7 (flow, changed pins)
     - 0
     - not recorded
     - n/a
     - 0
     - 14,190 (R31's, no cell changed)
     - 87,478, 6 spares used
   * - `R32c change list of release 1.3 <r32_metal_change.rst>`_
     - 3ee893f
     - change on R31's database; frozen, equiv, rtl, slack, electrical, clocks; own checks
     - +21.3 (flow, changed pins), +23.3 (sign-off)
     - 0
     - +3.2 (sign-off)
     - n/a
     - 0
     - 14,190 (R31's, no cell changed)
     - 87,478, 7 spares used
   * - `R33 sign-off of releases 1.2 and 1.3 <r32_metal_change.rst>`_
     - ddd25b1
     - both whole sign-offs from a clean checkout, own checks of both
     - +23.3 (sign-off, both)
     - 0
     - +3.2 (sign-off, both)
     - 0
     - 0
     - 14,190 (both)
     - 87,478 (flow), 87,657 (census); release 1.3 uses 7 spares
   * - `R34b path census at 0.666 ns <r34b_census.rst>`_
     - 5fdb225 (flow), 3605fda (census)
     - global route at 0.666 ns; path census, workload power
     - -12.6 (census at global route)
     - -198.2
     - not measured
     - 0
     - not reached
     - 64.6% of the L
     - 86,382 (flow)
   * - `R34c main's layout through sign-off at 0.714 ns <r34c_main_signoff.rst>`_
     - 7f8b2b0
     - whole sign-off (record compare fails, not a release), own checks
     - +14.9 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 14,228 (sign-off's cell area)
     - 88,169 (flow), 936 spares
   * - `R35a first layout of the handshake mend <r35_handshake_mend.rst>`_
     - ea6da94
     - final layout, sign-off's slack check alone
     - -24.7 (sign-off)
     - -1,470 (sign-off, 170 endpoints)
     - +4.2 (sign-off)
     - 0
     - 0
     - not measured
     - 70,103 synthesized
   * - `R35b tries against R35a's miss <r35_handshake_mend.rst>`_
     - ea6da94 and changed copies of the flow
     - placement or global route; high effort through the final stage
     - -14.4 at global route, +16.5 final (flow, high effort)
     - 0 (final, high effort)
     - +8.2 (flow, high effort)
     - 0
     - 0
     - not measured
     - 88,573 (flow, high effort)
   * - `R35c sign-off of release 1.3.1 <r35_handshake_mend.rst>`_
     - 3547cd9
     - whole sign-off with the figures recorded, own checks
     - +16.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 14,191 (sign-off's cell area)
     - 88,573 (flow), 923 spares

The pictures ``layout.png`` (routed) and ``placement.png`` (cells and macros) are generated by
``flow/picture.tcl`` from the final DEF of run R35c, and ``layout_small.png``, the README's picture, by
``scripts/shrink_png.py --factor 3`` from ``layout.png``. ``spares.png`` (macros, cells and the spare
islands, switched in red and always-on in orange) is generated by ``scripts/spare_picture.py`` from the
final DEF of run R31. The IR maps ``ir_VDD.png``, ``ir_VDD_SW.png``
and ``ir_VSS.png`` are generated by ``scripts/ir_map.py`` from R15's IR analysis, and
``r20_ir_VDD_SW.png`` and ``r20_ir_VSS.png`` by the same script from R20b's. ``signoff.csv``
holds the figures that the sign-off command recorded in R35c for release 1.3.1 (``granadilla_rab``) and in
R33 for release 1.3's change (``granadilla_rab_eco``). ``change.png`` shows release 1.3's change around the configuration unit (wires added in red and
taken out in blue on M2 to M7 and V1 to V6, over M1), drawn by ``scripts/change_picture.py`` from
R33's GDS of both releases.
