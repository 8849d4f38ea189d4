R34b: path census at 0.666 ns
=============================

Release 1.2 closes clk_core at 0.714 ns with +23.3 ps at SS (R31). Before any
change aims at 0.666 ns (1.5 GHz), we ran the flow as it stands at that
period through placement and global route and sorted every setup path by
class, so that the classes that a faster clock breaks are named with their
figures. The RTL, floorplan, grid, constraints and flow scripts are those of
commit 5fdb225, the period alone changed. Nothing in this record changes the
design.

How it was run
--------------

The flow ran from commit 5fdb225 with ``make groute CORE_PERIOD_PS=666
PNR_CPUS=0-7`` (synthesis, floorplan, scan, grid, placement, stitching, clock
tree, global route), eight threads on cores 0 to 7. Every stage ended
normally, in 4.3 minutes together (placement 62 s, clock tree 78 s, global
route 73 s). The global route had no overflow before or after its repair.
For a reference in the same flow we ran it again at 0.714 ns into a folder
of its own (``make groute FLOW=build/flow714 CORE_PERIOD_PS=714``). That run
is a rebuild at this commit, whose RTL carries release 1.3's registers, and
not R31's database.

The census and the workload power are new make targets of commit 3605fda
(``census.mk``, ``scripts/path_census.tcl``, ``scripts/workload_power.tcl``
and ``scripts/activity_cells.py``); the simulator's activity option is named
in ``tools/tools.mk`` (3679a59). Each writes its reports under
``build/census/PERIOD/``:

.. code-block:: text

   make census CORE_PERIOD_PS=666
   make census-power CORE_PERIOD_PS=666 POWER_STAGE=place
   make census-power CORE_PERIOD_PS=666 POWER_STAGE=groute

