R14: a via on every supply overlap that can take one
====================================================

R13 was signed off on the grid of R12, whose via copying left supply
overlaps without vias: 566 of ``VSS`` between M8 and M9, and 84 between M5
and M6 (60 ``VSS``, 24 ``VDD_SW``), as counted by the grid step. The
Granadilla-RAB design review kept this open as row 30. We wrote a check that
counts these overlaps, found two causes in the grid step, fixed both in
3e95f9d and rebuilt the layout from the grid stage on four cores (R14a). The
``ir`` and ``grid`` groups of the sign-off command then ran on R14a with an
output folder of their own.

Counting
--------

``make check-supply-vias`` (``scripts/check_supply_vias.tcl``) merges each
layer's shapes of ``VDD``, ``VDD_SW`` and ``VSS``, adds the macros' supply
pins, and sorts every overlap of two adjacent layers into full or partial,
with or without a via. A bare overlap fails when a cut of the kit's default
via or via rule fits in it, and passes as too small otherwise. The design
plan (Power grid and IR drop, Vias between layers) gives the rule. On R13's
final database the check fails on two items:

.. code-block:: text

   FAIL vias/VDD_SW/M5-M6: 12 overlaps without a via that can take a cut, 12 partial ones too small for a cut
     partial overlap of 0.120 by 0.177 um at (182.592, 35.424) without a via
   FAIL vias/VSS/M5-M6: 60 overlaps without a via that can take a cut, 0 partial ones too small for a cut
     partial overlap of 0.120 by 0.255 um at (11.400, 99.729) without a via
   20 passed, 2 failed

It finds no bare overlap of ``VSS`` between M8 and M9, because the grid
step counts pairs of single shapes and the check counts merged metal.

Cause
-----

The M5 straps over the macros run exactly the macro's height. At the top
edge of the lower banks (y 99.984 um) the ``VSS`` straps stop inside a
``VSS`` M6 strap, 255 nm into its 288 nm. At the valid macros the
``VDD_SW`` straps stop 177 nm into an M6 strap at the lower macros' bottom
edge and 3 nm into one of the doubled M6 straps at the upper macros' top
edge. The via copying looks only for crossings of the same size, and none
of these has a full-size twin, so they stayed bare.

The 566 of M8 and M9 are the short pieces of M8 that the via copying laid
over each new M7 to M8 stack, to carry the upper wire over the stack where
it ends on a domain edge. Nearly all of them lie inside an M8 strap. Where
such a piece reached 72 nm into an M9 strap, the pair of shapes read as a
partial overlap without a via, while the strap beneath crossed the M9
fully and had its 14 by 14 cuts.

Fix
---

After the joins and before the via copying, the grid step carries every
strap that ends inside a crossing strap of its own supply on to that
strap's far edge, unless the longer piece would come within the layer's
spacing of another net. The overlap then is a full crossing of a size that
has vias elsewhere, and the copying gives it the same stack. The pieces over
copied stacks are laid only where the upper wire does not already cover the
stack. The grid step's log of R14a:

.. code-block:: text

   VSS straps carried across the crossings they end in: 82
   VSS M5-M6 crossings given vias: 2048, without a reference: 0
   VSS M8-M9 crossings given vias: 1371, without a reference: 0
   VDD_SW straps carried across the crossings they end in: 24
   VDD_SW M5-M6 crossings given vias: 1990, without a reference: 0

The 82 ``VSS`` straps are the 60 bank straps, 2 M5 straps below the notch
and 20 M8 straps at x 165.4 um, by the strip's west edge. The last 22 ended
inside an M6 or M7 strap where they already had vias.

Results
-------

Overlaps by the check, R13 and R14a. Pairs of layers not shown have only
full crossings with vias on both layouts, and none of them changed.

.. list-table::
   :header-rows: 1

   * - Net, layers
     - Full, with via (R13 / R14a)
     - Partial, with via
     - Bare, a cut fits
     - Bare, too small
   * - ``VDD_SW`` M4-M5
     - 17,389 / 17,389
     - 326 / 326
     - 0 / 0
     - 0 / 0
   * - ``VDD_SW`` M5-M6
     - 3,901 / 3,925
     - 0 / 0
     - **12** / 0
     - 12 / 0
   * - ``VSS`` M4-M5
     - 17,512 / 17,512
     - 0 / 0
     - 0 / 0
     - 220 / 220
   * - ``VSS`` M5-M6
     - 4,181 / 4,243
     - 2 / 0
     - **60** / 0
     - 0 / 0
   * - ``VSS`` M7-M8
     - 1,084 / 1,104
     - 20 / 0
     - 0 / 0
     - 0 / 0
   * - ``VSS`` M8-M9
     - 1,909 / 1,909
     - 0 / 0
     - 0 / 0
     - 0 / 0

