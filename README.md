# Granadilla-RAB

Granadilla-RAB is the out-of-order TCP reassembly buffer of one port of a
2x200G storage NIC. It takes payload segments from the TCP receive engine in
any order, writes each straight into its connection's ring in sixteen data
banks, tracks the received bytes in eight valid macros, and streams each
connection's bytes to host DMA in sequence order with iSCSI PDU starts
marked. It is one flat ASAP7 block, `granadilla_rab`, clocked at 1.4 GHz. The
datapath and all 24 SRAM macros sit on a switched rail (`VDD_SW`). A small
always-on part keeps the ports, the configuration, the power-manager
handshake and a bypass running while reassembly is off.

![Routed layout](runs/layout.png)

**Status: not signed off.** The whole sign-off (run R09, commit fa75cc2, a
clean checkout) passed 26 checks and failed two. The crossings have been
listed since and pass on that layout. Static IR drop misses on `VDD_SW` and
`VSS` and is open in `signoff/pending`. See [Open items](#open-items).

**RTL freeze.** The RTL and power intent are frozen at commit c0fdff2. From
there on, an RTL change needs a reason from a sign-off report, a review or a
failing test.

## Targets and results

Figures at SS, 0.63 V, 100 C with 5% OCV unless stated, from the sign-off
command unless stated. Each names its run (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, functional and rail-off, setup | 714 ps | met, +0.06 ps worst slack | R09 (fa75cc2) |
| Hold, every mode and corner | 0 ps | met, +9.6 ps worst slack | R09 |
| Ingress input delay | 250 ps | met (inside the setup figure) | R09 |
| Drain output delay | 360 ps | met (inside the setup figure) | R09 |
| Handshake crossings | 5 ns, synchronized | bounded; synchronizers verified by the crossings check | R09, crossings re-run at 087ad28 |
| Clock-pin slew | 60 ps at TT | 58.7 ps worst (valid macro clock pins) | R09, route gate |
| SLVT share | at most 25% of cells | 17.8% | R09 |
| Static IR drop per rail | 2.4% at workload power | **VDD_SW 4.79%, VSS 25.8%** (missed) | R09 layout, bumps of 434f06d |
| Power at the workload | none stated | 243.9 mW at TT | R09 |
| Router DRC markers | 0 | 0; DRC deck and LVS pass | R09 |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | R09 bench |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | R09 bench |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | R09 bench |
| Coverage | 90% of lines and branches | 100% of 1,416 lines and 616 branches, with listed exclusions | R09 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 18 of 20 (R09); 30 of 30 and 19 of 20 with the port-sharing check | R09; mutant run at 2d1cbbe |
| Placed cells | about 80,000 | 115,109 without taps and fill, at 16 contexts (87,515 synthesized) | R09 |

The setup slack leaves no margin. Sixteen contexts is the smallest size the
specification allows, so the cell count cannot be brought nearer 80,000 by
sizing (record R01).

## Building

The flow is driven by make. Every stage writes its own database under
`build/flow/STAGE/` and reruns only when the hash of its inputs changes.
Thread counts and cores are pinned, so a rerun gives the same layout.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement |
| `make final` | scan stitching, clock tree, global and detailed routing, the repair on the routed design, fill and extraction |
| `make all` | the final layout, its GDS, pictures and the bump feed points for IR analysis |
| `make signoff` | everything above from a clean build, then the sign-off command and the own checks; `SIGNOFF_ARGS=--record` records the figures |
| `make own-checks` | scan shift, four-state reset run, SLVT share, floorplan, E2, E3, domains, route gate and equivalence, on the final layout |
| `make check-route` | the route gate: macros, supplies, wiring, router markers, constraints and slack, held against `signoff/pending` |
| `make equiv` | the final netlist proved equal to the RTL |
| `make bench` | the testbench in the four-state simulator |
| `make bench-sizes` | the testbench at 64 and 80 contexts |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make ci` | the continuous-integration checks |

The test command is `make ci`. `.ci/run` installs the packages it needs and
calls it. It runs sign-off of the sources, testbench and coverage, the
mutants, the flow through routing, early sign-off of the placement, the
floorplan check, the route gate and the equivalence proof.

The project needs these tools on the machine: the sign-off command
`signoff`, the team's synthesis, layout, simulation and equivalence tools
(named, with their versions and the steps each one runs, in
`tools/README.rst`), and Verilator, Icarus Verilog, Yosys, OpenROAD and
KLayout. The ASAP7 kit is read where it is installed (`$FLOW_HOME`,
`$PDK_ROOT`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the SRAM models |
| `upf/` | power intent |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | the project's own checks: power cycle on a netlist (E2), reset, scan shift, and generators of deliberate bad inputs |
| `model/` | protocol models |
| `constraints/` | the SDC for the functional, rail-off and shift modes |
| `flow/` | one script per layout stage, and its settings |
| `tools/` | everything specific to the team's tools, with their hooks |
| `scripts/` | checks of the floorplan, the routed design, isolation (E3), threshold flavours and domains, and the bump feed points |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | specification: design plan, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records, pictures and recorded sign-off figures |

## Open items

`signoff/pending` lists what sign-off fails:

- static IR drop: `VDD_SW` 4.79% at the valid macros beside the always-on
  strip and `VSS` 25.8% at the west end of the always-on band, against
  2.4%. The always-on and switched grids carry `VSS` on separate straps,
  and the valid macros are fed only by the M5 straps that cross them.

Known weaknesses and checks that stand open:

- setup closes with +0.06 ps, so the layout has no timing margin;
- the reset crossings are listed with a reason and are not verified by the
  sign-off command;
- one control mutant survives (reset value of the scanner's result valid
  bit), argued equivalent: while the switched reset is held every context is
  disabled, and the next start clears what it could set;
- the drain port's round-robin check assumes that a bypassed segment or a
  register response reaches the arbiter within 32 cycles, which the
  interface specification does not bound, and judges turns only in the
  directed run;
- the equivalence proof holds scan off, leaves the clock crossings to the
  synchronizers, and a changed gate ends it without an answer rather than
  with a counterexample;
- 115,109 placed cells against about 80,000, at the smallest context count.
