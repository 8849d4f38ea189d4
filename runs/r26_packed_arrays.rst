R26 to R29: a clean route for the packed bypass and response arrays
===================================================================

R25's whole sign-off failed one check, ``rtl``: the command's RTL reader
took ``u_bypass.entries`` and ``u_config.responses``, unpacked arrays whose
entries each have a clock gate since R22, for memories with a write clock
for each word, and stopped. Written as packed arrays (commit c6dd865) the
two read cleanly: ``signoff run --only rtl,mutants`` on that RTL passed
``rtl`` in every item but the one that asks for the pending row to go, and
``mutants`` caught 30 of 30 and 19 of 20 in control. Synthesis gives the
same 71,678 cells with other register names, so placement is drawn anew,
and that layout (R25b) did not close. This record finds why and what
closes it. Each trial ran the flow on four cores with the usual thread
count and was judged at global route before routing. Setup is at SS in the
flow's own timing; "before" and "after" are the global-route stage's
timing before and after its repair.

What R25b showed
----------------

- Global route overflowed by 1,119 tracks (R25: 984), 1,024 of them
  horizontal on M6, nearly all between x = 160 and 240 um and y = 20 and
  120 um, over and beside the valid macros. Over the macros M6 is the one
  horizontal signal layer.
- The routed repair ended at -147.9 ps with router markers left on M6
  along the pin edge of valid macro 2 (x = 216 to 219 um). Its six failing
  ends were all fed by bank 13's read data: in the extracted timing one
  wire of 85 fF took 233 ps (``write_data[92]`` of bank 13) and another
  297 ps (``read_data`` bit 1786 of the gather), single wires across the
  valid group with no buffer between.
- The cause is where the east banks' registers stand. The Granadilla-RAB
  design plan (Pipeline and latency) registers the read data beside each
  bank and writes the merged line at the bank. For banks 12 to
  15 (x = 252 to 346 um, east of the valid group) global placement drew
  both west of the group in R25 and R25b alike (register medians of x =
  129 to 161 um), so each of these banks sends its read data (128 wires,
  to the read register and to the merge logic) and its write data (128
  wires) across the valid macros.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against R25b
     - Global route: overflow (tracks), before / after (ps)
     - Detailed route markers
     - Routed repair: setup / hold (ps), markers
   * - R25 (reference)
     - unpacked arrays
     - 984, -237.0 / -62.2
     - 2,011
     - +10.7 / +8.8, 0
   * - R25b
     - none
     - 1,119, -402.4 / -127.6
     - 1,766
     - -148.4 / +9.1, 45 in the stage's marker report
   * - R26a
     - M6 supply straps no longer doubled over the valid group (M7 stays
       doubled)
     - 740, -254.1 / -31.7
     - 1,351
     - +1.3 / +8.1, 0
   * - R26b
     - the 1,024 register bits of banks 12 to 15 (read and write
       registers) fixed beside their banks' pins during global placement,
       then freed
     - 468 at first; the repair's new cells took it to 3,971 and the
       router stopped (GRT-0232); -519.3 before
     - not reached
     - not reached
   * - R26c
     - global-route derating over the valid macros moved to their pin
       edges (0.6 within 3.5 um of the pin edge, 0.15 elsewhere, against
       0.3 over the whole group)
     - 5,743, -397.3 / -117.4
     - not run
     - not run
   * - R26d
     - R26b and R26c together
     - 4,240 at first, 8,340 after the repair, router stopped
     - not reached
     - not reached
   * - R26e
     - R26a and R26b together
     - 189, -460.8 / -286.6
     - stopped
     - stopped
   * - R26f
     - R26a, and in the routed repair the long wires on late paths moved
       to M6 and M7
     - as R26a
     - as R26a
     - +8.5 / +8.1, 0
   * - R26g
     - R26f with M6 doubled over the valid group for ``VDD_SW`` alone
     - 786, -211.8 / -83.8
     - 1,463
     - +3.3 / +8.4, 0 (no wire over 100 ps left on a late path)
   * - R26h
     - R26g with a setup margin of 15 ps in the routed repair instead of
       10
     - as R26g
     - as R26g
     - +2.8 / +8.4, 0; the port path ``drain_tready`` to
       ``u_drain.port[285]`` +9.7 (+10.0 in R26g), bank 9's address +6.4

Reading the trials:

- Moving the registers beside the east banks (R26b, R26e) cut the
  crossing and the overflow (468 and 189 tracks), but it moved the long
  wires onto the write path's line data, which every east bank takes
  (three lines of 128 bits with their masks), and setup on the routes fell
  to -519 and -461 ps. Closing that would take a change to the write path,
  for example a register stage on the east banks' line data, which the
  first-byte bound (14 cycles against 12) would allow; it was not tried.
  Not adopted.
- The pin-edge derating (R26c) showed that the demand there is real: the
  overflow moved to the pin edges and grew fivefold. Not adopted.
- The doubled M6 straps took about a third of M6's tracks over the group
  (two straps of 0.288 um with their spacing every 2.7 um, against 0.064
  um tracks). Without them (R26a) the overflow, the setup on the routes and
  the detailed route's markers all improved on R25 as well as on R25b.
- R26a's repair stopped at +1.3 ps on ``write_data[65]`` of bank 13, whose
  read data still reached the merge logic through one wire of 350 ps (and
  ``write_data[50]`` at +9.0 ps through one of 328 ps); three rounds left
  them as they were, since repair buffers and sizes and has no sites over
  the group. The routed repair now gives every wire of more than 100 ps on
  a path within its 10 ps setup margin the layers M6 and M7 and routes it
  again (``flow/eco.tcl``, listed in the stage's ``long_wires.rpt``). On
  R26a that took the two wires, and their paths went to +184.4 and +204.9
  ps. The worst path is then a valid macro's write mask at +8.5 ps, held
  up by three hold buffers that the macro's input needs.

- R26a's grid cost IR headroom. ``signoff run --only ir,grid,slack`` on
  R26a's layout (an output folder of its own) passed all three checks, but
  ``VDD_SW`` dropped 2.36% at valid macro 0 (R25: 1.57%), past release
  1.1's aim of 2.2% and 0.04 points from the limit, while ``VSS`` went only
  from 1.44 to 1.63%: ``VSS`` has more ways up. R26g therefore doubles M6
  over the group for ``VDD_SW`` alone, which gives back half of the tracks.
  The same command on R26g: grid 9 of 9, ``VDD`` 0.87%, ``VDD_SW`` 1.76%,
  ``VSS`` 1.63%, setup +8.27 ps (``drain_tready`` to ``u_drain.port[285]``,
  a port path that the flow reads at +10.0 ps) and hold +8.33 ps. On R26a
  the command read +13.0 ps where the flow read +1.3 ps; the flow's worst
  path there starts at a bank macro, and the command notes that paths
  touching the macros are estimates, their timing views being typical only.
- A wider repair margin (R26h) left the worst paths where they were, so
  release 1.1 keeps the 10 ps margin and R26g's layout, 0.13 ps short of
  its +8.4 ps setup aim at sign-off.
- A whole sign-off of R26f's flow from a clean checkout (R27) was started,
  and stopped unfinished once R26g's figures showed a grid that meets the
  IR aim.

R28: the whole sign-off of R26g's flow, and the last two repairs
----------------------------------------------------------------

R28 ran ``make signoff`` from a clean checkout of commit 7f62b1d (R26g's
flow) and reproduced R26g's routed layout (+3.3 / +8.4 ps in the flow, 0
markers). The sign-off command passed every check that it reached but one:
``electrical`` failed on one pin, the input of a slew repair buffer on a
scan wire that had detoured across the valid group, at 440 ps against 320
at SS. The flow read it too (476 ps): the third repair round had rerouted
the wire, and no round came after. The run was stopped before the command
had finished, once the cause was found. The window flag check found 7 of
the 8 copies in its final netlist. Reading the final layout with the route
gate's timing showed six clock nets of the east banks' gated trees at 61 to
73 ps against the SDC's 60 ps clock-path limit, four of them driven by the
largest buffer over 30 to 54 fF of wire; the command's slew check does not
read that limit, the route gate does.

Both were mended in the routed repair, on R28's routed design:

- R28a: the long-wire step also takes data nets over their slew limit. In a
  test on R28's design the scan wire went to M6 and M7 and its pin met the
  limit. Moving the six clock nets to M6 and M7 the same way did not help
  (the worst went from 72.7 to 73.7 ps), nor did the layout tool's own tree
  repair on the routed design, whose round was undone (setup -2.0 ps, 837
  router markers).