The grid step's crossings without a reference went from 566 (``VSS``
M8-M9), 60 (``VSS`` M5-M6) and 24 (``VDD_SW`` M5-M6) to none. The 220 that
stay bare are the ends of the ``VSS`` pin rows of banks 2 and 8 under the
mesh strap at x 78.00 um, 31 nm wide where a cut needs 35 nm. The plan
gives the reason. ``make check-supply-vias-fault`` removes the vias of one
``VSS`` crossing of M8 and M9 from R14a's database, and the check fails
there as it must:

.. code-block:: text

   FAIL vias/VSS/M8-M9: 1 overlaps without a via that can take a cut, 0 partial ones too small for a cut
     full overlap of 1.600 by 1.600 um at (348.960, 111.360) without a via
   SUPPLY VIAS FAULT PASS: the check fails on the bare crossing

The bump feed points were generated again from R14a's grid (``make
bumps``). The bump generator took every M9 shape under a pad for a strap
and gave it four feed points, so the M9 pieces over copied stacks had added
points on top of their straps. Without them the rails have 64, 284 and 412
points (``VDD``, ``VDD_SW``, ``VSS``), against 64, 924 and 1,032 in R13.
Static drop at SS over the workload, from ``signoff run --only ir,grid`` on
R14a:

.. code-block:: text

   pass drop/VDD: 0.92286 % (at most 2.4), 5.81 mV at clkbuf_leaf_33_clk_core (173.016, 165.51)
   pass drop/VDD_SW: 2.2802 % (at most 2.4), 14.4 mV at macro_clock_tap_9 (196.02, 112.05)
   pass drop/VSS: 1.9832 % (at most 2.4), 12.5 mV at macro_clock_tap_9 (196.02, 111.78)
   PASS  grid         9 of 9 items passed

.. list-table::
   :header-rows: 1

   * - Rail
     - R13
     - R14a
     - R14a at 1.25 times (scaled)
   * - ``VDD``
     - 0.88% (5.5 mV)
     - 0.92% (5.8 mV)
     - 1.15%
   * - ``VDD_SW``
     - 2.26% (14.2 mV)
     - 2.28% (14.4 mV)
     - 2.85%
   * - ``VSS``
     - 2.04% (12.8 mV)
     - 1.98% (12.5 mV)
     - 2.48%

``VDD_SW`` keeps 0.76 mV to its 15.1 mV limit, against 0.9 mV in R13.

Timing
------

The flow's final summary of R14a, against R13:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - R13
     - R14a
     - R14b
   * - Setup WNS / TNS (ps), SS
     - +0.8 / 0
     - **-1.1 / -2.0**
     - **-54.6 / -87.3**
   * - Hold WNS (ps), FF
     - +9.9
     - +10.6
     - +10.5
   * - Router markers after the routed repair
     - 0
     - 0
     - 0
   * - Cells without taps and fill
     - 112,902
     - 114,063
     - not recorded

The route gate (``make check-route``) passes 25 of 27 items on R14a and
fails on setup at SS in the functional and rail-off modes:

.. code-block:: text

   FAIL setup_func_slow: worst -1.1 ps, total -2.0 ps
   FAIL setup_rail_off_slow: worst -1.1 ps, total -2.0 ps

The worst path runs from ``u_scanner.result_context[1]`` to
``u_drain_sched.has_data[7]`` through 25 SLVT cells, and the routed repair
stopped at -1.17 ps because a further step cost more area than it gained
at this slack. The placement moved:
placed from R13's grid database, the placement stage gives R13's placement
exactly, but from a grid database that differs only by the pieces left out
over the copied stacks, the detailed placement after the repair already
differs, and 98,913 of the 124,911 component lines of R13's placed DEF
change. Any change
to the grid so gives a new placement and new timing. A trial R14b, which
carried only the 84 straps whose overlap had no via, ended at -54.6 ps on
bank 13's read data into its ``write_data[51]`` register, which was placed
120 um away beside the strip. R14a's rule was kept, as it leaves no strap
ending inside a crossing strap.

Not checked
-----------

- Setup at SS misses in the flow and the route gate by 1.1 ps. The sign-off
  timing was not run on R14a.
- The DRC deck and LVS have not seen the 84 new via stacks and the
  lengthened straps. The router left no markers.
- The own checks other than the supply via check and the route gate were
  not run on R14a.
- Spacing from a cut that could fit in a bare overlap to cuts outside it is
  not part of the check's rule.