The census times the functional mode at the slow corner (SS Liberty, the
SRAMs' typical views), with the constraints' 5% derate on cells and nets
(10% on the SRAMs), 20 ps of setup uncertainty and the scan controls held
low. At placement the clocks are ideal and the macros' clock pins keep the
30 ps lead that placement gives them, and parasitics come from the
placement. At global route the clocks are propagated through the built tree,
parasitics come from the routes, and the constraints are read again so that
the port budgets count from the register nearest the mean clock arrival on
these wires. Each endpoint is counted once in a class, with its worst path
among the class's paths, so a class's TNS is the sum over its endpoints.

The flow's own summary at global route reads -27.1 ps, where the census
reads -12.6 ps. The flow chose its port reference register before the repair
on the routes, and times the shift paths with the scan controls free. Its
worst path is ``drain_tdata[215]``, which the census, with the reference
register taken again on the final routes (``u_drain.port[145]``), reads at
-2.0 ps.

Classes
-------

No endpoint fails at placement at either period, since placement repairs
setup to a margin of 0 with ideal clocks. The figures that matter are those
at global route. Slack in ps, SS; TNS summed over the failing endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Place, worst
     - Global route, worst
     - Failing
     - TNS
     - At 0.714 ns, global route worst (failing)
   * - Every endpoint (42,578)
     - +15.0
     - -12.6
     - 72
     - -198.2
     - -20.6 (135)
   * - Macro outputs
     - +142.9
     - +161.0
     - 0
     - 0
     - +171.5 (0)
   * - Macro inputs
     - +38.8
     - -4.7
     - 37
     - -79.8
     - +1.0 (0)
   * - Ports in, ingress (250 ps)
     - +24.6
     - +3.9
     - 0
     - 0
     - +1.5 (0)
   * - Ports in, ``drain_tready`` (360 ps)
     - +56.6
     - -5.5
     - 1
     - -5.5
     - +4.9 (0)
   * - Ports out, drain (360 ps)
     - +19.6
     - -2.0
     - 1
     - -2.0
     - +5.6 (0)
   * - Ports out, ``ingress_tready`` (250 ps)
     - +133.9
     - +169.2
     - 0
     - 0
     - +127.8 (0)
   * - Clock-gate enables (130)
     - +98.2
     - -5.5
     - 1
     - -5.5
     - +4.9 (0)
   * - Head update loop
     - +21.6
     - -3.3
     - 1
     - -3.3
     - +4.1 (0)
   * - Drain gather, to and from
     - +15.0
     - +4.9
     - 0
     - 0
     - +2.1 (0)
   * - Write path, to and from
     - +16.6
     - -4.7
     - 41
     - -89.6
     - -20.6 (126)
   * - Drain port, to and from
     - +19.6
     - -12.6
     - 28
     - -98.2
     - -8.8 (9)
   * - Register to register within a unit
     - +16.3
     - -5.0
     - 5
     - -13.5
     - -20.6 (125)

By start and end unit, the failing endpoints at global route fall into
eleven pairs. The drain port's registers take 28 of the 72, the valid macros'
write data 37.

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Worst (ps)
     - Failing
     - TNS (ps)
   * - ``u_drain_buffer`` to ``u_drain``
     - -12.6
     - 6
     - -30.0
   * - ``u_pdu_tracker`` to ``u_drain``
     - -7.9
     - 19
     - -58.4
   * - ports to ``u_drain``
     - -5.5
     - 1
     - -5.5
   * - ``u_context_table`` to ``u_context_table``
     - -5.0
     - 1
     - -5.0
   * - ``u_write_path`` to ``u_valid_store``
     - -4.7
     - 37
     - -79.8
   * - ``u_write_path`` to ``u_bank_array``
     - -4.7
     - 1
     - -4.7
   * - ``u_scanner`` to ``u_scanner``
     - -3.3
     - 1
     - -3.3
   * - ``u_write_path`` to ``u_write_path``
     - -2.4
     - 3
     - -5.1
   * - ``u_power_ctrl`` to ``u_drain``
     - -2.3
     - 1
     - -2.3
   * - ``u_context_table`` to ``u_drain_sched``
     - -2.0
     - 1
     - -2.0
   * - ``u_drain`` to ports
     - -2.0
     - 1
     - -2.0

The same flow at 0.714 ns fails more endpoints at global route (135, nearly
all of them ``s1_drain`` to ``s2_merge_banks`` inside the write path at -20.6
ps), and R31, the same flow on release 1.2's RTL, ended at +23.3 ps at
sign-off after its routed repair. The census at global route therefore tells
which classes are tight, not where the routed design would end. The classes tight at both periods are the drain
port's registers, the clock gates behind ``drain_tready``, the head update
loop, the ingress inputs and the gather. At 0.666 ns the repair reached its
figures with more SLVT cells: 24.4% of the cells at global route, against
20.0% at 0.714 ns in the same flow, 21.71% in R31's final layout and the
25% limit.

Worst paths
-----------

Over the 20 worst endpoints of each class at global route (0.666 ns), the
paths are deep and their delay is in the cells. Wires take about a tenth of
the data path or less inside the block (2% in the gather, 11% in the drain
port), and 22% on the drain outputs. Depth counts the cells
between start and end, buffers and inverters included (``paths.rpt`` gives
each path).

.. list-table::
   :header-rows: 1

   * - Class
     - Depth
     - Cells, median (ps)
     - Wires, median (ps)
     - Worst path
   * - Drain port
     - 3 to 16
     - 434
     - 57
     - ``u_drain_buffer.empty`` to ``u_drain.skid[199]``, 13 cells (8 buffers
       and inverters), 455 ps in cells, 50 ps in wires
   * - Macro inputs
     - 16 to 18
     - 352
     - 40
     - ``u_write_path.s4_write_banks[9]`` to valid macro 6 ``wdata_in``, 18
       cells; the macro's clock arrives 130 ps before the launching flop's
       (378 against 509 ps)
   * - Head update loop
     - 9 to 23
     - 467
     - 32
     - ``u_scanner.result_valid`` to ``result_head[6]``, 19 cells (8 buffers
       and inverters), 478 ps in cells, 51 ps in wires
   * - Clock-gate enables, drain port
     - 3 to 5
     - 62
     - 11
     - ``drain_tready`` to gate 11, 5 cells, 104 ps in cells, 18 ps in wires;
       the gate's clock at 415 ps, 27 ps before the reference register's
   * - Write path
     - 7 to 18
     - 352
     - 40
     - ``s3_data[141]`` to bank 7's ``write_data[13]``, 7 cells, 447 ps
   * - Drain gather
     - 12 to 16
     - 469
     - 11
     - ``beat_data[149]`` to ``u_pdu_tracker.mark_rest[52]``, 13 cells
   * - Within a unit
     - 12 to 21
     - 482
     - 39
     - ``u_context_table.quiesce_state[0]`` to ``report_head[15]``, 14 cells
   * - Ports out, drain
     - 2 to 6
     - 113
     - 49
     - ``u_drain.port[295]`` to ``drain_tdata[215]``, 3 inverters, launched
       at 519 ps against the reference register's 442 ps (42 ps of common
       path given back)

