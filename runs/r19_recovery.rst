R19: cell and power recovery on the release 1.0.1 layout
========================================================

Release 1.1 asks for at most 100,000 placed cells and less power at the
workload than release 1.0 (243.9 mW at SS), with setup at SS no worse than
+8.4 ps, IR drop at most 2.4% on every rail and every other target as
before. We started from the R15 layout (release 1.0.1), whose
slow-corner clock tree already costs 5.8 mW more than R13's. Each trial
below ran the whole flow from the first stage it changes, on four cores with
the usual thread count, and was judged at placement and global route, then
on the routed database with the route gate and with the sign-off command's
``power``, ``ir`` and ``slack`` checks (``--only``). No trial was run
through a whole sign-off.

What each trial changed
-----------------------

- R19a: the timing-driven global placement keeps its net weights but not
  the buffers it plans (``-keep_resize_below_overflow 0``), on the R15
  synthesis. R11's trial A did the same on R09.
- R19b: R19a with the synthesis of R16, which prices a signal read in both
  phases, so enable holds take QN directly (14,803 INVx1 instead of 19,555).
- R19c: R19b with the clock tree's buffers in LVT instead of SLVT. In R15
  the tree's internal power is 5.9 of its 14.2 mW, and the SLVT buffers
  draw about twice that of R13's LVT tree.
- R19d: R19c with the tree's slew aim at 50 ps instead of 45.
- R19e: R19c with the slew aim at 55 ps.

Figures
-------

Setup is at SS and hold at FF. Flow figures are from the routed repair's
summary, sign-off figures from ``--only`` runs on the same database.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - Setup, flow / sign-off (ps)
     - Hold, flow / sign-off (ps)
     - Power, SS (mW)
     - IR ``VDD`` / ``VDD_SW`` / ``VSS`` (%)
     - Clock slew, worst at SS (ps)
   * - R15 (1.0.1)
     - 112,365
     - +10.1 / +11.5
     - +10.1 / +9.8
     - 249.7
     - 0.94 / 2.34 / 2.38
     - 53.0
   * - R19a
     - 114,400
     - -317.1 / not run
     - +9.8 / not run
     - not run
     - not run
     - not read
   * - R19b
     - 105,566
     - +10.2 / +13.5
     - +9.9 / +9.7
     - 246.1
     - 1.14 / **2.44** / 2.20
     - not read
   * - R19c
     - 107,628
     - +1.9 / not run
     - +10.3 / not run
     - not run
     - not run
     - 59.6
   * - R19d
     - 107,898
     - +5.7 / +7.3
     - +10.1 / +9.8
     - 245.4
     - 1.09 / **2.50** / 2.16
     - 58.7
   * - R19e
     - 107,176
     - **-2.9** / not run
     - +9.6 / not run
     - 244.6
     - 1.16 / 2.26 / 2.09
     - **63.4**

R19b passed the sign-off's ``slack`` and ``electrical`` checks in every
mode and corner. R19c, R19d and R19e share R19b's placement, so their
differences come from the tree and what the repairs after it did.

Power by group (``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - R13
     - R15
     - R19b
     - R19d
   * - registers
     - 29.8
     - 29.9
     - 30.2
     - 30.2
   * - clock tree
     - 10.3
     - 14.2
     - 14.5
     - 13.4
   * - combinational logic
     - 13.9
     - 15.1
     - 12.9
     - 13.1
   * - repair buffers
     - 15.0
     - 15.5
     - 13.3
     - 13.4
   * - macros and port buffers
     - 174.9
     - 175.0
     - 175.2
     - 175.2

What we learned
---------------

Dropping the placer's planned buffers alone (R19a) failed as R11's trial A
did: global route read -350.7 ps, and the routed repair ended at -317.1 ps
with more cells than R15. With the R16 synthesis the same placement setting
gave 105,566 cells and +13.5 ps at sign-off (R19b). The synthesis price
removed about 4,800 inverters, and the shallower hold logic left the placer
less to mend. That is the fewest cells of any layout so far, 5,566 above
the target. The remaining cells are buffers of setup repair (about 11,500,
named ``rebuffer``), electrical repair after placement (about 4,400, which
the slew and load limits ask for once the placer no longer buffers), hold
repair (about 3,400) and 13,500 INVx1 of synthesis that still read QN.

Power falls in the logic and repair groups by about 4.5 mW against R15,
but the slow-corner tree keeps about 3 to 4 mW of R15's increase, so no
trial reaches 243.9 mW. LVT buffers took 1 mW off the tree (R19d), and a
looser aim another 0.8 mW (R19e), where four pins of the macro branch
reached 63.4 ps at SS and setup missed in the flow.

``VDD_SW`` drop is the other limit. R19b and R19d passed the flow but
exceeded 2.4% at a clock buffer: R19b at the macro branch leaf beside the
valid macros (227, 112), and R19d at a trunk buffer on the west edge
(7, 55). R15 has 0.06 points of headroom on that rail, so small moves
of the tree's buffers decide it.

None of the trials meets every target, so release 1.1 goes on from R15.
The cell and power targets stand open in ``signoff/pending`` with R19b's
105,566 cells and R19e's 244.6 mW as the best figures seen.

Not checked
-----------

Complement storage of registers (R16) was the third line of attack on the
cell count and gave nothing. A second hold branch for the macros, clock
gating (R10 saved 3.7 mW but lost setup), grid straps at the two
``VDD_SW`` hot spots and the write path's RTL changes of R18 were not tried.
No trial went through DRC, LVS, the bench on the netlist or a whole
sign-off.
