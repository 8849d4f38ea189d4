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

**Status: signed off, with two release 1.1 targets open.** The whole
sign-off of run R15 (commit 557110f, a clean checkout, `make signoff`) ended
in SIGNOFF PASS with 28 checks passed, and the own checks passed on the same
layout. That layout is release 1.0.1, and release 1.1 goes on from it. The
cell count and power targets of release 1.1 are not met and stand in
`signoff/pending` (see [Release](#release)).

**RTL freeze.** The RTL and power intent are frozen at commit c0fdff2. From
there on, an RTL change needs a reason from a sign-off report, a review or a
failing test. None was needed for the closure of R10 to R19.

## Targets and results

Figures are from the sign-off command at SS (0.63 V, 100 C) with the
kit's OCV unless stated. Each names its run (records in `runs/`). R15 is the
sign-off run of commit 557110f, R13 that of release 1.0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup, functional and rail-off | 714 ps, and for release 1.1 no less than 1.0's +8.4 ps at SS | met, +11.5 ps at SS, +100.8 ps at TT, +124.0 ps at FF | R15 |
| Hold, every mode and corner | 0 ps | met, +9.8 ps worst (FF), +17.6 ps at TT, +29.8 ps at SS | R15 |
| Shift mode (10 ns) | setup and hold | met, +4,378.6 ps setup and +9.8 ps hold worst | R15 |
| Ingress and drain port budgets | 250 ps and 360 ps | met (inside the setup figures) | R15 |
| Handshake crossings | 5 ns, synchronized | crossings check 11 of 11 | R15 |
| Clock slew, every pin of every clock net | 60 ps at every corner (SDC clock-path limit) | 53.0 ps at SS, 49.3 ps at TT, 48.5 ps at FF | R15, route gate |
| SLVT share | at most 25% of cells | 21.6% | R15 own checks |
| Static IR drop, `VDD` | 2.4% at the workload | 0.94% (5.9 mV) | R15 |
| Static IR drop, `VDD_SW` | 2.4% at the workload | 2.34% (14.7 mV) | R15 |
| Static IR drop, `VSS` | 2.4% at the workload | 2.38% (15.0 mV) | R15 |
| Power at the workload | release 1.1: below 1.0's 243.9 mW at SS | **not met**, 249.7 mW at SS (244.6 mW best in the trials of R19) | R15, R19 |
| Die area | at most 84,700 um2 | 84,681 um2 (356.4 by 237.6 um) | R15 |
| Router DRC markers, DRC deck, LVS | 0, pass, pass | 0 after the routed repair; DRC deck 3 of 3, LVS 7 of 7 | R15 |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | R15 bench |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | R15 bench |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | R15 bench |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control | R15 |
| Coverage | 90% of lines and branches | met, with listed exclusions | R15 |
| Placed cells | at most 160,000; release 1.1: at most 100,000 | **not met for 1.1**, 112,365 without taps and fill, 87,213 synthesized (105,566 best in R19b) | R15, R19 |

The planned size of about 80,000 cells was an estimate made before the
first synthesis. Sixteen contexts is the smallest size the specification
allows (record R01). The cells that layout adds are accounted by kind in
record R11, and the trials of R16 and R19 took the count to 105,566 at
best, on a layout whose `VDD_SW` drop failed. Power by group for R13, R15
and the trials is in records R15 and R19. The clock tree that meets 60 ps
at SS (R17) costs 3.8 mW more than R13's, which is the main reason R15 uses
more power than release 1.0.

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
| `make views` | the hand-off views of the final layout (GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode, UPF). All but the GDS are read back: the abstract by the layout tool, the Liberty models and the netlist with SPEF by the timer, the power netlist against the UPF's domains, and the UPF onto the power netlist (domains, supplies, no switch, isolation) by the layout tool |
| `make check-views-pg-fault`, `make check-views-upf-fault` | the power netlist and UPF read-backs on their bad inputs (a switched cell's power pin on `VDD`, a switched domain of the data banks alone); each must fail |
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
switched region passes a clamp. E2 takes its switched cells from the final
database: the members of the `PD_SW` group, which must be exactly the cells
with a signal pin on `VDD_SW` (93,775 in R15, 70 of them named outside
`u_switched` by layout). The domains check holds every cell's supply pins
to its domain and to the M1 rails under them, clamps included, and the
supply via check finds every same-net overlap of adjacent grid layers that
a cut fits in and fails where one has no via.

Each of these was seen to fail on a bad input in R15: `make
check-e2-fault` turns the output valid clamp into an OR (E2 fails at cycle
14 on an unknown `drain_tvalid`), `make check-e2-cells-fault` leaves the
first switched cell named outside `u_switched` out of the list and out of
the group in a copy of the database, `make check-e3-fault` removes a clamp,
`make check-domains-fault` moves a clamp onto a switched row, and `make
check-supply-vias-fault` removes one `VSS` via stack. The other own checks
on R15: scan shift through all 20 chains, the four-state reset run, SLVT
share, the floorplan check, the route gate (36 of 36, clock slew at every
pin of every clock net included) and the equivalence proof of the final
netlist.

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

Release 1.1 (area and power recovery) goes on from the R15 layout. Its
records and open targets landed in commit fb6d98b, and a checkout of that
commit or later builds R15's layout. None of
the recovery trials of records R16 and R19 met every target, so the flow of
1.1 builds exactly R15's layout and its sign-off stands. Two targets of 1.1
are not met and stand in `signoff/pending`: at most 100,000 placed cells
(105,566 at best, in R19b) and power below 243.9 mW at SS (244.6 mW at best,
in R19e). Each of those trials failed another limit (`VDD_SW` drop in R19b,
setup and clock slew in R19e). The release bars were not run, since two
targets are open. A clean clone of fb6d98b ran `.ci/run` with an empty
home folder and passed in 15 minutes, and its final layout equals R15's
byte for byte.


## Open items

`signoff/pending` lists the two release 1.1 targets above, the project's own rows. Known weaknesses and checks that stand open:

- `VDD_SW` and `VSS` keep 0.4 mV and 0.1 mV of their 15.1 mV limit at the
  workload (R15), and setup +11.5 ps at SS; small moves of the clock tree's
  buffers decide the drop (R19);
- the sign-off command's slew check does not read the SDC's clock-path
  limit, so the 60 ps clock slew rests on the route gate;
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
- 220 ends of the `VSS` pin rows of banks 2 and 8 overlap an M5 strap without a via, 31 nm wide where a cut needs 35 nm; the DRC deck and LVS passed on the grid (R15);
- the timing models leave out the 5 ns bound and the hold exception on
  `pm_sleep_ack`, which the hand-off SDC carries;
- the UPF's isolation signal `switched_isolate_n` has no net of that name
  in the netlist, so the UPF read-back traces the clamps' enables instead,
  and the scan-out clamps take it ANDed with `scan_mode`, which the single
  isolation strategy does not describe (R23);
- `make views` does not read back the GDS.