The drain port's misses are its skid register, whose 336 bits each hold on
``accept``. That signal waits for the reassembled beat's valid from the
switched domain (``u_pdu_tracker.mark_valid``, ``u_drain_buffer.empty``)
through the clamps, and reaches its 336 hold multiplexers behind 8 or 9
buffers.

Head update loop and ``drain_tready``
-------------------------------------

The head update loop is the scanner's one-cycle update: ``result_head``,
``result_context`` and ``result_valid`` select between the head mask and the
valid row for the result's own context, run the find-first-zero and the row
increment, and load ``result_head`` again. From that register the new head
reaches the context table's head gates (``u_head_gate``) and registers, and
the drain scheduler's forwarded head (``pick_head``, ``wait_head``).

.. list-table::
   :header-rows: 1

   * - Path (ps, SS)
     - Place, 0.666 ns
     - Global route, 0.666 ns
     - Global route, 0.714 ns
     - R31 final, 0.714 ns
   * - Head update loop, ``result_*`` to ``result_head``
     - +33.0
     - -3.3
     - +12.7
     - not recorded
   * - Head update, into the result (row and mask included)
     - +21.6
     - -3.3
     - +6.3
     - not recorded
   * - Result to the head gates' enables
     - +189.7
     - +20.9
     - +45.8
     - not recorded
   * - Result to the drain scheduler
     - +28.4
     - +6.2
     - +4.1
     - not recorded
   * - ``drain_tready`` to the drain port's gate enables
     - +98.2
     - -5.5 (gate 11)
     - +4.9 (gate 0)
     - +29.9

