R24: release 1.1 put together
==============================

Release 1.1 takes the three attempts of this round together: the rail-end
straps of the grid (R20b), the enable holds gated or removed in the RTL
(R22) and the window stage selected by its flags in the last gate (R21).
On top of these it takes the synthesis price of R16 on signals read in both
phases and drops the placer's planned buffers (R19b's setting), which
answer to no limit. Each trial below ran the whole flow on four cores with
the usual thread count, and was judged at placement and global route first.
Setup is at SS and hold at FF in the flow's own timing.

What the trials showed
----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - After the tree: setup (ps), cells
     - Global route: setup (ps), cells
     - Final: setup / hold (ps), cells
   * - R24a
     - R22's gates and the layout scripts for them, R21, the R16 price,
       no planned buffers
     - +2.4, 93,419
     - -96.0, 98,252
     - -29.4 / +8.1, 103,261
   * - R24b
     - chains stitched by clock net
     - +6.3, 88,960
     - -119.2, 95,139
     - -2.9 / +7.7, 95,636
   * - R24c
     - R24b with the placer's buffers kept
     - -20.8, 92,875
     - -126.2, 96,938
     - stopped
   * - R24d
     - R24b on R20a's grid
     - +1.4, 90,911
     - -94.4, 95,359
     - -21.5 / +7.9, 95,911
   * - R24e
     - R24b on R20b's grid
     - -4.9, 90,618
     - -146.6, 96,656
     - -38.8 / +8.8, 97,376
   * - R24f
     - next-row byte test from constants
     - +7.5, 88,036
     - -62.2, 93,428
     - +10.7 / +8.8, 93,772

R24a had 15,145 hold buffers against R15's 5,786, and 10,795 of them sat in
front of scan inputs (R15: 584). Stitching by location had put chain
neighbours under different enable gates, whose clocks share little of the
tree, so every shift path between them needed a hold buffer. The stitching
now keeps each clock net's flops together and orders the nets by their
centres (R24b). That took 4,500 cells off the tree stage and 7,600 off the
final count.

Without the placer's buffers (R24b) global route read -119.2 ps with 95,139
cells, and with them (R24c) -126.2 ps with 96,938 cells. Dropping them
costs no setup at global route, so release 1.1 keeps the setting. R24c was
stopped after global route.

From R24b on, every miss at the end of the flow was in ``s2_merge_banks``,
from ``s1_drain`` and ``s1_line`` through the low six bits of
``s1_line - s1_drain``, their fan-out to the 48 byte tests against the row
boundary, the merge parts of R21 and the flag select. On R24d's final
database the launching ``s1`` flops, placed beside the context table, took
the clock 54 ps after the capturing ``s2`` flops (462 against 408 ps), as
the tree builder had built them. ``s1_drain``'s own input had only +6.5 ps,
so useful skew could not have closed both stages. Two trials on R24d's
placement allowed the tree builder useful skew at skew limits of 60 and
80 ps. Both built the same tree, because the tree met timing on its own
estimates (CTS-0911 found nothing to gain). Two trials on R24e's placement
gave the tree stage the kit's clock wire resistance and a middle value in
place of M5's (R17). Their tree stages came out identical to R24e's, so the
clock wire setting does not reach the tree builder. All four were stopped
before the end.

R24f makes the byte test from the drain pointer's low bits against
constants, one set for each of the four line positions in a row, and lets
the line position select. The carry chain and its fan-out tree leave the
path, and the flow ended at +10.7 ps. The grid change itself moved the
result by tens of picoseconds between R24b, R24d and R24e, through
placement alone.

Sign-off of release 1.1 (R25)
-----------------------------

R25 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
899e6cd, whose flow gave R24f's layout again, the same DEF byte for byte.
The sign-off command passed 27 checks and failed ``rtl``: its RTL reader
took ``u_bypass.entries`` and ``u_config.responses`` for memories with a
write clock for each word, since each entry now has a clock gate of its
own, and could not map them (``$mem_v2``). The equivalence check of the
command (19,433 registers, 339 outputs) and the own proof of the final
netlist passed. Every own check passed, and ``make views`` wrote and read
back every view (the power netlist and the UPF included).

