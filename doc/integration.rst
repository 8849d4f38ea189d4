Granadilla-RAB integration notes
================================

Granadilla-RAB is one flat hard block, ``granadilla_rab``, placed once for
each 200G port. It is L-shaped, 356.4 by 237.6 um over its bounding box,
with the TCP receive engine in the free northeast quarter. It takes three
supply nets: the always-on ``VDD``, the switched ``VDD_SW`` and the shared
``VSS``. The chip switches ``VDD_SW`` under a four-phase handshake with the
block. Ports, packets and registers are specified in the Granadilla-RAB
interface specification. The structure, floorplan and clocking are in the
Granadilla-RAB design plan.

Figures in these notes that come from the layout are targets until the
sign-off run of the final layout reports them.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/flow/views`` and reads each one back in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
     - How it is read back
   * - LEF
     - abstract of the routed block, with the bounding box as its size and
       obstructions on M1 to M9 redrawn over the L alone, so the notch stays
       free. 717 signal pins (48 west, 338 south, 331 on the notch's edge)
       on M4 to M7, and ``VDD``, ``VDD_SW`` and ``VSS`` pins on M9
     - read by the layout tool: outline, each pin on its edge and layer,
       supply pins on M9 and outside the notch, obstructions covering
       exactly the L on every layer
   * - Liberty
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), one corner a session, from the routed database, that
       corner's SPEF and the functional SDC without ``set_driving_cell``
     - read by the timer: 717 pins against the ports, the three supply
       pins, and the model timed in a wrapper under the same constraints
       must give the netlist's worst setup and hold slack within 5 ps
   * - netlist
     - routed Verilog without supply pins, fill and taps left out
     - read by the timer with the SPEF and each mode's SDC
   * - power netlist
     - the same netlist with each cell's ``VDD`` and ``VSS`` pins connected
       to ``VDD``, ``VDD_SW`` or ``VSS``
     - read by the layout tool with the kit's LEFs and the UPF. It must hold
       the same cells as the netlist without supplies. Every cell's power
       and ground pins must be on the primary supplies of its domain in the
       UPF. The domain is taken from the nearest element that encloses the
       instance name, and is ``PD_AO`` where no element does
   * - SPEF
     - one for each corner, from the kit's extraction rules
     - every driver with a load must have parasitics, and every corner must
       time setup and hold paths (``func`` at SS, TT and FF, ``rail_off``
       and ``shift`` at SS and FF)
   * - SDC
     - one for each mode, ``func``, ``rail_off`` and ``shift``, written from
       the block's constraints after the extracted wires are read, so the
       port budgets count from the register nearest the mean clock arrival
     - read by the timer with the netlist and SPEF
   * - UPF
     - the block's power intent: power domains ``PD_AO`` (top) and ``PD_SW``
       (``u_switched``), the three supplies, and the isolation clamps
       already in the netlist. The buffers that layout adds in ``PD_SW``
       (70 in R23) are named as further elements of ``PD_SW``
     - read onto the power netlist by the layout tool (``read_upf``),
       without a warning. Every element names cells. The supply ports are
       the netlist's, and each domain's cells are exactly those on its
       primary power net. There is no power switch or level shifter. Every
       net from ``PD_SW`` into ``PD_AO`` enters a clamp of the isolation
       strategy placed in ``PD_AO``, and the clamp's function gives 0 while
       its enable is low. Every enable comes from always-on registers or
       ports
   * - GDS
     - the routed block with the cells' and macros' layouts merged in
     - not read back here. It is a copy of the GDS that sign-off runs DRC
       and LVS on

The Liberty models are for the functional mode. The rail-off case is given
by the ``rail_off`` SDC, timed on the netlist with SPEF. The models are
written one corner a session, because with several corners loaded the fast
model took the slow clock-to-output. Their constraints leave out the port
drivers, which the model would otherwise count into every arc from the
clock port, and the port delays count from the clock port rather than from
a register inside. The arcs therefore hold the block's clock insertion
delay, as the top level sees it.