R31's +29.9 ps less 48 ps of period would leave about -18 ps. At global
route the gates read -5.5 ps, 10.4 ps below the same flow at 0.714 ns rather
than 48 ps, because the repair at 0.666 ns made the path faster (104 ps of
cells on the worst gate's path, against 126 ps at 0.714 ns). Where the
routed repair and extraction would take it was not measured.

The drain port
--------------

The port register drives the pins and loads whenever it is empty or its beat
is taken (``port_load = ~port_valid | drain_tready``), through twelve gates
beside the pins. ``drain_tready`` arrives 360 ps into the cycle and must
reach those enables before the gates' clock, which stands upstream of the
registers' in the tree. A registered ``drain_tready`` would take the
enables off that path, but the register could then reload only a cycle after
each take, so the port would move at most 0.5 beats a cycle against the 0.7
required (the bench reads 0.824 at 0.666 ns with today's port).

The 672 flops that the port and the skid register hold today can instead
serve as two output registers used in turn, which keeps a full beat a cycle
with no load enable waiting for ``drain_tready``:

- Two registers A and B of 336 bits, each clocked through its own row of
  gates at the pins, and registered state: a valid flag for each, a read
  pointer naming the register that the pins show, and a write pointer naming
  the register that the next beat goes into.
- A beat from the arbiter loads the register under the write pointer, whose
  flag must be clear. Its gate enable is ``accept`` and the pointer, from the
  arbiter and registers alone, and the arbiter's ready is that register's
  clear flag, registered as ``~skid_valid`` is today.
- The pins show the register under the read pointer through a two-input
  select in each pin group, with a copy of the pointer for each group.
  ``drain_tvalid`` is that register's flag. A shown beat is never reloaded
  while its flag is set, as AXI4-Stream requires.
- ``drain_tready`` reaches only the two flags and the read pointer. A take
  clears the shown register's flag and turns the read pointer.

A register taken in cycle n is free in cycle n+1 and loads at its end, while
the other register is shown in n+1. With a beat offered every cycle the port
moves one beat a cycle, and its own limit is no longer below 0.7. The cost is a 336-bit select, one more cell in each
drain output path (the class reads -2.0 ps here), 12 more gates, and the two
pointers with a copy of the read pointer for each pin group. The gate enables
of both rows then time from ``accept``, as the skid holds do now at -12.6 ps,
but load 24 enables in place of 336 hold multiplexers. A cycle-by-cycle
equal port is not claimed, so the drain port's equivalence proof would need
a new reference.

Power at the workload
---------------------

Earlier records took workload power from the sign-off command's ``power``
check on the final netlist, the testbench's workload window simulated with
extracted parasitics. The census power does the same on a stage's netlist:
the testbench's workload runs on it at the period (BENCH PASS, window 1,619
to 12,275 ns at 0.666 ns, ingress 0.932 and drain 0.824 beats a cycle), the
simulator writes every cell pin's activity over the window alone, and
``report_power`` sums it at SS with the stage's parasitics. The limits'
stated macro power (2.5 mW a bank, 1.2 mW a valid macro) is added as the
sign-off does. Every pin was annotated (361,745 at placement, 373,061 at
global route). A file whose kit
cells carry no activity of their own (6,669 pins annotated) stops the report,
as it must.

Placement has no clock tree and no hold buffers, so we ran the global route
netlist as well and the same flow at 0.714 ns. At 0.714 ns the global route
figure (230.55 mW) lies within 0.3% of R31's sign-off figure (229.93 mW), so
the ratio between the two periods carries over to R31's figures.

.. list-table::
   :header-rows: 1

   * - Group (mW, SS)
     - R31 sign-off, 0.714 ns
     - Global route, 0.714 ns
     - Global route, 0.666 ns
     - Place, 0.666 ns
   * - macros, Liberty
     - 124.81
     - 124.03
     - 132.76
     - 132.72
   * - macros, stated
     - 49.60
     - 49.60
     - 49.60
     - 49.60
   * - registers
     - 18.74
     - 18.85
     - 20.02
     - 20.24
   * - clock tree and gates
     - 11.29
     - 12.81
     - 13.79
     - 2.70
   * - combinational
     - 14.38
     - 14.01
     - 15.50
     - 13.78
   * - repair buffers
     - 10.39
     - 10.42
     - 10.71
     - 7.89
   * - port buffers
     - 0.72
     - 0.83
     - 0.83
     - 0.87
   * - ``VDD`` (always-on)
     - not split
     - 10.63
     - 11.57
     - 10.04
   * - ``VDD_SW`` (switched, macros included)
     - not split
     - 219.93
     - 231.63
     - 217.77
   * - total, returned on ``VSS``
     - 229.93
     - 230.55
     - 243.20
     - 227.81

The projected sign-off power at 0.666 ns is 229.93 mW times 243.20/230.55,
or 242.5 mW (242.4 mW from the placement ratio). That is 4 mW below a plain
scaling by the period (246.5 mW), because the stated macro power and the
leakage do not follow the clock. Were the stated power taken per cycle, it
would add 3.6 mW.

The drop of each rail is scaled from R31's sign-off drop by that rail's own
power ratio between the two periods, on R31's grid. The grid analysis itself
was not run, since the sign-off command analyses only a final layout.

.. list-table::
   :header-rows: 1

   * - Rail
     - R31, 0.714 ns
     - Power ratio, 0.666 to 0.714 ns
     - 0.666 ns, scaled
   * - ``VDD``
     - 1.00% (6.32 mV)
     - 1.088 (1.046 at placement)
     - 1.09% (6.88 mV)
   * - ``VDD_SW``
     - 1.96% (12.3 mV)
     - 1.053 (1.054)
     - 2.06% (12.95 mV)
   * - ``VSS``
     - 2.22% (14.0 mV)
     - 1.055 (1.054)
     - 2.34% (14.77 mV)

``VSS`` stays under the 2.4% limit by 0.06 points, about 6 mW of workload
power (R31's grid reaches 2.4% at about 248.6 mW), and misses release 1.2's
2.2% aim by 0.14 points. The hot spot is valid macro 3, whose own power rises
by 6.1% (8.22 against 7.68 mW from Liberty, plus 1.2 mW stated), which would
give 2.36%. Every current scaled by the period would give 2.38%.

Grid and macro changes against the ``VSS`` drop
-----------------------------------------------

Valid macro 3 (x 342.9 to 351.3 um) has its centre 24 um east of the
nearest ``VSS`` bump column (x 322.8 um) and sits on a ``VDD_SW`` column
(x 347.0 um). The
routing demand around the valid group at global route, from the router's
guides as a share of each layer's tracks (power straps not taken off, so
lower than the router's own usage table, which reads 42.0% on M6 for the
whole die):

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - die
     - 17.5%
     - 26.1%
     - 22.5%
     - 15.6%
     - 32.3%
     - 16.8%
   * - valid group (291.8 to 351.2 um)
     - 11.2%
     - 16.5%
     - 17.9%
     - 13.1%
     - 34.8%
     - 13.3%
   * - east pair, macros 2, 3, 6, 7
     - 10.1%
     - 15.6%
     - 14.8%
     - 13.4%
     - 27.8%
     - 13.4%
   * - east column, macros 3 and 7
     - 0.0%
     - 0.1%
     - 0.8%
     - 0.9%
     - 0.2%
     - 0.1%
   * - channel west of the group (278.7 to 291.8 um)
     - 42.6%
     - 66.5%
     - 39.9%
     - 29.7%
     - 29.4%
     - 29.8%

.. list-table::
   :header-rows: 1

   * - Change
     - What it gives back
     - Routing cost at global route
   * - More ``VSS`` M5 to M7 straps over the east column
     - shorter path from macro 3's pins to the upper mesh; the 24 um to the
       bump column stays
     - none measurable, under 1% of tracks used there
   * - ``VSS`` M6 doubled from macro 3 west to the bump column
     - a parallel path over those 24 um
     - M6 over the east pair's west member (macros 2 and 6), about 40% used;
       M6 over the group is where R26 overflowed
   * - Wider ``VSS`` on M8 and M9 over the east pair
     - the same path on the power layers
     - no signal track, but the area comes from ``VDD_SW`` at 2.06%
   * - The valid group moved west toward the ``VSS`` column, by up to the
       13.2 um channel
     - macro 3 from 24 um to 11 to 19 um of the column
     - the busiest channel near the group (M3 66.5%, M2 42.6%) narrowed for
       its feeders, where R30a to R30h overflowed; macro 3 leaves its
       ``VDD_SW`` column, so ``VDD_SW`` loses margin
   * - A ``VSS`` bump column nearer the east edge, or ``VSS`` and ``VDD_SW``
       columns swapped there
     - the largest step on ``VSS``
     - none in signal routing; the bump plan and package change, and
       ``VDD_SW`` moves away from macro 3

None of these was analysed for drop.

What was not run or measured
----------------------------

- Detailed routing, the routed repair, extraction and the final database at
  0.666 ns, so no final slack, hold, slew or router marker count. Hold was
  not censused (the flow repairs it on the routed design).
- Any sign-off check. The slack is the flow's own timer on placement and
  global route estimates at SS, functional mode only. TT and FF, rail-off and
  shift were not timed.
- The grid analysis. Drops are scaled from R31's sign-off figures, and
  sign-off power is projected by the ratio of two stage measurements.
- The macro path figures rest on the SRAMs' typical-only timing views with
  10% derate, and the stated macro power on the limits, so they are
  estimates.
- The drain port arrangement above was neither written nor simulated.
- The routing shares are from guides over boxes and compare only between
  regions and runs.

Changes the census calls for
----------------------------

1. SLVT share: the flow at 0.666 ns reached global route with 24.4% SLVT
   cells (limit 25%, 20.0% at 0.714 ns), before the routed repair adds its
   own. Every other change should lower the setup demand that repair answers
   with SLVT.
2. Drain port, skid register loads (drain port class, ``u_drain_buffer`` and
   ``u_pdu_tracker`` to ``u_drain``): -12.6 ps, 28 endpoints, -98.2 ps TNS at
   global route, -8.8 ps at 0.714 ns. Clock the skid bits through gates in
   pin groups, or take the two-register arrangement above.
3. ``drain_tready`` to the drain port's gate enables (clock-gate class,
   ports in): -5.5 ps at global route, about -18 ps from R31's final figure.
   Take ``drain_tready`` off the load decision with the two-register
   arrangement.
