R30: the east banks beside their banks, a clean global route, and hold repaired once
======================================================================================

Release 1.1 (R29) closed, but only after a fight. Its global route began with
786 tracks of overflow, nearly all on M6 over the valid group, and the routed
repair had to move long wires to M6 and M7 and split six clock nets of the
east banks' gated trees. Record R26 named the cause: the read and write
registers of banks 12 to 15 sat west of the valid group, so each of these
banks sent its data across the valid macros, where M6 is the one horizontal
signal layer. Repair cells were a quarter of the block, and the hold buffers
alone were 6,026. The trials below ran the flow on four or eight cores with the usual
thread count. Overflow is in tracks, at the first global route from the
router's congestion table, and after the global route stage's repair from its
congestion report, which the detailed route gate reads (on R29 the table read
786 where the first report summed 263). Setup and hold are the flow's own figures at SS
and FF after the routed repair unless a line says sign-off.

The floorplan
-------------

Rather than a register stage on the east banks' line data, which the first-byte
bound would allow (12 cycles against 14), we moved the valid group out of the
way. The two east bank pairs now stand just east of the always-on strip, and
the valid group stands against the core's east edge. The banks' data reaches
the write path and the gather at the bend without crossing any macro. The
valid group's own feeders cross the east banks instead, about 400 nets against
R29's 1,024 bank wires, and the group's row multiplexers sit in its pin
channels. The RTL and the pipeline are unchanged, so the ordering of valid
bits, bank writes and drain reads in the design plan (Pipeline and latency)
still holds. The ordering check (``make check-ordering``) holds it byte by byte
on the RTL: 102,688 drain line reads checked, 79 with a write to the same line
in flight, none using a byte still in flight. With the east banks' writes one
edge late it fails in every test.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first / repaired
     - Result
   * - R29
     - reference
     - 786 / 234
     - global route -211.8 ps before repair, -83.8 after
   * - R30a
     - valid group at the east edge, east banks beside the strip; R29's 30%
       cut of M5 and M6 over the group's box
     - 7 / 4
     - global route -103.3 ps before repair, +1.7 after; the new detailed
       route gate stopped the flow on the 11 tracks
   * - R30b
     - the cut held to each facing pair
     - 118
     - wires went through the gap between the pairs and overflowed at the
       next macro's edge
   * - R30c
     - the group's box snapped inward to the router's 0.57 um gcells, M6
       doubled for ``VDD_SW`` over the macros alone
     - 34 / 19 entries
     - every overflow in the gcell column inside the group's west edge
   * - R30d
     - the cut set to 0
     - 69
     - same column
   * - R30e
     - the group 0.3 um further west
     - 30
     - same column, so the cause is not the edge's place on the gcell grid
   * - R30f
     - M6 closed to the router over the west column
     - 4 / 2
     - global route +4.4 ps after repair
   * - R30g
     - M6 closed over every pair's west member, with the drain port's clock
       gates, the ready pin, the window flag gates, the enable gates at their
       registers and clock net splits on the global routes
     - 12 / 1
     - overflow moved into the gap between the rows; stopped by the gate
   * - R30h
     - no closure, no M6 doubling, the 30% cut back
     - 76
     - same column again
   * - R30i
     - no adjustment over the group at all
     - 0 / 0
     - routed with no marker left; +9.7 / +9.3 ps, 91,391 cells, 5,415 hold
       buffers, clock pins 51.9 ps

The router's log read, on every overflowing run, that each congested edge still
had free tracks. The overflow was against its adjusted capacity, and the
adjustment, R29's guard against the through wires that no longer exist, was
what the column lacked. R30i has no adjustment and no M6 doubling over the
group. Sign-off read R30m's drop at the workload as 1.04% on ``VDD``, 1.96% on
``VDD_SW`` and 2.22% on ``VSS``. The ``VSS`` figure misses the release's 2.2%
by 0.02 points. Its worst point is valid macro 3, the group's east end, 23 um
from the nearest ``VSS`` bump column at x 324.04 um, with the die's edge 3 um
beyond it.

The east banks' registers (``scripts/bank_registers.py`` on the final DEF,
distance from each group's centre to the bank's pin edge, and the 90th
percentile over its 128 registers):

.. list-table::
   :header-rows: 1

   * - Bank
     - Write, R29 (um)
     - Write, R30n
     - Read, R29
     - Read, R30n
   * - 12
     - 115.1 (p90 133.1)
     - 18.5 (40.2)
     - 137.5 (163.7)
     - 25.4 (41.9)
   * - 13
     - 129.6 (145.3)
     - 27.6 (50.3)
     - 146.7 (173.5)
     - 35.5 (64.4)
   * - 14
     - 205.8 (232.8)
     - 69.7 (91.2)
     - 187.9 (215.9)
     - 78.7 (112.2)
   * - 15
     - 183.5 (203.5)
     - 80.1 (101.8)
     - 195.8 (221.3)
     - 88.8 (116.9)

Banks 12 and 13 have their registers beside their pins. Those of banks 14 and
15 still sit near x 182 um, west of bank 12, since the line data they take
from the write path and the gather they feed lie at the bend. No wire of
theirs crosses a macro group now. Routed nets over a valid macro without a pin
inside the group's box fell from 479 in R29 to 77 in R30n.

