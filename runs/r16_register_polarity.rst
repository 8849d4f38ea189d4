R16: the INVx1 behind the flops
===============================

Synthesis of release 1.0 (R13) gives 87,539 cells, 19,555 of them INVx1,
beside 19,435 flops and 17,495 AO32x1. We counted what each INVx1 connects
to in R13's synthesized netlist with ``scripts/inverter_census.py``.

Cause
-----

Every flop of the kit that has a scan twin gives only its inverted output
(QN), and synthesis keeps each register's stored value equal to the
source's. Any reader of the true value therefore sits behind an inverter on
QN, and the largest group of readers is the enable hold: a register that
keeps its value reads itself back through its own inverter. Synthesis
builds most holds from an AO32x1 with one input given twice, which is the
smallest cell of that function in the kit.

.. list-table::
   :header-rows: 1

   * - INVx1 in R13's synthesized netlist
     - Count
   * - input on a flop's QN
     - 15,360
   * - output on a flop's D, input elsewhere
     - 1,033
   * - other
     - 3,162
   * - total
     - 19,555

Of the 19,435 flops, 14,888 have a D cell that reads the flop's own value
through such an inverter, and for 12,134 of them that cell is an AO32x1.
No INVx1 is without a load, two are duplicates on one net, and ten follow
another inverter, so nearly all of them carry the inversion that QN
needs.

Two ways to let a register store the complement, so that the inversion
folds into the next-state logic, did nothing useful:

- Without the rule that a register stores the source's value and never
  its complement, synthesis wrote the same netlist, byte for byte. Under
  the register policy that keeps every register of the source, it stores
  no complement either way.
- With registers free to go or join, 3,155 registers did store the
  complement, but only where two registers were complements of each
  other and were joined. The netlist had 19,055 registers and still
  19,583 INVx1, and the sign-off command's ``rtl`` check can't follow
  joined registers, so this was not carried further.

Fix
---

Synthesis can put a price on a signal that is read in both its true and
its inverted form. With it, most holds become an OAI22x1 that takes QN
directly, and the inverter goes. We swept the price at synthesis and then
laid out three of the results. The sweep ran from a copy of the synthesis
script, whose run without the price gave R13's figures exactly. The
synthesis figures are from its own estimate.

.. list-table::
   :header-rows: 1

   * - Price
     - Cells
     - INVx1
     - INVx1 on QN
     - Area (um2)
     - Estimated slack (ps)
   * - 0 (R13)
     - 87,539
     - 19,555
     - 15,360
     - 36,711.4
     - +6
   * - 0.1
     - 85,037
     - 16,153
     - 12,379
     - 36,768.4
     - 0
   * - 0.25
     - 84,227
     - 14,803
     - 10,717
     - 36,806.6
     - +1
   * - 0.35
     - 84,214
     - 12,218
     - 8,213
     - 36,867.8
     - +2
   * - 0.5
     - 84,683
     - 11,739
     - 7,729
     - 36,898.6
     - +1
   * - 0.75
     - 87,533
     - 14,129
     - 7,551
     - 37,089.0
     - +2
   * - 1
     - 89,972
     - 13,950
     - 7,042
     - 37,255.1
     - +3
   * - 2
     - 92,445
     - 12,568
     - 6,893
     - 37,552.2
     - +2

Each layout ran the whole flow on four cores (4 to 7). Setup is at SS and
hold at FF, from the flow's summaries.

.. list-table::
   :header-rows: 1

   * - Price
     - Placed cells
     - Setup WNS / TNS after the tree (ps)
     - Setup WNS / TNS after global route (ps)
     - Setup / hold, final (ps)
     - Router markers
     - Sign-off setup / hold (ps)
   * - 0 (R13)
     - 112,902
     - -22.3 / -2,927
     - -85.1 / -4,464
     - +0.8 / +9.9
     - 0
     - +8.4 / +9.7
   * - 0.25
     - 109,852
     - -7.6 / -140
     - -176.9 / -7,739
     - +5.4 / +10.5
     - 0
     - +10.5 / +9.9
   * - 0.35
     - 110,854
     - -4.9 / -230
     - -129.7 / -18,079
     - -5.0 / +7.4
     - 111
     - not run
   * - 0.5
     - 110,598
     - -2.1 / -11
     - -68.2 / -2,962
     - -4.1 / +10.5
     - 0
     - -0.13 / +10.2

