R20: via stacks at the rail ends
================================

Release 1.0.1 (R15) passed static IR drop with little room: 2.34% on
``VDD_SW`` and 2.38% on ``VSS`` against 2.4%, and the R19 trials failed
``VDD_SW`` at single clock buffers once the tree moved. We wanted at most
2.2% on every rail at the workload, with the limit left at 2.4%. The R15
layout was rebuilt from 3a4e345 (its IR maps came out equal to the
committed ones), and ``signoff run --only ir,grid`` ran on it and on the
trials R20a and R20b, each with an output folder of its own. The flow ran
on cores 0 to 3 with the usual thread count.

Cause
-----

The hot spots of both switched rails are not where the mesh is thinnest.
They sit at the far ends of rail pieces that stop at a macro's halo or at
a domain edge: in the pin channels between banks, between the valid
macros, along the west core edge and along the always-on strip. Such a
piece is fed only by the stacks of the M5 straps that happen to cross it.
A 6 um piece in a bank channel meets one strap of each rail (5.4 um
pitch), and the next one falls inside the halo, so a cell at the other end
hangs on 4 um of M1 and M2 rail. The first items of R15's report and the
distance from each point to the only stack on its rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Point (um)
     - Cell
     - Drop (mV)
     - Nearest stack on the rail (um)
   * - ``VDD_SW``
     - (6.75, 60.21)
     - leaf clock buffer, west edge
     - 14.7
     - 4.1
   * - ``VDD_SW``
     - (196.34, 112.59)
     - row end between valid macros 0 and 1
     - 14.4
     - 4.7
   * - ``VDD_SW``
     - (227.39, 67.23)
     - macro clock leaf buffer
     - 14.0
     - 3.4
   * - ``VSS``
     - (195.48, 66.96)
     - macro clock leaf buffer
     - 15.0
     - 4.0
   * - ``VSS``
     - (195.53, 112.32)
     - macro clock leaf buffer
     - 14.8
     - 4.1

A point's neighbours on the rows above and below read about half its drop,
so most of the rise is local. ``VSS`` had a second cause at the strip's
west edge. Its M1 and M2 rails stop 0.108 um short of the strip's rails on
the same track, and the switched side read 13 mV where the strip side,
0.5 um away, read 2 mV.

We split the drop at each point by part of the grid with
``scripts/ir_path.py``. It takes the segment currents of the run
(``ir/NET.current.csv``), prices each segment with the kit's sheet and cut
resistances and the grid's widths and cut counts, and follows the path of
least summed drop from the bump feed points. That path follows the current,
so its parts add up to the drop. The sums come within 13% of the
analysis's own figures, mostly below them, because the cut counts are the
usual ones rather than each via's own, so the table is an estimate.

.. list-table::
   :header-rows: 1

   * - Run, rail, point
     - Sum (mV)
     - M1 and M2 rails
     - Stack M2 to M5
     - M5 to M7 straps
     - M8 and M9 mesh
   * - R15 ``VDD_SW`` (6.75, 60.21)
     - 14.0
     - 6.2
     - 1.5
     - 3.1
     - 3.2
   * - R15 ``VDD_SW`` (196.34, 112.59)
     - 13.5
     - 5.5
     - 1.9
     - 1.0
     - 5.1
   * - R15 ``VSS`` (195.48, 66.96)
     - 13.6
     - 7.9
     - 2.6
     - 3.1
     - 0.0
   * - R15 ``VSS`` (195.53, 112.32)
     - 14.1
     - 9.5
     - 2.6
     - 2.1
     - 0.0
   * - R15 ``VDD`` (171.21, 162.81)
     - 5.8
     - 1.6
     - 0.2
     - 3.1
     - 0.8
   * - R20a ``VDD_SW`` (176.50, 101.79)
     - 9.5
     - 0.1
     - 0.6
     - 3.9
     - 5.0
   * - R20b ``VDD_SW`` (176.42, 105.03)
     - 8.9
     - 0.1
     - 0.4
     - 3.5
     - 5.0
   * - R20b ``VSS`` (190.19, 111.78)
     - 7.8
     - 3.3
     - 0.2
     - 1.2
     - 3.2

