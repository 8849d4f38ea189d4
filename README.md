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

**Status: signed off.** The whole sign-off of run R13 (commit 82a5cc2, a
clean checkout, `make signoff`) ended in SIGNOFF PASS with 28 checks passed
and nothing pending, and the own checks passed on the same layout. Release
1.0 is described under [Release](#release).

**RTL freeze.** The RTL and power intent are frozen at commit c0fdff2. From
there on, an RTL change needs a reason from a sign-off report, a review or a
failing test. None was needed for the closure of R10 to R13.

## Targets and results

Figures are from the sign-off command at SS (0.63 V, 100 C) with the
kit's OCV unless stated. Each names its run (records in `runs/`). R13 is the
sign-off run of commit 82a5cc2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup, functional and rail-off | 714 ps | met, +8.4 ps at SS, +103.7 ps at TT, +132.6 ps at FF | R13 |
| Hold, every mode and corner | 0 ps | met, +9.7 ps worst (FF), +18.0 ps at TT, +26.9 ps at SS | R13 |
| Shift mode (10 ns) | setup and hold | met, +4,383.8 ps setup and +9.7 ps hold worst | R13 |
| Ingress and drain port budgets | 250 ps and 360 ps | met (inside the setup figures) | R13 |
| Handshake crossings | 5 ns, synchronized | crossings check 11 of 11 | R13 |
| Clock-pin slew | 60 ps at TT | 58.7 ps worst (valid macro clock pins) | R13, route gate |
| SLVT share | at most 25% of cells | 17.9% | R13 own checks |
| Static IR drop, `VDD` | 2.4% at the workload | 0.88% (5.5 mV) | R13 |
| Static IR drop, `VDD_SW` | 2.4% at the workload | 2.26% (14.2 mV), 2.83% at 1.25 times | R13 |
| Static IR drop, `VSS` | 2.4% at the workload | 2.04% (12.8 mV), 2.55% at 1.25 times | R13 |
| Power at the workload | none stated | 243.9 mW at SS, the lock's power corner | R13 |
| Die area | at most 84,700 um2 | 84,681 um2 (356.4 by 237.6 um) | R13 |
| Router DRC markers, DRC deck, LVS | 0, pass, pass | 0 after the routed repair; DRC deck 3 of 3, LVS 7 of 7 | R13 |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | R13 bench |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | R13 bench |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | R13 bench |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control | R13 |
| Coverage | 90% of lines and branches | 100% of 1,416 lines and 616 branches, with listed exclusions | R13 |
| Placed cells | about 80,000 planned, at most 160,000 | 112,902 without taps and fill, 87,515 synthesized | R13 |

The planned size of about 80,000 cells was an estimate made before the
first synthesis. Sixteen contexts is the smallest size the specification
allows (record R01), and the cells that layout adds are accounted by kind in
record R11, whose trials to remove the placer's buffering all lost setup on
the routed write path. The corrected plan is about 113,000 placed cells.

Clock gating at synthesis was tried and not adopted (record R10): it saved
3.7 mW of 243.9 and missed setup by 53 ps.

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
| `make own-checks` | scan shift, four-state reset run, SLVT share, floorplan, E2, E3, domains, vias between supply layers, each of E2, E3, domains and vias on its bad inputs, route gate and equivalence, on the final layout |
| `make views` | the hand-off views of the final layout (GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode, UPF), each read back |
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
| `scripts/` | checks of the floorplan, the routed design, isolation (E3), threshold flavours, domains and vias between supply layers, and the bump feed points |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | specification: design plan, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records, pictures and recorded sign-off figures |

## Own checks on the final layout

E2 runs the final netlist through a power cycle in Icarus with every
switched net unknown while off, and E3 checks that every net leaving the
switched region passes a clamp. Both run in `make signoff` on the final
routed netlist and database, and both were seen to fail on a bad input in
R13: `make check-e2-fault` turns the output valid clamp into an OR, and E2
fails at cycle 14 on an unknown `drain_tvalid`; `make check-e3-fault`
removes that clamp from the database, and E3 names the unclamped net and
its two loads. The other own checks on R13: scan shift through all 20
chains, the four-state reset run, the floorplan check, the domains check,
the route gate (27 of 27) and the equivalence proof of the final netlist.

E2 takes its switched cells from the final database: the members of the
`PD_SW` group, which must be exactly the cells with a signal pin on
`VDD_SW`. On R13's layout that is 93,950 cells, 94 of them named outside
`u_switched` (macro clock taps, scan input buffers, the switched scan
enable buffer and repair buffers), and E2 passes with the nets of all of
them forced unknown. `make check-e2-cells-fault` leaves macro clock tap 0
out of the list, and out of the group in a copy of the database, and both
must fail. The domains check also holds every cell's supply pins to its
domain and to the M1 rails under them, clamps included, and `make
check-domains-fault` moves a clamp onto a switched row, where the check
must fail. Both checks and their bad inputs were run on R13's final
database outside a sign-off run, and the next sign-off runs them in
`make own-checks`.

## Release

Release 1.0 is commit 9b47d51, which records the figures of run R13. R13
was made from a clean checkout of 82a5cc2. Between the two only documents,
the recorded figures and two own-check targets changed, so a checkout of
9b47d51 builds the same layout (the flow repeats exactly). From that
checkout, `make signoff` builds the layout and judges it, and `make views`
writes the hand-off views into `build/flow/views`. In R13 every view was
read back: the LEF abstract by the layout tool, the timing models at SS, TT
and FF and the netlist with its SPEF by the timer. The release bars were
run with `signoff run signoff/granadilla_rab.toml --release` on the R13
build at 9b47d51, and ended in SIGNOFF PASS with 29 checks passed, the recorded figures among them (74 minutes).

## Open items

`signoff/pending` is empty. Known weaknesses and checks that stand open:

- setup closes at +8.4 ps at SS, on the write path's lane selection, and
  `VDD_SW` keeps 0.9 mV of its 15.1 mV limit at the workload;
- the reset crossings behind each synchronizer's release flop, and the
  pm-side acknowledge register, are listed as 'other' with the command's
  own output quoted as the reason, and are not verified by it (22 reset
  crossings per mode are verified under the scheme 'reset'); shift mode is
  not searched;
- one control mutant survives (reset value of the scanner's result valid
  bit), argued equivalent: while the switched reset is held every context is
  disabled, and the next start clears what it could set;
- the drain port's round-robin check assumes that a bypassed segment or a
  register response reaches the arbiter within 32 cycles, which the
  interface specification does not bound, and judges turns only in the
  directed run;
- the equivalence proof holds scan off and leaves the clock crossings to the
  synchronizers, and a changed gate ends it without an answer (exit 2)
  rather than with a counterexample;
- the via copying of the power grid covers full crossings only; 566 partial
  `VSS` overlaps between M8 and M9 and 84 between M5 and M6 carry no via,
  with sign-off's grid, LVS and DRC checks passing on the result;
- 112,902 placed cells against the estimate of about 80,000 (record R11);
- the hand-off power netlist and UPF are not read back, and the timing
  models leave out the 5 ns bound and the hold exception on
  `pm_sleep_ack`, which the hand-off SDC carries.
