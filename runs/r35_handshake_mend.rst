R35: the handshake mend, laid out and signed off at 0.714 ns
============================================================

A reset of ``clk_pm`` alone while the block slept could power the switched
domain up. ``rst_pm_n`` cleared the ``clk_pm`` request synchronizer and the
ready flag at the same instant, each crossed to ``clk_core`` on its own path,
and the controller took the cleared request for a wake whenever its ready
synchronizer still showed ready. Nothing kept the ready flag's crossing
within a ``clk_core`` cycle of the request's. Commit ea6da94 clears the
``clk_pm`` request synchronizer only with the reset of both domains, so the
level that ``clk_core`` sees never moves with ``rst_pm_n`` alone. The
testbench of the handshake with skewed crossings (``tests/handshake_skew``,
commit 7543029) fails on the RTL before the mend in 56 of its 824 cases and
passes every case on the mended RTL.

The mend moves two flops' reset net in the always-on ``clk_pm`` logic, but
synthesis gives a different netlist (70,103 cells against 70,255), and the
layout of the write path moved with it. This record gives the first layout
of the mended RTL (R35a), the cause of its miss and the tries against it
(R35b), and the sign-off of the layout that became release 1.3.1 (R35c).

R35a: first layout of the mended RTL
------------------------------------

``make signoff PNR_CPUS=4-11 SIGNOFF_CORES=4`` at ea6da94 from an empty build
folder. The flow ended normally with no router marker. We stopped the
sign-off command once the flow's own timing had read -24.6 ps after the
routed repair, and ran the slack check alone on the layout
(``signoff run signoff/granadilla_rab.toml --only slack``)::

    FAIL  slack        70 of 72 items passed, 1470 s
            fail setup/func/SS: -0.024745 ns (at least 0), u_switched/u_write_path.s1_drain[5]$_DFFE_PP_/QN to u_switched/u_write_path.s2_merge_banks[6]$_DFFE_PP_/D; 170 of 42256 endpoints miss, by 1.47 ns in all
            fail setup/rail_off/SS: -0.024745 ns (at least 0), u_switched/u_write_path.s1_drain[5]$_DFFE_PP_/QN to u_switched/u_write_path.s2_merge_banks[6]$_DFFE_PP_/D; 166 of 42256 endpoints miss, by 1.444 ns in all

Hold held (+4.2 ps at FF), and shift met by 4.3 ns.

R35b: cause and tries
---------------------

The same flow at a879a88, release 1.3's RTL, reads -20.6 ps at global route
and ended at +14.9 ps in sign-off (R34c). On the mended RTL it reads -15.5
ps already at placement and -63.0 ps at global route. Every failing path runs
from the write path's stage 1 registers (``s1_drain``, ``s1_line``) to its
stage 2 registers (``s2_row_mask``, ``s2_taken_banks``, ``s2_merge_banks``).
The layout tool's breakdown of the worst one on the final layout:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Skew
     - Logic
     - Buffers
     - Wire
     - Distance
     - Wire length
   * - ``s1_drain[5]`` to ``s2_taken_banks[7]``
     - -24.6
     - -54.0
     - 357.1
     - 138.9
     - 81.5
     - 122 um
     - 287 um (2.3 times the distance)
   * - ``s1_drain[1]`` to ``s2_row_mask[60]``
     - -22.6
     - -40.7
     - 283.2
     - 201.8
     - 111.2
     - 138 um
     - 475 um (3.4 times)

The stage 1 registers sit between the ingress registers and two groups of
loads 120 to 170 um apart (the row masks to the east, the bank selects to the
west), and the cells of the compare between them wander, so their wires run
two to three times the distance. The switched tree's insertion delay also
rose from 421 to 497 ps (mean over the flops at the tree stage), which adds
the derates on a longer clock path to the skew column.

Each try below ran from the same netlist and was judged at placement or
global route in the flow's timing at SS (ps):

.. list-table::
   :header-rows: 1

   * - Try
     - Placement
     - Global route
     - Kept
   * - Mended RTL, the flow as it was (R35a)
     - -15.5
     - -63.0
     - reference
   * - Tree with skew on purpose (``-useful_skew 30``) and a skew limit of
       60 ps
     - -15.5
     - -45.5
     - no. The tree builder found nothing to gain by skew on purpose; the
       wider limit only shortened the tree (446 ps mean insertion)
   * - Timing-driven placement weighting 30% of the endpoints (default 10%)
     - -33.3
     - stopped
     - no
   * - Placement repair to a setup margin of 20 ps
     - -42.5
     - stopped
     - no
   * - The whole flow built at 690 ps
     - 0.0 at 690
     - -18.0 at 690
     - no. 26.1% SLVT cells at global route, over the 25% limit
   * - The layout tool at high effort in every stage
     - -15.5
     - -14.4
     - yes