The rails carry the largest part at every R15 hot spot, so the mesh above
M5 was left as it was.

Fix
---

The grid step does two things after the valid group's straps (a980990):

- ``VSS`` M2 rails on the same track in two domains are joined over the
  gap, as the upper ``VSS`` straps already were. That gives 604 joins at
  the strip's west and east edges.
- Every rail end that lies farther than a set reach from a stack on its own
  rail gets an M5 strap just inside it. Ends that stop at the same x on
  neighbouring rows share one strap, which runs on to the nearest M6 strap
  of its rail above and below, and the via copying gives it a stack at
  every rail it crosses and vias to M6. Where the rail's M6 straps stop
  short of the new strap they are carried on over it. That happens along
  the strip's west edge, where the ``VDD_SW`` M6 straps ended at the last
  M5 strap, 4.7 um before the domain edge.

R20a used a reach of 1.35 um. A cell that far from its only stack sees the
same rail resistance as a cell midway between two stacks 5.4 um apart.
R20b (2505423) uses half the strap pitch, 2.7 um, which leaves out the
straps at ends 1.4 to 2.7 um from a stack: the west ends of the valid
macros' channels and one end of four columns of bank channels. The grid
step's log of each:

.. code-block:: text

   R20a
   VSS joins at domain edges: 792
   VDD_SW M5 straps added at rail ends: 33, without room: 0, M6 straps carried to them: 41
   VSS M5 straps added at rail ends: 35, without room: 0, M6 straps carried to them: 0
   VSS M2-M5 crossings given vias: 4585, without a reference: 0
   VDD_SW M2-M5 crossings given vias: 4635, without a reference: 0
   R20b
   VSS joins at domain edges: 792
   VDD_SW M5 straps added at rail ends: 25, without room: 0, M6 straps carried to them: 41
   VSS M5 straps added at rail ends: 28, without room: 0, M6 straps carried to them: 0
   VSS M2-M5 crossings given vias: 3577, without a reference: 0
   VDD_SW M2-M5 crossings given vias: 3457, without a reference: 0

No ``VDD`` rail end needed a strap. The 792 joins include the 188 of the
straps from before. The copied stacks are those of the mesh, so the cut
pitches of the M6 to M7 and M8 to M9 vias are unchanged. No M7, M8 or M9
shape changed, so the bump feed points stayed the same.

Results
-------

Static drop at SS over the workload, from ``signoff run --only ir,grid``.
The ``grid`` check passed 9 of 9 items on every layout. The runs are
``build/signoff/ir_r15``, ``ir_r20a`` and ``ir_r20b``. R20b's items:

.. code-block:: text

   pass drop/VDD: 0.84476 % (at most 2.4), 5.32 mV at clkbuf_leaf_104_clk_core (166.05, 162.81)
   pass drop/VDD_SW: 1.6122 % (at most 2.4), 10.2 mV at u_switched/load_slew52420 (176.418, 105.03)
   pass drop/VSS: 1.3506 % (at most 2.4), 8.51 mV at u_switched/clkbuf_leaf_12_macro_clock (190.188, 111.78)

.. list-table::
   :header-rows: 1

   * - Rail
     - R15
     - R20a
     - R20b
     - R20b at 1.25 times (scaled)
   * - ``VDD``
     - 0.94% (5.9 mV)
     - 0.87% (5.5 mV)
     - 0.84% (5.3 mV)
     - 1.06%
   * - ``VDD_SW``
     - 2.34% (14.7 mV)
     - 1.70% (10.7 mV)
     - 1.61% (10.2 mV)
     - 2.02%
   * - ``VSS``
     - 2.38% (15.0 mV)
     - 1.30% (8.2 mV)
     - 1.35% (8.5 mV)
     - 1.69%