The price of 0.25 is kept. It gave the fewest placed cells and the only
layout of the three that closed. At 0.35 the routed repair left 111 router
markers, and at 0.5 sign-off missed setup by 0.13 ps at one endpoint in
the write path. These three layouts differ by a few picoseconds at the
worst endpoint, which is the same order as the scatter from one netlist to
the next, so the ranking of the prices is weak.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R16 (price 0.25)
   * - Synthesized cells (sign-off's count)
     - 87,515
     - 84,203
   * - Synthesized INVx1 / AO32x1 / OAI22x1
     - 19,555 / 17,495 / 1,632
     - 14,803 / 12,431 / 5,985
   * - Flops whose D cell reads their own QN directly
     - 2,203
     - 6,160
   * - Placed cells (taps, fill and macros left out)
     - 112,902
     - 109,852
   * - INVx1 in the final netlist, repair included
     - 24,411
     - 19,739
   * - Inverters / repair inverters / repair buffers, final
     - 18,957 / 13,065 / 12,066
     - 14,325 / 12,740 / 13,215
   * - Cell area, taps, fill and macros left out (um2)
     - 15,901
     - 15,971
   * - SLVT share
     - 17.94%
     - 15.75%
   * - Setup / hold, final, flow (ps)
     - +0.8 / +9.9
     - +5.4 / +10.5
   * - Setup / hold, sign-off (ps)
     - +8.4 / +9.7
     - +10.5 / +9.9
   * - Power over the workload, sign-off (mW)
     - 243.9
     - 243.5

Fewer cells do not mean less area: an OAI22x1 is larger than the AO32x1
it replaces, and the inverter that goes is the smallest cell of the kit.

Checks
------

All ran on the layout of price 0.25, on cores 4 to 7, with run times as the
shell measured them.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Time
   * - equivalence, synthesized netlist against the RTL (``make equiv-synth``)
     - equivalent
     - 17 s
   * - equivalence, final netlist against the RTL (``make equiv``)
     - equivalent
     - 15 s
   * - equivalence on the bad input (``make equiv-fault``)
     - no proof (exit 2), so the target fails the changed netlist as it should
     - 4 min 45 s
   * - sign-off ``equiv`` and ``rtl``
     - PASS, PASS (14 of 62,037 points on random cycles, as in R13)
     - 6 min 44 s
   * - sign-off ``size``, ``design``, ``structure``, ``crossings``
     - PASS
     - 1 min 28 s
   * - sign-off ``slack`` and ``electrical``
     - PASS, FAIL (below)
     - 16 min 44 s
   * - sign-off ``gatesim``
     - PASS
     - 7 min 6 s
   * - sign-off ``power``
     - PASS, 243.53 mW
     - 9 min 32 s
   * - own checks (``make -k own-checks``): scan shift of the final
       netlist, four-state reset run, SLVT share, floorplan, E2, E3, both
       faults, domains, route gate, equivalence
     - all pass
     - 8 min 16 s

The equivalence check pairs nothing new, since every register keeps its
name, cell and stored value. The scan shift found 20 chains with the same
lengths and inversions as R13. The four-state reset run reads the RTL and
cannot see the change, while E2 runs the final netlist in four states and
passed with every always-on output known. The synthesized netlist of price 0.35 was
proved equal to the RTL as well (20 s), and its final netlist too (23 s).

The bad input of ``make equiv-fault`` turns an AND2 before the gather's
read keep into an OR2. The new netlist has no AND2 there, so the target
could not make its fault and failed without a run. Its search now falls
back to the drain's kept data (``u_drain.drained_keep``), and on R13's
netlist it still picks the same gate as before.

Open
----

- Sign-off's ``electrical`` check fails on three pins of one scan enable
  net at FF: 326.6 ps against the 320 ps limit (``max_cap36419/A``,
  ``rebuffer37506/A`` in ``u_switched``, ``rebuffer39998/A``). Sign-off
  puts the same pins at 313.8 ps at SS, and R13 had 279 ps at its worst
  pin. The net belongs to the scan enable tree, a BUFx24
  (``load_slew49311``) driving 31 loads. The flow's own timer, on the final
  database with its own extraction, puts these pins at 336 ps at both
  corners, so the routed repair leaves a slew violation that it can see.
  A trial with ``repair_design -slew_margin 5`` in the routed repair (not
  committed) left the pins at 326.4 ps at sign-off and cut sign-off setup to +1.4 ps.
  This is left for the owners of the layout settings.
- No whole sign-off ran. ``bench``, ``coverage`` and ``mutants`` judge the
  RTL alone, which did not change, and were not run. DRC, LVS, IR, and the
  timing checks other than ``slack`` and ``electrical`` did not run either.
- The sign-off record in ``runs/signoff.csv`` holds R13's 87,515
  synthesized cells and its cell area, so a run that compares against it
  needs a new record.