The kit's extraction rules hold one model, so the three SPEF files differ
only in the last digits of their sums. The SRAM macros come with a typical
view only, and their timing at SS and FF is derated. Figures that rest on it
are estimates.

Supplies and power intent
-------------------------

``VDD`` and ``VDD_SW`` run at the same voltage, so the block has no level
shifters. The block contains no power switch. The chip switches ``VDD_SW``
and connects its switch output to the block's ``VDD_SW`` pins. The UPF
names the existing clamps as the isolation of ``PD_SW``, with the clamp value
0 and the enable from the block's power controller, so that no tool inserts
more. No state is retained while ``VDD_SW`` is off.

The isolation signal is named in the UPF as ``switched_isolate_n``, the RTL
name of the signal. Synthesis renames that net, so a low-power check of the
netlist must find the clamps by their cell and location rather than by the
signal's name. The 16 scan-out clamps take the signal ANDed with
``scan_mode``, so they stay closed outside scan mode.

Every output port is driven by always-on logic. The chip sees valid levels
on all outputs in all power states and needs no isolation at the block.

Power-manager handshake
-----------------------

The chip's power manager drives ``pm_sleep_req`` and watches
``pm_sleep_ack``. Both belong to ``clk_pm`` on the block's side, and the
request may change at any time, since the block synchronizes it.

1. The manager raises ``pm_sleep_req``.
2. The block finishes its work, isolates and resets the switched domain,
   stops its clock and raises ``pm_sleep_ack``. The manager may then remove
   ``VDD_SW``.
3. The manager restores ``VDD_SW`` and, once it is stable, drops
   ``pm_sleep_req``.
4. The block runs its power-up sequence and drops ``pm_sleep_ack``.

The time from step 1 to the acknowledge depends on the data still buffered
and on the drain port's backpressure, because each context is drained up to
its head first. The power-up in step 4 takes about 18 ``clk_core`` cycles
plus two passes through the synchronizers, under 100 ns in all.

Bumps and grid
--------------

Each rail has its own bumps at a 50 um pitch with 16 um pads, on one
25 um lattice over the L. A bump lands on the block's M9 straps of its rail,
which the LEF shows as that rail's M9 pins. The lattice is anchored on the
loads, and the Granadilla-RAB design plan (Power grid and IR drop) gives the
anchor. The bump sites that the analysis used are written from the final
layout by ``make bumps``: ``scripts/bump_sources.tcl`` generates
``signoff/granadilla_rab.bumps.toml``, with each rail's feed points on its M9
straps under each pad. That file is the bump map for integration, and it is
never edited by hand.

The block's static IR budget runs from the bump to the cells: 2.4% at the
workload's power, which is 3% at 1.25 times that power. Drop in the package
and the chip's bump distribution comes on top and is the chip's. The chip
routes nothing over the L, whose M8 and M9 carry the block's power meshes.

The figures below are from the sign-off run of release 1.2's layout, R31,
at SS (0.63 V) over the workload, static, with ideal supplies at the bumps.
The run at 1.25 times the workload was not repeated for R31. A static drop with
ideal supplies scales with the current, so the column gives the workload's
figure times 1.25.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - Worst drop at the workload
     - At 1.25 times, scaled
     - Where
   * - ``VDD``
     - 64
     - 1.00% (6.32 mV)
     - 1.25% (7.9 mV)
     - a clock buffer of the always-on tree, at (174.9, 32.7) um
   * - ``VDD_SW``
     - 284
     - 1.96% (12.3 mV)
     - 2.45% (15.4 mV)
     - valid macro 2, at (327.7, 97.0) um
   * - ``VSS``
     - 412
     - 2.22% (14.0 mV)
     - 2.77% (17.5 mV)
     - valid macro 3, at (347.1, 96.6) um

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_core``
     - 1.4 GHz (0.714 ns) in functional use, 100 MHz in scan shift. It must
       run during ``rst_core_n`` and while the block powers up.
   * - ``clk_pm``
     - 100 MHz, asynchronous to ``clk_core``, free-running whenever the
       handshake or ``rst_pm_n`` is in use
   * - ``rst_core_n``
     - asserted low for at least 4 ``clk_core`` cycles with the clock running
   * - ``rst_pm_n``
     - asserted low for at least 3 ``clk_pm`` cycles with the clock running

