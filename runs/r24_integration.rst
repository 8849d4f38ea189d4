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
