R32 and R33: release 1.3, register revision 2 as a metal-only change
=====================================================================

Release 1.3 reads ``ID`` as ``0x52414202`` and adds the ``RESTORED`` flag to
``POWER`` bit 2 (Granadilla-RAB interface specification, section Registers).
It is built on release 1.2's routed database with the spare cells, changing
metal and vias alone (design plan, Metal-only change). R32 made the change
list on a copy of R31's build, and R33 rebuilt both releases from a clean
checkout and signed both off.

R32: the change list
--------------------

The read data registers ``u_config.result_data`` take the global data bits
through an AO222 whose first term ANDs the bit with the global read decode
(net ``net51759``, the buffered decode of a global register read in the
decode cycle). The address decodes for 0x0000 and 0x0008 stand as nets of
their own (``_05686_`` and ``_05683_``), and the power controller's state
gives ``UP_ISOLATE`` from an existing AND2 and an inverter. Always-on island 4
lies 3 to 10 um from all of them.

R32a put the ``ID`` bit 1 term after the register's next value (AOI21 and
INV of island 4), which left ``result_data[1]`` at -6.8 ps in the flow's
extracted timing at SS. R32b moved both bit changes ahead of the AND, onto
the global data bits, which put the decode path through three gates
(NAND2, OAI21, the AO222) at +16.7 ps. R32c keeps bit 1 on the global data
bit, as a NAND2 in place of the inverter that formed it, and bit 2 at the
register's next value (INV and OAI21), which keeps the decode path at two
gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Bit 1 (``ID``)
     - Bit 2 (``RESTORED``)
     - Worst slack through a changed pin, flow at SS
   * - R32a
     - AOI21 and INV after the next value
     - NOR2, NOR2 and INV after the next value
     - -6.8 ps (``result_data[1]``)
   * - R32b
     - NAND2 on global data bit 1
     - OAI21 on global data bit 2
     - +16.7 ps (decode through NAND2, OAI21, AO222)
   * - R32c
     - NAND2 on global data bit 1
     - INV and OAI21 after the next value
     - +21.3 ps (global data bit 1 through the NAND2)

R32c changes 25 pins, creates 7 nets and routes 18 nets again, in 16 s. The
router left no marker and no antenna violation, and every cell kept its
master, place and orientation (the stage checks all 568,689 instances, fill
included). Slack through the changed pins in the flow's extraction at SS:

::

    pin                                            setup ps    hold ps
    _14487_/A1                                    21.261169  67.356079
    u_config.result_data[2]$_DFFE_PP_/D           35.940369  37.395569
    spare_ao_4_DFFASRHQNx1_0/D                    66.800354  45.039585
    spare_ao_4_DFFASRHQNx1_0/RESETN              423.615265  61.372177

Equivalence
-----------

The equivalence checker's proof of R32c's netlist against the patched RTL
ended without an answer (exit 2) after 821 s while the flag's flop kept its
spare name: "no relation between the registers was found". With the flop
renamed, in the checker's copy only, to the name that synthesis of the
patched RTL gives the register, the proof took 20 s (exit 0). The pairing is
listed in ``eco/registers.txt``; the proof does not rest on it, and release
1.2's netlist renamed the same way ends without an answer against the patched
RTL (``make eco-equiv-fault``, exit 2). The sign-off command's ``equiv``
and ``rtl`` checks passed on R32c without any renaming.

R32c's checks
-------------

On R32c, with the sign-off configuration of the change:

::

    PASS  structure    6 of 6 items passed, 56 s
    PASS  frozen       7 of 7 items passed, 289 s
    PASS  equiv        6 of 6 items passed, 641 s
    PASS  rtl          7 of 7 items passed, 845 s
    PASS  electrical   19 of 19 items passed, 880 s
    PASS  slack        72 of 72 items passed, 883 s
    PASS  clocks       24 of 24 items passed, 3140 s

Its frozen figures were 0 cells added, removed, moved and resized, with 39
nets rerouted (the 18 of the change list and neighbours that the router moved).
Setup stayed at +23.3 ps at SS (R31: +23.3 ps), since the change's paths are
not the block's worst, and hold at FF at +3.2 ps; hold at TT went from +10.0
to +8.3 ps and at SS from +21.2 to +22.2 ps. The worst clock slew that the
command reads stayed at 30.7 ps.