Clock tree
----------

Three changes build the tree within 55 ps at SS, the bound that the route
gate now holds (it fails R29's layout, whose worst pin read 58.1 ps).

- Each enable gate moves to the centre of the registers it clocks before the
  tree is built. Placement had left gates up to 80 um from their registers.
- The macro branch keeps the tree's buffer distance. With the valid group at
  the east edge its nets read 70 to 102 ps on the global routes without it.
- A clock net whose loads read more than 48 ps on the global routes is split
  by a copy of its buffer before detailed routing (24 nets in R30n). The
  routed repair's split finds nothing to do on R30n.

A clock gate is never copied. In R30j to R30l split copies of enable gates
had only one input connected, which sign-off's workload run caught on the
final netlist of R30j (its drain stopped). With every input connected (R30m),
the equivalence proof ended undecided (exit 2) with a copied gate in the
netlist. R30n leaves gates whole, and the proof passes (exit 0).

Hold
----

The hold census (``make hold-census``) of R29 found that the final timing did
not need about 4,640 of its 6,026 hold buffers at the 5 ps margin. Half of them
stood at bank data inputs, which need 50 ps of hold at every corner. The
placement and global-route estimates put the banks' clock pins up to 35 ps
later than extraction did, and repair kept slack in hand beyond its margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Cells (census)
   * - R29
     - reference
     - 6,026
     - 95,878
   * - R30i
     - new floorplan
     - 5,415
     - 91,391
   * - R30j
     - hold buffers that the extracted timing does not need taken out
       before the routed repair
     - 4,851
     - 90,827
   * - R30k
     - hold repaired on the routed design alone
     - 4,047
     - 90,273
   * - R30l
     - the macros' clock pins take the branch's lead while clocks are ideal
       (stitching had padded 1,158 bank inputs), and hold repair pads only
       the ends that miss
     - 1,861
     - 86,567
   * - R30n
     - routed setup margin 22 ps, gates never copied
     - 1,851
     - 86,399

R30n reads +20.5 ps of setup and +5.0 ps of hold in the flow.

Spare cells and the release run (R31)
-------------------------------------

The spare islands (design plan, Spare cells) went in at placement in R31a:
59 islands of 13 cells in the switched region and 11 in the always-on strip
and band, 910 cells. In the flow's timing the write path's window stage then
lost 6 ps (+14.3 ps against R30n's +20.5 ps), since the tiles of the window
stage took their share of islands. Sign-off read R31a's setup at +20.1 ps and
its hold at +2.0 ps, against the flow's +5.2 ps. A setup margin of 12 ps at
global route gained nothing (R31b, +13.3 ps) and was not kept. The islands now
follow the cells that are not on late paths (R31c, +14.4 ps in the flow), and
the routed repair's hold margin went from 5 to 8 ps, because sign-off read
hold 3.2 ps below the flow.

R31 is the whole sign-off of that flow from a clean checkout (figures in the
README, Targets and results). The route gate passed 39 of 39 items on it,
with the worst clock pin at 49.2 ps at SS, and the routed repair split no
clock net and moved no long wire. The hold census of R31 counts 1,502 hold
buffers: 778 on ports of the ingress bus, 641 into macro inputs, 51 on shift
paths and 32 between registers of different clock gates. The ingress ones
stand because the ingress registers' clock arrives about 27 ps (median) after
the port's reference register, which the port budget fixes.

Cells by kind (``scripts/cell_census.py`` on the final netlists) and power by
group at SS over the workload (``scripts/power_groups.py`` on the sign-off
runs):

.. list-table::
   :header-rows: 1

   * - Kind
     - R29
     - R31
   * - flops
     - 19,432
     - 19,432
   * - enable holds
     - 4,487
     - 4,835
   * - inverters on a flop output
     - 5,772
     - 6,276
   * - other synthesis logic
     - 39,943
     - 38,461
   * - setup repair
     - 11,154
     - 7,531
   * - hold repair
     - 6,026
     - 1,502
   * - electrical repair
     - 3,487
     - 3,979
   * - remapping
     - 2,364
     - 1,702
   * - clock tree
     - 2,406
     - 2,188
   * - clock gates
     - 118
     - 130
   * - port buffers and scan cells of layout
     - 689
     - 711
   * - spare cells, switched and always-on
     - none
     - 767 and 143
   * - total
     - 95,878
     - 87,657

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - R29
     - R31
   * - macros, from Liberty and as the limits state
     - 125.15 + 49.60
     - 124.81 + 49.60
   * - registers
     - 18.85
     - 18.74
   * - clock tree
     - 11.64
     - 11.29
   * - combinational
     - 13.43
     - 14.38
   * - repair buffers
     - 11.84
     - 10.39
   * - port buffers
     - 0.63
     - 0.72
   * - total
     - 231.14
     - 229.93

What was not tried or not checked
---------------------------------

- A register stage on the east banks' line data was not built. The ordering
  check's fault target shows what such a stage must not do.
- Registers of banks 14 and 15 were not fixed beside their banks.
- The ``VSS`` drop of 2.22% was not taken below 2.2%, and no attempt aimed
  at it alone was made. Moving the group west would close the gap to the
  east banks, which is 13 um, and a ``VSS`` bump column nearer the die's east
  edge would change the bump plan that the package follows.