At high effort the tree stage read -6.6 ps and global route -14.4 ps, and
the routed repair ended at +16.5 ps setup and +8.2 ps hold in the flow's
timing, with no router marker and 19.2% SLVT cells. Placement took 105 s
(73 s before), the tree 417 s (123 s) and global route 151 s (48 s). High
effort also rebuilds logic from nearby nets, so we proved the final netlist
equal to the RTL before keeping it: the equivalence checker passed (exit 0,
30 s), and so did the sign-off command's equivalence check (6 of 6).
Commit 3547cd9 sets high effort in the layout tool's constraints hook.

R35c: sign-off of release 1.3.1
-------------------------------

On a machine with an empty build folder, from commit 3547cd9 (the mended RTL
and the high-effort hook):

.. code-block:: text

   taskset -c 0-6,12-14 make signoff PNR_CPUS=0-6,12 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record

Every stage's database up to the tree and the final DEF came out equal, byte
for byte, to those of the high-effort try of R35b. The flow took 19 minutes
and the sign-off command about 6,190 s, beside a CI run of the same commit
on other cores.

``SIGNOFF PASS granadilla_rab: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The record check wrote the run's 18
figures to ``runs/signoff.csv`` and compared none. Lock 2 of 2, size 2 of 2,
placement 4 of 4, design 14 of 14, structure 6 of 6, equiv 6 of 6,
crossings 11 of 11, lvs 7 of 7, grid 9 of 9, bench 16 of 16, rtl 7 of 7,
parasitics 3 of 3, electrical 19 of 19, slack 72 of 72, corners 14 of 14,
power 4 of 4, coverage 8 of 8, macros 11 of 11, routing 6 of 6, ir 3 of 3,
gatesim 24 of 24, exceptions 3 of 3, clocks 24 of 24, constrained 26 of 26,
sdc 33 of 33, drc 3 of 3, mutants 2 of 2, goals 4 of 4. From its log::

    PASS  crossings    11 of 11 items passed, 407 s
            note: listed with a reason, and not verified: other/rst_core_n, other/rst_core_n#2, other/rst_core_n#3
    PASS  slack        72 of 72 items passed, 2551 s
    PASS  power        4 of 4 items passed, 2593 s
    PASS  ir           3 of 3 items passed, 4127 s
    figures: ... synth_cells=70079 die_area_um2=84681 core_area_um2=82133 cell_area_um2=14191 wire_length_um=1.4106e+06 power_mw=229.2 period_ns=0.714 setup_slack_ns=0.01648 hold_slack_ns=0.003771 timed_endpoints=1.28e+05 exceptions=15 excepted_endpoints=2814 max_delays_ns=5
    SIGNOFF PASS granadilla_rab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R35c, release 1.3.1
     - R35a, mended RTL at normal effort
     - R31, release 1.2
   * - Setup, func and rail_off, SS / TT / FF (ps)
     - +16.5 / +94.7 / +134.4
     - -24.7 / +104.2 / +143.7
     - +23.3 / +121.8 / +160.4
   * - Hold, every mode, SS / TT / FF (ps)
     - +23.8 / +15.0 / +3.8
     - +25.1 / +13.1 / +4.2
     - +21.2 / +10.0 / +3.2
   * - Setup, shift, SS (ps)
     - +4,278.5
     - +4,322.4
     - +4,354.8
   * - Power at the workload, SS (mW)
     - 229.20
     - not run
     - 229.93
   * - Static drop ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.20% (7.53 mV) / 1.96% (12.3 mV) / 2.22% (14.0 mV)
     - not run
     - 1.00% / 1.96% / 2.22%
   * - Synthesized cells (sign-off's count)
     - 70,079
     - 70,079 (the same netlist)
     - 70,550
   * - Placed cells, taps, fill and macros left out (flow)
     - 88,573, 923 spares among them
     - not counted
     - 87,478, 910 spares
   * - SLVT share (own check)
     - 19.39%
     - not run
     - 21.71%
   * - Cell area (um2)
     - 14,191
     - not run
     - 14,190
   * - Clock slew at SS, route gate (ps)
     - 52.9, no net split
     - not run
     - 49.2
   * - Router markers, DRC deck, LVS
     - 0, 3 of 3, 7 of 7
     - 0, not run, not run
     - 0, 3 of 3, 7 of 7

The own checks all passed: scan shift through the 20 chains, the four-state
reset run, SLVT share, floorplan, E2 and E3 with their faults, domains with
both faults, route gate, equivalence (exit 0), supply vias with its fault,
window flag copies, spare cells with their faults, the base-layer compare's
fault and the scan-out isolation fault. The layout needs no metal-only
change. Release 1.3's change list and patches are kept in
``eco/release_1.3/`` and run at ddd25b1.

Not checked here: the hand-off views (``make views``) were not written for
release 1.3.1, and the release bars (``signoff run --release``) were not run.