.. list-table::
   :header-rows: 1

   * - Figure (R25, sign-off command)
     - SS
     - TT
     - FF
   * - Setup, functional and rail-off modes (ps)
     - +11.4
     - +71.2
     - +91.8
   * - Hold, every mode (ps)
     - +24.9
     - +14.2
     - +8.8
   * - Setup, shift mode (ps)
     - +4,356.7
     - +4,556.5
     - +4,661.5
   * - Clock slew, worst clock-net pin, route gate (ps)
     - 58.1
     - 53.2
     - 51.4

Static IR drop at the workload is 1.04% on ``VDD`` (6.57 mV), 1.57% on
``VDD_SW`` (9.89 mV, at valid macro 0) and 1.44% on ``VSS`` (9.08 mV, at a
leaf of the macro clock branch). The enable setup at the 117 gates is
+72.8 ps at worst, at the head gate of context 14, in the flow's final
timing at SS. The gates sit 18.1 um from the centre of their flops on the
mean, and their clock pins see 43.8 ps at most. SLVT is 20.58% of the
cells, and the die is unchanged at 84,681 um2.

Cells by kind, from ``scripts/cell_census.py`` on the final netlists (the
census counts from the netlist, the flow's own figure from the database:
112,365 and 93,772):

.. list-table::
   :header-rows: 1

   * - Kind
     - R15
     - R25
   * - flops
     - 19,435
     - 19,432
   * - enable holds (a cell on D that reads the flop's QN)
     - 13,993
     - 4,532
   * - inverters on a flop output
     - 12,935
     - 5,761
   * - other logic of synthesis
     - 37,187
     - 39,742
   * - setup repair buffers
     - 16,064
     - 9,193
   * - hold repair buffers
     - 5,786
     - 5,145
   * - electrical repair buffers
     - 1,166
     - 4,087
   * - repair remapping
     - 4,477
     - 2,872
   * - clock tree buffers
     - 634
     - 2,242
   * - clock gates
     - 1
     - 118
   * - port buffers and scan cells of layout
     - 716
     - 687
   * - total
     - 112,394
     - 93,811

Power at the workload at SS, by group (``scripts/power_groups.py`` on the
sign-off folder; R13 and R15 from record R19):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - R13
     - R15
     - R25
   * - registers
     - 29.8
     - 29.9
     - 18.8
   * - clock tree with its gates
     - 10.3
     - 14.2
     - 11.5
   * - combinational logic
     - 13.9
     - 15.1
     - 13.9
   * - repair buffers
     - 15.0
     - 15.5
     - 11.8
   * - macros (Liberty and stated) and port buffers
     - 174.9
     - 175.0
     - 175.5
   * - total
     - 243.9
     - 249.7
     - 231.5

The packed arrays (R25b)
------------------------

Written as packed arrays (c6dd865), the two registers are read by the
command's RTL reader as flops. Their flop names changed, and with them the
placement. That layout reached global route at -127.6 ps, and the
routed repair's third round left 435 router markers and setup 148 ps short
on bank 13's write data. The flow now calls the detailed router again while
markers are left (bccdd0a), which took them to 81 and then 52, where they
stayed. They lie along x = 216 to 219 um from y = 63 to 116 um, mostly
shorts between signal nets on M6, which points at a crowded vertical
channel in that placement. This was not looked into further. With no time left for another
whole sign-off, release 1.1 keeps the unpacked arrays (9de4015), and the
``rtl`` check stands open in ``signoff/pending``.

Not checked
-----------

- The window flag check finds all eight copies of the flags in the
  synthesized netlist of R25 but only four in the final one. The routed
  repair rebuilt the lane copies and the next-flag copies of the heads and
  banks. Timing met regardless, and the check is not one of the own checks.
- The sign-off command's ``rtl`` check did not run to a verdict on R25.
- The clock wire setting of the tree stage has no effect, and was left as it
  is.
- R25b's timing after the router's further calls was not read.
