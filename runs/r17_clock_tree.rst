R17: clock tree at the slow corner
==================================

The sign-off of R13 passed, but 1,885 of its 19,470 register, gate and
macro clock pins had more than 60 ps of slew at SS, up to 86.9 ps at bank
11's clock pin. The route gate reported them as a note, because the SDC set
no limit on clock paths. We put the limit into the SDC, made the route gate
read every pin of the tree, and rebuilt the tree to meet 60 ps at SS with a
shorter insertion delay.

Tree options were compared on R13's stitched netlist, first with the tree
alone on placement estimates (about 15 s each), then in four trial layouts
through the final database. The adopted settings then ran as ``make final``
at b5df56b. The new SDC line changes the key of every stage, so that run
started again from synthesis, with the same netlist but a new placement.
The route gate and the domains check ran on its final database, and the
sign-off command ran its ``slack``, ``clocks`` and ``electrical`` checks on
it. The ``clocks`` check had not finished after 40 minutes, when this record
was written. After the comments of ef6b38e the flow ran again from scan stitching and
wrote the same final DEF, byte for byte. No whole sign-off was run.

Cause
-----

Every pin over 60 ps at SS sat in one of three places in R13's final
layout:

.. list-table::
   :header-rows: 1

   * - Pins
     - Over 60 ps at SS
     - Worst (ps)
     - Driven by
   * - register clock pins
     - 1,853
     - 65.7
     - BUFx8 leaves of about 50 flops and 45 to 60 um of routed wire
   * - macro clock pins
     - 32
     - 86.9
     - BUFx6f taps, whose own inputs saw 78 to 138 ps
   * - buffer inputs of the tree
     - 107
     - 138.8
     - BUFx12f trunk nets of 8 to 18 loads and up to 340 um of wire

The route gate never saw the third row, because it read only the pins that
Liberty marks as clocks. The taps hung on trunk nets two levels above a
leaf, and drew these nets out to the macro pin channels. The tree builder
aims at its slew on the register pins only, and leaves trunk nets as long as
balance asks.

The tree reached the switched flops through 10 cells, at a mean of 450 ps at
SS. Along a typical path the clock took 111 ps from the port to the clock
gate, over 176 um of the band, 26 ps in ``rab_clock_gate``, 132 ps through
three trunk buffers over about 390 um to the first wide branch, 110 ps
through the two levels below it and 60 ps through the leaf. The always-on
flops were held back to match by a chain of five BUFx4 stages.

The 5% derate counts only on the part of the clock paths that launch and
capture do not share. On R13's worst setup path, ``s1_drain[4]`` to
``s2_lane_kept[4]``, the paths part about 200 ps after the edge. The
launch flop is reached at 469.2 ps late and the capture flop at 385.4 ps
early (1,099.4 less the period), so the derate costs 22.4 ps and the skew
between the two leaves another 34.8 ps:

.. code-block:: text

                57.9    3.0  469.2 ^ u_switched/u_write_path.s1_drain[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                49.9    2.0 1099.4 ^ u_switched/u_write_path.s2_lane_kept[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                       26.6 1106.0   clock reconvergence pessimism

The sign-off command does not apply the SDC's clock-path limit. With the new
line in the SDC, its ``electrical`` check still passed R13's layout, for
example ``slew/func/SS: 0 pins over; worst u_switched/_128557_/B1 0.3009 ns
(at most 0.32)``. The route gate is therefore the check that holds the
limit.

Fix
---

The SDC sets ``set_max_transition -clock_path 60 [all_clocks]``. The route
gate now reads every pin on a clock net, drivers and loads. On R13's final
layout it fails in every mode, with 2,043 of 20,539 pins over at SS (worst
138.8 ps at ``u_switched/clkbuf_5_12__f__03420_/A``), 54 at TT and 29 at FF.

The tree is built of SLVT buffers from BUFx4 to BUFx24, with a BUFx24 root.
The registers are aimed at 45 ps, and the cells of the tree lie at most
60 um apart. The macro clock pins get a branch of their own, which the tree
builder builds on them alone from the clock gate's output. These were the
steps, each on R13's stitched netlist:

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean insertion at SS (ps)
     - Worst tree pin at SS (ps)
     - Outcome
   * - R13's options, tree alone
     - 442
     - 81 (estimate)
     - as R13
   * - BUFx16f and BUFx24 added, registers at 45 ps
     - 395
     - 79 (estimate)
     - trunk nets of 150 um still too slow
   * - and cells at most 80 um apart
     - 423
     - 55 (estimate)
     - inner pins within the aim
   * - the same in SLVT
     - 360
     - 56 (estimate)
     - adopted
   * - taps kept, only on tree nets within 40 ps
     - 372
     - 80 (extracted)
     - taps fell back to leaves, macros 27 ps late at FF, 4,740 hold
       buffers at the tree stage
   * - macro branch, cells at most 80 um apart
     - 383
     - 76 (extracted)
     - one trunk net of 183 um, setup -3.2 ps in the flow
   * - macro branch, 70 um
     - 393
     - 90 (extracted)
     - one trunk net of 193 um, setup -2.2 ps in the flow
   * - macro branch, 60 um
     - 381
     - 52 (extracted)
     - adopted. Setup missed at ``scan_out[9]`` by 186.7 ps, on a long
       routed net that the routed repair could not mend

The placement estimates of the long trunk nets fell far short of their
extracted slews: the 183 um net of the 80 um trial gave its loads 34 to
37 ps on placement estimates and up to 76 ps once extracted. Two other ways
were tried and dropped. Built as skew on purpose, the macro lead padded the
whole tree to 537 ps. The router's own repair of a routed tree undid its
only round, because hold got worse.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R17
   * - clock-net pins over 60 ps, SS / TT / FF
     - 2,043 / 54 / 29 of 20,539
     - 0 / 0 / 0 of 20,925
   * - worst pin of the tree, SS / TT / FF (ps)
     - 138.8 / 116.4 / 107.7
     - 53.5 / 46.7 / 45.6
   * - worst register or macro clock pin, SS (ps)
     - 86.9
     - 51.3
   * - insertion at the flops, SS, min / mean / max (ps)
     - 422.5 / 449.6 / 474.9
     - 376.2 / 384.5 / 402.8
   * - insertion at the flops, FF, mean (ps)
     - 271.6
     - 253.8
   * - macro clock lead over the switched flops, FF (ps)
     - 12, from 16 taps
     - 17, from the branch
   * - buffers of the tree
     - 533 LVT (16 taps, 1 balance buffer)
     - 725 SLVT (49 in the macro branch)
   * - cells from the port to a switched flop
     - 10
     - 13 to 14
   * - setup after the tree, SS (ps)
     - -22.3, TNS -2,927
     - -8.1, TNS -296
   * - setup after global routing and repair, SS (ps)
     - -85.1
     - -66.7
   * - setup / hold, routed repair and final (ps)
     - +0.8 / +9.9
     - +10.0 / +9.8
   * - clock derate / skew lost on the write path's worst path (ps)
     - 22.4 / 34.8
     - 13.7 / 18.6
   * - cells, SLVT share
     - 112,902, 17.9%
     - 114,569, 22.5%
   * - clock network power, SS, vectorless (mW)
     - 7.81 (leakage 0.02)
     - 10.73 (leakage 0.19)
   * - total power, SS, vectorless (mW)
     - 261.7
     - 272.1

Insertion figures are the late arrivals at the flop clock pins as timed, the
5% derate included, at every fifth flop. Skew between flops, the same way,
is 52.4 ps in R13 and 26.6 ps in R17. The write path's worst path in R17
runs from ``s1_line[21]`` to ``s2_lane_kept[15]``, with the launch leaf at
393.1 ps and the capture leaf at 329.3 ps. The power figures come from the
router's ``report_power`` on extracted parasitics with default activity, not
from the workload.

The sign-off command's ``slack`` check passed 72 of 72 items and its
``electrical`` check 19 of 19. Setup at SS is +12.2 ps (R13 +8.4), from
``s1_drain[20]`` to ``s2_lane_kept[15]``, and hold at FF +9.7 ps (R13
+9.7). The domains check found all 727 clock buffers in their domains. The
route gate passed 36 of 36 items on R17's final database, among them:

.. code-block:: text

   PASS setup_func_slow: worst 10.0 ps, total 0.0 ps
   PASS hold_func_fast: worst 9.8 ps, total 0.0 ps
   PASS clock_slew_func_slow: slow corner, 20925 clock pins, worst 53.5 ps at u_switched/clkbuf_3_4__f_macro_clock/A, 0 over the tree's 60 ps aim, 0 over the SDC's 60 ps
   PASS clock_slew_func_typical: typical corner, 20925 clock pins, worst 46.7 ps at u_switched/clkbuf_1_1_0_macro_clock/A, 0 over the tree's 60 ps aim, 0 over the SDC's 60 ps

Not checked
-----------

- The whole sign-off did not run, and the sign-off's ``clocks`` check gave
  no verdict on R17. IR drop, power on the workload, DRC, LVS
  and the gate-level checks were not run on R17. The clock network draws
  about 3 mW more, most of it on ``VDD_SW``, which kept only 0.9 mV to its
  limit in R13.
- The SLVT share rose from 17.9% to 22.5%, against a limit of 25%. Only
  725 of the 5,500 new SLVT cells are clock buffers. The rest came
  from repair on the new placement, which the SDC line alone brought about:
  the trial layout with the same tree on R13's placement had 17.6%.
- The trial with cells at most 60 um apart missed setup at ``scan_out[9]``
  on R13's placement, and R17 met it on its own placement. The flow's
  routed repair can leave such a miss, and no run tested how often.