The route gate passed 39 of 39 on the changed database, E3 and the domains
check passed, E2 on the changed netlist read ``POWER`` as 4 and then 0 after
both power-ups and ``ID`` as ``0x52414202``, and the scan shift simulation
passed on 20 chains and failed on the 16 switched chains of a copy with the
``scan_mode`` term of the scan-out isolation tied low. The GDS compare against
release 1.2's GDS of the same build found the 19 base layers equal, M1 and
V0 among them, and listed the changed masks:

::

    REWIRED M2 20/0: 118 polygons, 0.6380 um2, within (160.807, 6.012) to (182.299, 85.284)
    REWIRED V1 21/0: 69 polygons, 0.0224 um2, within (161.532, 7.128) to (175.104, 85.284)
    REWIRED M3 30/0: 168 polygons, 1.8096 um2, within (160.776, 5.995) to (182.322, 85.289)
    REWIRED M7 70/0: 15 polygons, 2.0752 um2, within (168.640, 11.637) to (173.024, 80.235)
    UNCHANGED V7 75/0
    UNCHANGED M8 80/0
    UNCHANGED M9 90/0
    GDS BASE PASS: 19 base layers equal

M2 to M7 and V1 to V6 change, in a box of about 22 by 80 um around the
configuration unit; V7, M8 and M9 do not.

R33: both releases from a clean checkout
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of ddd25b1. It
rebuilt release 1.2's layout, whose final DEF and netlist equal R31's byte for
byte, signed it off, applied the change and signed that off under the change's
configuration. During the change's sign-off the checkout was fast-forwarded to
71dcc71, which changed documents, a picture script and a make target for the
picture only; no input of a check changed. The change's layout equals R32c's
byte for byte.

::

    SIGNOFF PASS granadilla_rab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS granadilla_rab_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 2760 s
    PASS  goals        13 of 13 items passed, 0 s

Every own check of both passed: release 1.2's as in R31, and on the change's
layout the spare check (7 used as the list gives, 903 tied with open outputs),
the base-layer compare (19 base layers equal), E3, domains, the route gate (39
of 39), the equivalence proof (16 s) and its fault on release 1.2's netlist
(exit 2 after 144 s), E2 and its fault on release 1.2's netlist (which fails
on the ``ID`` read and the two first ``POWER`` reads alone), the scan shift on
20 chains and its fault with the isolation term tied low (16 switched chains
fail), and the 14 runs of the patched RTL's 9 mutants.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless stated)
     - Release 1.3 target
     - R33, release 1.3
     - R33, release 1.2 (= R31)
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0 (39 nets rerouted)
     - n/a
   * - Setup, functional and rail-off
     - at least +20 ps
     - +23.3 ps (TT +120.1, FF +160.3)
     - +23.3 ps (TT +121.8, FF +160.4)
   * - Hold, every mode and corner
     - at least 0 ps
     - +3.2 ps at FF (TT +8.3, SS +22.2)
     - +3.2 ps at FF (TT +10.0, SS +21.2)
   * - Shift setup
     - met
     - +4,345.9 ps
     - +4,354.8 ps
   * - Clock slew
     - at most 55 ps
     - 30.7 ps (sign-off), 49.2 ps at every clock pin (route gate)
     - 30.7 ps, 49.2 ps
   * - Power at the workload
     - at most 230.0 mW
     - 229.93 mW (+0.0005 mW)
     - 229.93 mW
   * - Worst static IR drop
     - 2.4%
     - 2.22%
     - 2.22%
   * - Synthesized cells, registers
     - n/a
     - 70,231, 19,433 (patched RTL)
     - 70,550, 19,432
   * - Wire length, vias
     - n/a
     - 1,397,597 um, 1,204,956
     - 1,397,488 um, 1,204,794

Setup at TT moved from +121.8 to +120.1 ps and hold at TT from +10.0 to
+8.3 ps. The rerouted reset net ``net51399`` and the global read decode
``net51759`` carry one more load each; which path moved at TT was not
traced. The hand-off views were not built on R33: ``make eco-views`` ran on
R32c's identical layout and read every view back, with the timing models
within 0.5 ps of the netlist at SS.

The release bars ran on the R33 build with R33's recorded figures (the record
of commit 098fb1f), beside a CI rehearsal, in 95 minutes:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS granadilla_rab_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
