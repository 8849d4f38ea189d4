Granadilla-RAB integration notes
================================

Granadilla-RAB is one flat hard block, ``granadilla_rab``, placed once for
each 200G port. It is L-shaped, 340.2 by 226.8 um over its bounding box,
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

The Makefile builds each view from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with the cells' and macros' layouts merged in
   * - LEF
     - abstract with the bounding box as its size, obstructions on M1 to M9
       over the L only, signal pins on their edges and layers, and ``VDD``,
       ``VDD_SW`` and ``VSS`` pins on M9
   * - Liberty
     - port timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the routed layout
   * - SDC
     - one file for each mode: ``func``, ``rail_off`` and ``shift``
   * - UPF
     - power domains ``PD_AO`` (top) and ``PD_SW`` (``u_switched``), the
       three supplies, and the isolation clamps already in the netlist
   * - IR results
     - static drop of ``VDD`` and ``VDD_SW`` at the workload's power

All port registers are always-on, so the ports time the same in ``func`` and
``rail_off``, and one Liberty for each corner covers both modes. The SRAM
macros come with a typical view only, and their timing at SS and FF is
derated. Figures that rest on it are estimates.

Supplies and power intent
-------------------------

``VDD`` and ``VDD_SW`` run at the same voltage, so the block has no level
shifters. The block contains no power switch. The chip switches ``VDD_SW``
and connects its switch output to the block's ``VDD_SW`` pins. The UPF
names the existing clamps as the isolation of ``PD_SW``, with the clamp value
0 and the enable from the block's power controller, so that no tool inserts
more. No state is retained while ``VDD_SW`` is off.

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

Each supply has separate bumps at a 50 um pitch over the L, about 20 sites
for each rail. A bump lands on the block's M9 straps of its rail, which the
LEF shows as that rail's M9 pins. The block's static IR budget runs from the
bump to the cells: 2.4% at the workload's power, which is 3% at 1.25 times
that power. Drop in the package and the chip's bump distribution comes on top
and is the chip's. The chip routes nothing over the L, whose M8 and M9 carry
the block's power meshes.

.. list-table::
   :header-rows: 1

   * - Rail
     - Current at 0.63 V (estimate)
     - At 1.25 times
   * - ``VDD_SW``
     - 150 mA
     - 188 mA
   * - ``VDD``
     - 8 mA
     - 10 mA
   * - ``VSS``
     - 158 mA
     - 198 mA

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
     - Length (target)
   * - 0
     - always-on
     - ``clk_pm``
     - about 20 flops
   * - 1 to 3
     - always-on
     - ``clk_core``
     - at most about 1,000 flops
   * - 4 to 19
     - switched
     - ``clk_core``
     - at most about 1,000 flops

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

The TCP engine goes in the notch, about 170 by 113 um at the block's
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