``VDD_SW`` now keeps 4.9 mV to its 15.1 mV limit. Its worst point has
moved into the first columns of the east switched region beside the strip
(x 176 to 177 um, y 90 to 116 um), where the drop is regional and the rails
carry almost none of it. The worst ``VSS`` point of R20b is a macro clock
buffer at the west end of the valid macros' first channel, one of the ends
that R20b leaves without a strap, and the rails carry about 3.3 mV of its
8.5 mV. Maps of both switched rails in R20b, made by ``scripts/ir_map.py``
from the run's voltage tables, are kept beside this record as
``r20_ir_VDD_SW.png`` and ``r20_ir_VSS.png``.

Cost
----

The new stacks put M3 and M4 pads on every rail under the new straps, so
the cost is on M3, M4 and M5. Routing resources from the global router's
table, in tracks summed over the gcell edges of the whole die:

.. list-table::
   :header-rows: 1

   * - Layer
     - R15
     - R20a
     - R20b
   * - M2
     - 1,293,999
     - 1,294,181 (+0.01%)
     - 1,293,947 (0.00%)
   * - M3
     - 1,811,690
     - 1,788,794 (-1.26%)
     - 1,793,628 (-1.00%)
   * - M4
     - 1,351,456
     - 1,334,093 (-1.28%)
     - 1,338,950 (-0.93%)
   * - M5
     - 1,969,462
     - 1,926,109 (-2.20%)
     - 1,936,377 (-1.68%)
   * - M6
     - 1,444,157
     - 1,442,189 (-0.14%)
     - 1,442,189 (-0.14%)
   * - M7
     - 1,501,994
     - 1,501,994
     - 1,501,994
   * - Overflow at the end of global route (tracks)
     - 854
     - 906
     - 714
   * - Overflow of the first routes (tracks)
     - 75,863
     - 82,425
     - 77,465
   * - Wire length after detailed route (um)
     - 1,551,589
     - 1,563,497
     - 1,570,487

Nearly all of the overflow is on M6, and no gcell edge was short of tracks
at the end of global route in any of the three. Each layout places
differently, so the overflow and wire length move with the placement as
much as with the grid.

The grid change moves the placement, as R14 found, so the flow's figures
changed too:

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R20a
     - R20b
   * - Setup WNS / TNS (ps), SS, flow after the routed repair
     - +10.1 / 0
     - +10.6 / 0
     - +10.1 / 0
   * - Hold WNS (ps), FF, flow
     - +10.1
     - +10.4
     - +10.1
   * - Setup / hold (ps), sign-off ``slack``
     - +11.5 / +9.8
     - +12.4 / +9.6
     - +13.1 / +10.0
   * - Sign-off ``electrical``
     - pass
     - **1 pin over**
     - 19 of 19
   * - Cells without taps and fill
     - 112,365
     - 114,553
     - 115,418
   * - Router markers
     - 0
     - 0
     - 0
   * - Route gate (``make check-route``)
     - 36 of 36
     - 36 of 36
     - 36 of 36
   * - Supply via check (``make check-supply-vias``)
     - 22 of 22
     - 22 of 22
     - 22 of 22

R20a failed the sign-off's slew limit in every mode at SS on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_switched/load_slew65523/A 0.342 ns (at most 0.32)

That pin is the load of a two-buffer net from (196.02, 96.66) to
(222.86, 96.66) um, which the router took 217 um round the valid group.
The routed repair had warned of the same driver in its last round
(RSZ-9430), and the route gate does not read data slew. R20b has no such
net, and its repair ended without that warning. We did not trace the
detour to a particular strap, since both ends of the net have their straps
in R20b too. R20b is kept.

The extra cells against R15 (3,053 in R20b) come with the new placement
and its repairs, since the grid adds no cells. They move the release 1.1
cell count further from its target.

Not checked
-----------

- The DRC deck and LVS have not seen the new straps, stacks and M6 pieces.
  The router left no markers on the routed layouts.
- Only the ``ir``, ``grid``, ``slack`` and ``electrical`` groups, and the
  checks named above, ran on R20a and R20b. The other own checks and a
  whole sign-off were not run.
- The run at 1.25 times the workload was not repeated. The column above
  scales the workload's figure.
- The split by part of the grid is an estimate, as said above.