Both resets may be asserted asynchronously and alone or together. The block
synchronizes their release, and the chip needs no reset synchronizer for
them. At power-on the chip asserts both resets together. All clock and reset
pins are on the west edge at its southern end.

Scan
----

Scan uses ``scan_mode``, ``scan_enable``, ``scan_in[19:0]`` and
``scan_out[19:0]`` on the west edge, with both clocks at 100 MHz. Each chain
stays in one domain and on one clock. ``VDD_SW`` must be on during scan
test, because chains 4 to 19 run through the switched domain. In functional
use ``scan_mode`` and ``scan_enable`` are tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Clock
     - Flops each (R09)
   * - 0
     - always-on
     - ``clk_pm``
     - 16
   * - 1 to 3
     - always-on
     - ``clk_core``
     - 1,134 to 1,135
   * - 4 to 19
     - switched
     - ``clk_core``
     - 1,001

The stitched netlist gives each chain's length and order.

Port timing budgets
-------------------

Budgets are the part of the ``clk_core`` period left outside the block,
measured from the mean clock arrival at the port registers. The chip's clock
tree must deliver ``clk_core`` to the block and to its neighbours with skew
inside these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Driver or load
     - Neighbour
   * - ``ingress_tvalid``, ``ingress_tdata``, ``ingress_tkeep``,
       ``ingress_tlast``, ``ingress_tuser``
     - input delay 250 ps
     - BUFx4 driver
     - TCP engine, adjacent in the notch
   * - ``ingress_tready``
     - output delay 250 ps
     - 4 fF
     - TCP engine
   * - ``drain_tvalid``, ``drain_tdata``, ``drain_tkeep``, ``drain_tlast``,
       ``drain_tuser``
     - output delay 360 ps
     - 10 fF
     - host DMA, across the die
   * - ``drain_tready``
     - input delay 360 ps, registered at the port
     - BUFx4 driver
     - host DMA
   * - ``pm_sleep_req``, ``pm_sleep_ack``
     - maximum delay 5 ns, synchronized in the block
     - BUFx4 driver, 4 fF
     - power manager
   * - ``scan_*``
     - 20% of the clock period on each side
     - BUFx4 driver, 4 fF
     - test access

Placement
---------

The TCP engine goes in the notch, 178.2 by 118.8 um at the block's
northeast corner. The ingress pins are spread along the notch's east-facing
edge on M4 and M6. The engine's ingress outputs should face west onto that
edge and leave from registers near it. The notch's south face carries no
pins. The LEF's size is the bounding box and its obstructions cover the L
only, so the chip's placer must accept the engine inside the block's
bounding box.

The drain pins are spread along the south edge on M5 and M7. The host DMA
is across the die, and the 360 ps budget is meant for a buffered route from
that edge. The west edge carries the clocks, resets, handshake and scan at
its southern end.

What the chip must guarantee
----------------------------

* ``VDD_SW`` is removed only while ``pm_sleep_ack`` is high.
* ``pm_sleep_req`` stays high until ``VDD_SW`` is restored and stable.
* ``pm_sleep_req`` rises again only after ``pm_sleep_ack`` has fallen.
* ``VDD`` and ``VSS`` stay on while the block is in use.
* ``clk_core`` and ``clk_pm`` run during their resets and during the
  handshake.
* A reset of both domains clears ``pm_sleep_ack``. If ``VDD_SW`` is off at
  that time, ``pm_sleep_req`` stays high and the supply stays off until
  ``pm_sleep_ack`` is high again.
* The TCP engine and the host DMA follow the stream rules of the interface
  specification.