4. Write data of the valid macros (macro inputs class, ``u_write_path`` to
   ``u_valid_store``): -4.7 ps, 37 endpoints, -79.8 ps TNS, 16 to 18 cells
   after ``s4_write_banks``, with the macros clocked 130 ps before the
   launching flop. Decode the row data a stage earlier, or take some of the
   valid branch's lead at SS where hold at FF allows it.
5. Head update loop (head update class, ``u_scanner`` to ``u_scanner``):
   -3.3 ps at global route, 19 cells from ``result_valid``. The loop must stay
   one cycle, so the own-context compares (``own_row``, ``own_mask``) should
   be made a cycle ahead where the row's and mask's contexts are known then,
   leaving one registered flag at the select.
6. Context table report select (within a unit): -5.0 ps,
   ``quiesce_state`` to ``report_head``, 14 cells. Register the choice
   between walk and command context.
7. Drain outputs (ports out): -2.0 ps at ``drain_tdata[215]``, launched
   77 ps after the reference register's clock. Balance the port register's
   gate branches against each other.
8. Ingress inputs (+3.9 ps, 250 ps budget) and the gather (+4.9 ps) keep
   under 5 ps at global route at both periods, and need watching in the
   routed repair.
9. ``VSS`` drop (power): 2.34% projected at 242.5 mW, 0.06 points under the
   limit and 0.14 over release 1.2's aim. Strap ``VSS`` over the valid
   group's east column, where routing is free, and choose between the M6
   doubling, the group's move and the bump plan above with a grid analysis.
