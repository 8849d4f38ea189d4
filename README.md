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

**Status: release 1.1 not signed off, one sign-off check open.** The whole
sign-off of run R25 (commit 899e6cd, a clean checkout, `make signoff`)
passed 27 checks and failed `rtl`, whose RTL reader cannot map two register
arrays that now have a clock gate for each entry (see [Open
items](#open-items)). Every own check passed on the same layout, and every
release 1.1 target is met there. Release 1.0.1 (R15) stays the signed-off
layout, and builds from its commit.

**RTL freeze.** The RTL and power intent were frozen at commit c0fdff2.
Release 1.1 changed the RTL after the freeze for reasons from the records:
the enable holds were the largest class of cells (records R16 and R10,
changed in R22), and the window stage needed the placer's buffers (record
R18, changed in R21 and R24f).

## Targets and results

Figures are from the sign-off command at SS (0.63 V, 100 C) with the
kit's OCV unless stated. Each names its run (records in `runs/`). R25 is the
sign-off run of commit 899e6cd, R15 that of release 1.0.1 and R13 that of
release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup, functional and rail-off | 714 ps, and for release 1.1 no less than 1.0's +8.4 ps at SS | met, +11.4 ps at SS, +71.2 ps at TT, +91.8 ps at FF (1.0.1: +11.5 at SS) | R25 |
| Hold, every mode and corner | 0 ps | met, +8.8 ps worst (FF), +14.2 ps at TT, +24.9 ps at SS | R25 |
| Shift mode (10 ns) | setup and hold | met, +4,356.7 ps setup and +8.8 ps hold worst | R25 |
| Ingress and drain port budgets | 250 ps and 360 ps | met (inside the setup figures) | R25 |
| Handshake crossings | 5 ns, synchronized | crossings check 11 of 11 | R25 |
| Clock slew, every pin of every clock net | 60 ps at every corner (SDC clock-path limit) | 58.1 ps at SS, 53.2 ps at TT, 51.4 ps at FF | R25, route gate |
| Enable setup at the clock gates | 0 ps | +72.8 ps worst of 117 gates (flow's final timing at SS) | R25 |
| SLVT share | at most 25% of cells | 20.58% | R25 own checks |
| Static IR drop, `VDD` | 2.4% at the workload, release 1.1 aims at 2.2% | 1.04% (6.57 mV) | R25 |
| Static IR drop, `VDD_SW` | 2.4% at the workload, release 1.1 aims at 2.2% | 1.57% (9.89 mV) | R25 |
| Static IR drop, `VSS` | 2.4% at the workload, release 1.1 aims at 2.2% | 1.44% (9.08 mV) | R25 |
| Power at the workload | release 1.1: below 1.0's 243.9 mW at SS | met, 231.5 mW at SS (1.0.1: 249.7 mW) | R25 |
| Die area | at most 84,700 um2 | 84,681 um2 (356.4 by 237.6 um) | R25 |
| Router DRC markers, DRC deck, LVS | 0, pass, pass | 0 after the routed repair; DRC deck 3 of 3, LVS 7 of 7 | R25 |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | R25 bench |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | R25 bench |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | R25 bench |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, and 18 of 20 in control | R25 |
| Coverage | 90% of lines and branches | met, 100% and 100% with listed exclusions | R25 |
| Placed cells | at most 160,000; release 1.1: at most 100,000 | met, 93,772 without taps and fill (1.0.1: 112,365), 71,678 synthesized | R25 |

The planned size of about 80,000 cells was an estimate made before the
first synthesis. Sixteen contexts is the smallest size the specification
allows (record R01). Release 1.1 took the count from 112,365 to 93,772 and
the power from 249.7 to 231.5 mW, mostly through clock gates designed in
the RTL on wide register groups (R22): registers now draw 18.8 mW against
29.9. Record R24 gives the cells by kind and the power by group against
R13 and R15.

## Building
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
| `make views` | the hand-off views of the final layout (GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode, UPF). All but the GDS are read back: the abstract by the layout tool, the Liberty models and the netlist with SPEF by the timer, the power netlist against the UPF's domains, and the UPF onto the power netlist (domains, supplies, no switch, isolation) by the layout tool |
| `make check-views-pg-fault`, `make check-views-upf-fault` | the power netlist and UPF read-backs on their bad inputs (a switched cell's power pin on `VDD`, a switched domain of the data banks alone); each must fail |
| `make check-route` | the route gate: macros, supplies, wiring, router markers, constraints and slack, held against `signoff/pending` |
| `make check-window-flags` | each of the eight copies of the write path's window flags has a driver of its own, in the synthesized and the final netlist |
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
switched region passes a clamp. E2 takes its switched cells from the final
database: the members of the `PD_SW` group, which must be exactly the cells
with a signal pin on `VDD_SW` (78,881 in R25, 175 of them named outside
`u_switched` by layout). The domains check holds every cell's supply pins
to its domain and to the M1 rails under them, clamps included, and the
supply via check finds every same-net overlap of adjacent grid layers that
a cut fits in and fails where one has no via.

Each of these was seen to fail on a bad input in R15, and again in R25: `make
check-e2-fault` turns the output valid clamp into an OR (E2 fails at cycle
14 on an unknown `drain_tvalid`), `make check-e2-cells-fault` leaves the
first switched cell named outside `u_switched` out of the list and out of
the group in a copy of the database, `make check-e3-fault` removes a clamp,
`make check-domains-fault` moves a clamp onto a switched row, and `make
check-supply-vias-fault` removes one `VSS` via stack. The other own checks
passed on R25: scan shift through all 20 chains, the four-state reset run,
SLVT share (20.58%), the floorplan check (15 items, and the utilization at
the floorplan listed as open), the route gate (36 of 36, clock slew at every
pin of every clock net included) and the equivalence proof of the final
netlist. The floorplan check reports an item listed under its own name in
`signoff/pending` as open, and fails on it once the row is taken out.

The domains check also places every clock gate: the switched domain's own
gate in `PD_AO`, and each enable gate in the domain of the tree it sits in.
`make check-domains-gate-fault` takes the first enable gate of the switched
tree out of `PD_SW` in a copy of the database, and the check must then name
that gate.

## Release

### 1.0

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

### 1.0.1

Release 1.0.1 corrects 1.0's own checks and grid. E2 takes the switched
cells from the power domain in the final database, the domains check holds
every clamp and always-on cell to `VDD`/`VSS` rows and pins, and the grid
puts a via on every same-net supply overlap that can take a cut (R14).
Closing timing on the new grid needed the slow-corner clock tree of R17,
so 1.0.1 also carries the SDC's 60 ps clock-path limit. Its layout was made
from a clean checkout of commit 557110f and signed off in R15 (SIGNOFF PASS,
28 checks, own checks passing). The recorded figures are in commit 8518e3d.
`make views` on the R15 layout, rebuilt at commit 3a4e345, wrote every
view and read each back, the power netlist and the UPF included (R23). The
Liberty models came within 0.6 ps of the netlist at the port. The release bars
were not run on R15.

### 1.1

Release 1.1 (area and power recovery) gates the enable holds of wide
register groups in the RTL (R22), selects the window stage's outputs by its
flags in the last gate (R21, R24f), gives every rail end of the grid a via
stack within half a strap pitch (R20b), prices signals read in both phases
in synthesis (R16) and drops the placer's planned buffers (R19b's setting,
judged again at global route in R24). The hand-off views now read back the
power netlist and the UPF too (R23).

Its layout was made from a clean checkout of commit 899e6cd and judged in
R25. It meets every target of 1.1: 93,772 placed cells, 231.5 mW at SS,
+11.4 ps setup at SS, IR drop of at most 1.57%, and the rest as in the table
above. The sign-off command failed one check, `rtl`, so release 1.1 is not
signed off. The figures of R25 are recorded in `runs/signoff.csv`, and the
later commits on main change only documents, the own census script and the
routed repair's further router calls, which leave a route that ends clean
unchanged. A clean clone of commit 1b5aadf ran `.ci/run` with an empty home
folder and passed in 18 minutes, and its final layout equals R25's byte for
byte. `make views` on R25's layout
wrote every view and read each back. The release bars were not run, since a
check is open.

| Release | Commit | Layout and sign-off |
|---|---|---|
| 1.0 | 9b47d51 | R13, SIGNOFF PASS |
| 1.0.1 | 557110f, figures in 8518e3d | R15, SIGNOFF PASS |
| 1.1 | 899e6cd, figures and documents on main after it | R25, 27 checks passed, `rtl` failed |

## Open items

`signoff/pending` lists the `rtl` check of the sign-off command and the
project's own rows. Known weaknesses and checks that stand open:

- the sign-off command's `rtl` check stops in its RTL reader on
  `u_bypass.entries` and `u_config.responses`, unpacked arrays whose
  entries each have a clock gate, which it takes for memories with a write
  clock per word. Written as packed arrays they read, but that layout (R25b)
  ended with 52 router markers along one line and was not signed off. The
  command's equivalence check and the own proof pass on R25;
- three mutants survive the locked testbench in the RTL of 1.1 (context
  table end update, scanner mask clear select, scan-out isolation), listed
  to be tested once the testbench may change;
- the window flag check finds four of the eight flag copies in R25's final
  netlist, since the routed repair rebuilt the others;
- the utilization at the floorplan is 59.8% against the 63% at which the
  outline was sized, since the gated netlist is smaller;
- setup keeps +11.4 ps at SS, and the gated clock tree sits 58.1 ps at its
  worst pin against 60 ps;
- the sign-off command's slew check does not read the SDC's clock-path
  limit, so the 60 ps clock slew rests on the route gate;
- the reset crossings behind each synchronizer's release flop, and the
  pm-side acknowledge register, are listed as 'other' with the command's
  own output quoted as the reason, and are not verified by it (22 reset
  crossings per mode are verified under the scheme 'reset'); shift mode is
  not searched;
- the control mutant of 1.0 (reset value of the scanner's result valid
  bit) is argued equivalent: while the switched reset is held every context
  is disabled, and the next start clears what it could set;
- the drain port's round-robin check assumes that a bypassed segment or a
  register response reaches the arbiter within 32 cycles, which the
  interface specification does not bound, and judges turns only in the
  directed run;
- the equivalence proof holds scan off and leaves the clock crossings to the
  synchronizers, and a changed gate ends it without an answer (exit 2)
  rather than with a counterexample;
- 220 ends of the `VSS` pin rows of banks 2 and 8 overlap an M5 strap without a via, 31 nm wide where a cut needs 35 nm; the DRC deck and LVS passed on the grid (R25);
- the timing models leave out the 5 ns bound and the hold exception on
  `pm_sleep_ack`, which the hand-off SDC carries;
- the UPF's isolation signal `switched_isolate_n` has no net of that name
  in the netlist, so the UPF read-back traces the clamps' enables instead,
  and the scan-out clamps take it ANDed with `scan_mode`, which the single
  isolation strategy does not describe (R23);
- `make views` does not read back the GDS.
