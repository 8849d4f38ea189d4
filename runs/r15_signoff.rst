R15: sign-off of release 1.0.1, from a clean checkout
=====================================================

A fresh clone of commit 557110f ran ``make signoff SIGNOFF_ARGS=--record``
with an empty build folder. The flow ran on cores 0 to 3 with the usual
thread count, the sign-off command with four cores, and the own checks on
the same layout. The first call stopped in the mutants check with a full
disk, which the command reported as a traceback. The disk was cleared and
the command was run again on the same build, so the layout judged is the
one that the clean checkout made. It ended in SIGNOFF PASS with 28 checks
passed, and every own check passed.

What changed since R13
----------------------

- E2 takes the switched cells from the final database (group ``PD_SW`` and
  the cells' ``VDD_SW`` pins, which must agree), not from instance names.
- The domains check holds every cell's supply pins to its domain and to the
  rails under it, clamps included.
- The power grid carries straps that end inside a crossing strap of their
  own supply to its far edge, and lays no M8 piece inside an M8 strap (R14).
  The bump feed points were generated again from that grid.
- The clock tree is built for 60 ps at every pin of the tree at SS, and the
  SDC sets that limit on the clock paths (R17). The route gate reads it at
  every pin of every clock net, at SS, TT and FF in each mode.

With the grid change alone (R14a) the placement moved and the routed repair
stopped at -1.1 ps in the flow. One more repair round and a 15 ps repair
margin were each tried on that layout and ended at -1.3 and -1.5 ps, on
the same ``u_scanner.result_context`` to ``u_drain_sched.has_data`` path.
With the clock tree of R17 on the new grid the flow ended at +10.1 ps, and
that is the layout of this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (release 1.0)
     - R15 (release 1.0.1)
   * - Setup, SS / TT / FF (ps), func and rail_off
     - +8.4 / +103.7 / +132.6
     - +11.5 / +100.8 / +124.0
   * - Hold, SS / TT / FF (ps), every mode
     - +26.9 / +18.0 / +9.7
     - +29.8 / +17.6 / +9.8
   * - Shift setup, SS (ps)
     - +4,383.8
     - +4,378.6
   * - Endpoints within 30 ps of a setup miss, func SS
     - 337
     - 95
   * - Clock-pin slew, worst at SS (route gate)
     - 138.8 ps (2,043 of 20,539 pins over 60)
     - 53.0 ps (0 of 20,739 over)
   * - IR drop ``VDD`` / ``VDD_SW`` / ``VSS``
     - 0.88 / 2.26 / 2.04%
     - 0.94 / 2.34 / 2.38%
   * - Power at the workload, SS
     - 243.9 mW
     - 249.7 mW
   * - Placed cells, taps and fill left out
     - 112,902
     - 112,365
   * - Synthesized cells (sign-off count)
     - 87,515
     - 87,213
   * - Router markers, DRC deck, LVS
     - 0, 3 of 3, 7 of 7
     - 0, 3 of 3, 7 of 7

The worst setup path at SS is now ``u_drain_sched.next_grant[13]`` to
``u_drain_buffer.idle`` (+11.5 ps), with the launching flop clocked at
378.5 ps and the capturing one at 323.7 ps. The write path's lane selection,
R13's worst, no longer leads.

Power by group, from the sign-off's instance table (``scripts/power_groups.py``
on the run's folder):

.. list-table::
   :header-rows: 1

   * - Group
     - R13 (mW)
     - R15 (mW)
   * - macros, Liberty
     - 124.7
     - 124.7
   * - macros, power stated in the limits
     - 49.6
     - 49.6
   * - registers
     - 29.8
     - 29.9
   * - clock tree
     - 10.3
     - 14.2
   * - combinational logic
     - 13.9
     - 15.1
   * - repair buffers
     - 15.0
     - 15.5
   * - port buffers
     - 0.6
     - 0.7

The clock tree that meets 60 ps at SS costs 3.8 mW more than R13's. Its
buffers are SLVT and about a fifth more, and their internal power more than
doubled (R17).

Own checks
----------

The own checks ran on the R15 layout after the sign-off command. Scan shift
through the 20 chains, the four-state reset run (575 samples, none
unknown), SLVT share (21.6%), floorplan, E2 (93,775 switched cells in the
database, 70 of them named outside ``u_switched``), E3, the domains check,
the supply via check (22 of 22, with the 220 ``VSS`` pin-row ends of 31 nm
bare), the route gate (36 of 36) and the equivalence proof passed, and so
did the bad-input targets of E2 (OR clamp), E3, domains and supply vias.

``check-e2-cells-fault`` failed: it left ``macro_clock_tap_0`` out of the
switched list, and the R17 tree has no macro clock taps. The target now
leaves out the first switched cell that layout named outside ``u_switched``
(here ``load_slew35001``), and the cell generator takes its name. Run again
on the same layout, E2 failed on the short list and the list failed on the
database with that cell outside ``PD_SW``, so the target passed.

Not run
-------

The release bars and ``make views`` were not run on R15. The sign-off's
``clocks`` check passed but gives no slew figure of its own, so the 60 ps
clock-path limit rests on the route gate.