- R28b: each clock net over the limit split, with a copy of its driver at
  the centre of the loads farther away: the copy's input net, shared with
  the driver, reached 82.4 ps.
- R28c: the copy beside the driver, and every clock net over 57 ps split
  (the route gate read up to 1.4 ps more than the stage's first extraction).
  Six nets were split. Route gate 36 of 36, worst clock pin 58.1 ps at SS,
  setup +10.0 ps and hold +8.4 ps in the flow, 0 router markers. This is
  commit 7ebd3c2, judged in R29.

R29: the whole sign-off of release 1.1's layout
----------------------------------------------

R29 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
7ebd3c2: SIGNOFF PASS, 28 checks passed (``rtl`` among them), and every own
check passed: route gate 36 of 36, scan shift through all 20 chains, the
four-state reset run, SLVT 20.47%, the floorplan check with its open
utilization item, E2, E3, the domains and supply via checks with their bad
inputs, and the own equivalence proof of the final netlist (exit 0). The
routed repair split six clock nets and moved one data net to M6 and M7, as
in R28c; the flow ended at +10.0 ps setup and +8.4 ps hold with 0 router
markers. A clean clone of 7ebd3c2 ran ``.ci/run`` with an empty home folder
and passed in 936 s, its final DEF equal to R29's.

.. list-table::
   :header-rows: 1

   * - Figure (R29, sign-off command)
     - SS
     - TT
     - FF
   * - Setup, functional and rail-off modes (ps)
     - +10.1
     - +70.0
     - +90.8
   * - Hold, every mode (ps)
     - +23.2
     - +14.5
     - +8.3
   * - Setup, shift mode (ps)
     - +4,353.4
     - +4,541.3
     - +4,640.9
   * - Clock slew, worst clock-net pin, route gate (ps)
     - 58.1
     - 53.5
     - 52.0

The worst setup path at SS is the port path from ``drain_tready`` to
``u_drain.port[285]``. Static IR drop at the workload is 0.87% on ``VDD``
(5.51 mV), 1.76% on ``VDD_SW`` (11.1 mV, at a leaf of the macro clock
branch) and 1.63% on ``VSS`` (10.3 mV, at valid macro 1). The enable setup
at the 117 gates is +68.0 ps at worst, at the head gate of context 2, in the
flow's final timing at SS; the gates sit 22.0 um from the centre of their
flops on the mean, and their clock pins see 45.8 ps at most. Crossings 11 of
11, DRC deck 3 of 3, LVS 7 of 7, mutants 30 of 30 and 19 of 20 in control
(the control survivor is release 1.0's scanner reset value, argued
equivalent), coverage 100% of lines and branches with the listed
exclusions. The die is unchanged at 84,681 um2.

Cells by kind (``scripts/cell_census.py`` on the final netlists; the flow
counts 95,839 placed cells without taps and fill for R29):

.. list-table::
   :header-rows: 1

   * - Kind
     - R25
     - R29
   * - flops
     - 19,432
     - 19,432
   * - enable holds
     - 4,532
     - 4,487
   * - inverters on a flop output
     - 5,761
     - 5,772
   * - other logic of synthesis
     - 39,742
     - 39,943
   * - setup repair buffers
     - 9,193
     - 11,154
   * - hold repair buffers
     - 5,145
     - 6,026
   * - electrical repair buffers
     - 4,087
     - 3,487
   * - repair remapping
     - 2,872
     - 2,364
   * - clock tree buffers
     - 2,242
     - 2,406
   * - clock gates
     - 118
     - 118
   * - port buffers and scan cells of layout
     - 687
     - 689
   * - total
     - 93,811
     - 95,878

Power at the workload at SS by group (``scripts/power_groups.py`` on R29's
sign-off folder): macros 125.15 mW from Liberty and 49.60 mW stated,
registers 18.85, clock tree with its gates 11.64, combinational 13.43,
repair buffers 11.84, port buffers 0.63; 231.14 mW in all (R25: 231.5).

Not checked
-----------

- R26b's registers were fixed at their pins' rows in one column; other
  arrangements beside the banks, and fixing the east group's gather
  register with them, were not tried.
- The long-wire step and the clock net split read the flow's extraction;
  the sign-off command's figures for the same layout are those of R29.
- The split copies change their branches' latency by the lighter load
  alone; the skew that this adds was not measured on its own, only the
  timing of the whole layout.
