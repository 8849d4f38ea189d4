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

![Floorplan with the spare islands](runs/spares.png)

**Status: release 1.3 signed off.** Run R33 (a clean checkout of ddd25b1,
`make signoff`) rebuilt release 1.2's layout, equal to R31's byte for byte,
and signed it off (SIGNOFF PASS, 28 checks passed), then applied release
1.3's metal-only change to that database and signed it off under its own
configuration (SIGNOFF PASS, 29 checks passed, the frozen check among them).
Every own check of both passed. See [Open items](#open-items) for what stays
open.

**RTL freeze.** The RTL and power intent were frozen at commit c0fdff2.
Release 1.1 changed the RTL after the freeze for reasons from the records:
the enable holds were the largest class of cells (records R16 and R10,
changed in R22), and the window stage needed the placer's buffers (record
R18, changed in R21 and R24f), and two register arrays were written as
packed arrays so that the sign-off command's RTL reader maps them (R25,
changed in R26). Release 1.2 clocks the drain port register through twelve
clock gates, because R29's worst path ran from `drain_tready` to the holds of
that register; the gated port is proved equal to its former form. Release 1.2's RTL and testbench are now
frozen as they stand in `rtl/` and `tb/`. Release 1.3 changes the RTL only as
a patch in `eco/` that make applies to a copy: `ID` reads `0x52414202` and
`POWER` gains the `RESTORED` bit, made in metal and vias with the spare
cells.

## Targets and results

Figures are from the sign-off command at SS (0.63 V, 100 C) with the
kit's OCV unless stated. Each names its run (records in `runs/`). R31 is the
sign-off run of commit 3f86e80 (release 1.2), R29 that of commit 7ebd3c2
(release 1.1), R15 that of release 1.0.1 and R13 that of release 1.0. Release
1.2's own targets are listed below the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup, functional and rail-off | 714 ps; release 1.2 at least +20 ps at SS | met, +23.3 ps at SS, +121.8 ps at TT, +160.4 ps at FF (1.1: +10.1 at SS) | R31 |
| Hold, every mode and corner | 0 ps | met, +3.2 ps worst (FF), +10.0 ps at TT, +21.2 ps at SS (1.1: +8.3 at FF) | R31 |
| Shift mode (10 ns) | setup and hold | met, +4,354.8 ps setup and +3.2 ps hold worst | R31 |
| Ingress and drain port budgets | 250 ps and 360 ps | met (inside the setup figures) | R31 |
| Handshake crossings | 5 ns, synchronized | crossings check 11 of 11 | R31 |
| Clock slew, every pin of every clock net | 60 ps at every corner (SDC clock-path limit); release 1.2 at most 55 ps at SS without splits after routing | 49.2 ps at SS, 38.7 ps at TT, 37.8 ps at FF; no net split by the routed repair (1.1: 58.1 ps at SS) | R31, route gate |
| Enable setup at the clock gates | 0 ps | +29.9 ps worst of 130 gates, at a drain port gate (flow's final timing at SS) | R31 |
| SLVT share | at most 25% of cells | 21.71% | R31 own checks |
| Static IR drop, `VDD` | 2.4% at the workload, release 1.2 aims at 2.2% | 1.00% (6.32 mV) | R31 |
| Static IR drop, `VDD_SW` | 2.4% at the workload, release 1.2 aims at 2.2% | 1.96% (12.3 mV) | R31 |
| Static IR drop, `VSS` | 2.4% at the workload, release 1.2 aims at 2.2% | 2.22% (14.0 mV), over release 1.2's aim by 0.02 points (1.1: 1.63%) | R31 |
| Power at the workload | release 1.2: at most 1.1's 231.1 mW at SS, spares included | met, 229.9 mW at SS | R31 |
| Die area | at most 84,700 um2 | 84,681 um2 (356.4 by 237.6 um) | R31 |
| Router DRC markers, DRC deck, LVS | 0, pass, pass | 0 after the routed repair; DRC deck 3 of 3, LVS 7 of 7 | R31 |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | R31 bench |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | R31 bench |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | R31 bench |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control | R31 |
| Coverage | 90% of lines and branches | met, 100% and 100% with listed exclusions | R31 |
| Placed cells | at most 160,000; release 1.2 at most 95,839, spares included | met, 87,478 without taps and fill, 910 spares among them (1.1: 95,839), 70,550 synthesized | R31 |

Release 1.3's targets, in the change's own configuration, against R31
(release 1.3 and release 1.2 from R33, a clean build of both):

| Figure | Release 1.3 | R33, release 1.3 | R31 (R33, release 1.2) |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0 each, 39 nets rerouted | - |
| Base layers, pins, outline | unchanged | frozen check 7 of 7; 19 base layers of the GDS equal, M1 and V0 among them | - |
| Setup at SS, functional and rail-off | at least +20 ps | +23.3 ps (+21.3 ps through the change's pins in the flow's timing) | +23.3 ps |
| Hold, every mode and corner | at least 0 ps | +3.2 ps (FF), +8.3 ps (TT), +22.2 ps (SS) | +3.2, +10.0, +21.2 ps |
| Clock slew at SS | at most 55 ps | 49.2 ps (route gate), 30.7 ps (sign-off) | 49.2 ps |
| Power at the workload at SS | at most 230.0 mW | 229.93 mW | 229.93 mW |
| SLVT, IR, die area, E1 to E3, shift, latency, throughput, crossings, DRC, LVS | as the locked limits and 1.2 | met, as 1.2 (IR 2.22% worst, crossings 11 of 11, DRC 3 of 3, LVS 7 of 7) | met |

Release 1.2's own targets, against R29:

| Figure | Release 1.2 | R31 | R29 |
|---|---|---|---|
| Global route overflow before any repair | 0 tracks | 0 (0 after the repair too) | about 786 |
| Hold repair buffers | at most 3,000 | 1,502 | 6,026 |
| Spare cells | about 1% of placed cells | 910 (767 switched, 143 always-on) | none |
| Window flag copies in the final netlist | 8 of 8 | 8 of 8 | 7 of 8 |

The planned size of about 80,000 cells was an estimate made before the
first synthesis. Sixteen contexts is the smallest size the specification
allows (record R01). Release 1.1 took the count from 112,365 to 95,839
and the power from 249.7 to 231.1 mW, mostly through clock gates designed
in the RTL on wide register groups (R22): registers now draw 18.9 mW against
29.9. Record R24 gives the cells by kind and the power by group of R25
against R13 and R15, and record R26 to R29 those of R29. Release 1.2 took
the count to 87,478 with 910 spares in it, mostly by repairing hold once on
the routed design (record R30).

## Building

The flow is driven by make. Every stage writes its own database under
`build/flow/STAGE/` and reruns only when the hash of its inputs changes.
Thread counts and cores are pinned, so a rerun gives the same layout.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement |
| `make final` | scan stitching, clock tree, global and detailed routing, the repair on the routed design, fill and extraction |
| `make all` | the final layout, its GDS, pictures and the bump feed points for IR analysis |
| `make signoff` | everything above from a clean build, then the sign-off command and the own checks, for release 1.2 and then for release 1.3's change on its database; `SIGNOFF_ARGS=--record` records the figures |
| `make own-checks` | scan shift, four-state reset run, SLVT share, floorplan, E2, E3, domains, vias between supply layers, each of E2, E3, domains and vias on its bad inputs, route gate, equivalence, window flag copies, the spare cells and the base-layer GDS compare on their bad inputs, on the final layout |
| `make views` | the hand-off views of the final layout (GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, SDC of each mode, UPF). All but the GDS are read back: the abstract by the layout tool, the Liberty models and the netlist with SPEF by the timer, the power netlist against the UPF's domains, and the UPF onto the power netlist (domains, supplies, no switch, isolation) by the layout tool |
| `make check-views-pg-fault`, `make check-views-upf-fault` | the power netlist and UPF read-backs on their bad inputs (a switched cell's power pin on `VDD`, a switched domain of the data banks alone); each must fail |
| `make check-route` | the route gate: macros, supplies, wiring, router markers, constraints and slack, held against `signoff/pending` |
| `make check-window-flags` | each of the eight copies of the write path's window flags has a driver of its own, in the synthesized and the final netlist |
| `make hold-census` | the hold buffers of the final layout counted by the family of the hold path each one serves, with the slack each path would have without them (`HOLD_DB` picks another stage's database); fails when a buffer fits no family |
| `make spare-cells`, `make check-spare-cells-fault` | the spare cells of the final layout by domain, island, cell and place, checked for ties, fixed placement, domain, clock and open outputs; and the check on a copy with one input off its tie and one with a switched spare in the always-on strip, each of which must fail |
| `make gds-base-compare GDS_A=... GDS_B=...`, `make check-gds-base-fault` | two GDS files compared on every layer that a metal-only fix must leave alone; and the compare of the final GDS against itself and a copy with changed metal, which must pass, and against a copy with one flop moved by a site, which must fail |
| `make equiv` | the final netlist proved equal to the RTL |
| `make equiv-drain-port` | the drain port with its clock-gated register proved equal to its enable-hold form |
| `make check-ordering`, `make check-ordering-fault` | the testbench on the RTL with a bound check that no drain read uses a byte whose bank write is still in flight; and the same on a copy of the RTL whose banks 12 to 15 write one edge late, which must fail |
| `make bench` | the testbench in the four-state simulator; fails unless its log ends in BENCH PASS |
| `make bench-sizes` | the testbench at 64 and 80 contexts |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make ci` | the continuous-integration checks |
| `make eco-src` | copies of `rtl/`, `tb/` and `tests/` under `build/eco/src` with release 1.3's patches from `eco/` applied |
| `make eco-synth`, `make eco-layout`, `make eco-gds` | synthesis of the patched RTL (the equivalence reference), the change list applied to release 1.2's final database with the touched nets routed again, and its GDS |
| `make eco-own-checks` | on the changed layout: the spares against the change list, the base-layer compare with release 1.2's GDS and the list of changed masks, E3, domains, route gate, equivalence with the patched RTL and its fault on release 1.2's netlist, E2 with the new register reads and its fault on release 1.2's netlist, scan shift with the scan-out isolation fault, and the testbench's mutants of the patched RTL |
| `make eco-views` | the hand-off views of the changed layout, read back as release 1.2's |

The test command is `make ci`. `.ci/run` installs the packages it needs and
calls it. It runs sign-off of the sources, testbench and coverage, the
ordering check and its fault target, the mutants, the flow through routing
(which stops before detailed routing on any global route overflow), early sign-off of the placement, the
floorplan check, the route gate and the equivalence proof. For release 1.3
it runs the patched testbench with coverage and mutants, applies the change to
the final database and checks its spares, runs the route gate on it and proves
its netlist equal to the patched RTL.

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
| `eco/` | release 1.3's change: patches of the RTL, testbench and own tests, the change list and its stage script, the spare flop's register name, the mutants of the patched RTL, and the design description of the patched copies |
| `model/` | protocol models |
| `constraints/` | the SDC for the functional, rail-off and shift modes |
| `flow/` | one script per layout stage, and its settings |
| `tools/` | everything specific to the team's tools, with their hooks |
| `scripts/` | checks of the floorplan, the routed design, isolation (E3), threshold flavours, domains and vias between supply layers, and the bump feed points |
| `signoff/` | sign-off configurations of release 1.2 and of release 1.3's change, locked limits, bump feed points and open items |
| `doc/` | specification: design plan, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records, pictures and recorded sign-off figures |

## Own checks on the final layout

E2 runs the final netlist through a power cycle in Icarus with every
switched net unknown while off, and E3 checks that every net leaving the
switched region passes a clamp. E2 takes its switched cells from the final
database: the members of the `PD_SW` group, which must be exactly the cells
with a signal pin on `VDD_SW` (74,368 in R31, 867 of them named outside
`u_switched` by layout). The domains check holds every cell's supply pins
to its domain and to the M1 rails under them, clamps included, and the
supply via check finds every same-net overlap of adjacent grid layers that
a cut fits in and fails where one has no via.

Each of these was seen to fail on a bad input in R15, and again in R25, R29 and R31: `make
check-e2-fault` turns the output valid clamp into an OR (E2 fails at cycle
14 on an unknown `drain_tvalid`), `make check-e2-cells-fault` leaves the
first switched cell named outside `u_switched` out of the list and out of
the group in a copy of the database, `make check-e3-fault` removes a clamp,
`make check-domains-fault` moves a clamp onto a switched row, and `make
check-supply-vias-fault` removes one `VSS` via stack. The other own checks
passed on R31: scan shift through all 20 chains, the four-state reset run,
SLVT share (21.71%), the floorplan check (15 items, and the utilization at
the floorplan listed as open), the route gate (39 of 39, clock slew at every
pin of every clock net and the 55 ps bound at SS included), the equivalence
proof of the final netlist, the eight window flag copies, the 910 spare cells
and the base-layer GDS compare, each of the last two with its bad inputs. The floorplan check reports an item listed under its own name in
`signoff/pending` as open, and fails on it once the row is taken out.

The domains check also places every clock gate: the switched domain's own
gate in `PD_AO`, and each enable gate in the domain of the tree it sits in.
`make check-domains-gate-fault` takes the first enable gate of the switched
tree out of `PD_SW` in a copy of the database, and the check must then name
that gate.

Release 1.3's own checks run on the changed layout (`make eco-own-checks`).
The spare check reads the change list, holds each used spare's pins to it and
every other spare to its ties, and fails on the unchanged layout. The
equivalence proof, E2 and the scan shift each have a fault target that must
fail: release 1.2's netlist against the patched RTL, E2 on release 1.2's
netlist (which fails on the `ID` read and the first `POWER` reads alone), and
the scan shift on a copy of the netlist whose scan-out isolation has its
`scan_mode` term tied low.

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

A first layout, made from a clean checkout of commit 899e6cd and judged in
R25, met every target of 1.1, but the sign-off command's `rtl` check could
not read two register arrays whose entries now each have a clock gate. Written
as packed arrays they read, and their new layout was routed clean after three
changes found at the causes (record R26 to R29): M6 doubled over the valid
group for `VDD_SW` alone, which gives half of the supply's M6 tracks over the
valid macros, the one horizontal layer there, back to the east banks' data
(R26a, R26g); long wires on late paths
and data nets over their slew limit moved to M6 and M7 in the routed repair
(R26f, R28c); and clock nets near the slew limit split by a copy of their
driver (R28c).

Its layout was made from a clean checkout of commit 7ebd3c2 and judged in
R29: SIGNOFF PASS with 28 checks passed, and every own check passed. It meets every target of 1.1: 95,839 placed cells, 231.1 mW at SS, +10.1 ps setup at SS, IR drop of at most 1.76%, clock slew of at most 58.1 ps, and the rest of 1.1's targets. The figures of R29 were recorded in `runs/signoff.csv` at commit 06a481f,
and the later commits on main change only documents. A clean clone of commit 7ebd3c2 ran `.ci/run` with an empty home folder and passed in 16 minutes, and its final layout equals R29's byte for byte.
`make views` on R29's layout wrote every view and read each back, the power
netlist and the UPF included, with the timing models within 0.4 ps of the
netlist at the ports. The release bars were run with `signoff run --release` on the R29 build at
commit 06a481f and ended in SIGNOFF PASS with 29 checks passed, the recorded
figures among them (67 minutes).

### 1.2

Release 1.2 (margin and routability) moves the valid group to the core's east
edge and the east bank pairs beside the always-on strip, so that no bank's
data crosses a macro group, and the global route has no overflow before or
after its repair; detailed routing now starts only from an empty congestion
report (record R30). Hold is repaired once, on the extracted routed design,
padding only the ends that miss, which took the hold buffers from 6,026 to
1,502. The clock tree is built to 55 ps at SS with its enable gates beside
their registers and long nets split before detailed routing, never after.
The drain port register is clocked through twelve gates beside its pins, and
`drain_tready` enters at the middle of the drain row. The window flag gates
are kept, and their check is an own check. 910 spare cells stand in fixed
islands in both domains for metal-only fixes (design plan, Spare cells), with
a check of their ties and places and a compare of two GDS files on the layers
that such a fix must leave alone. A check bound into the testbench holds every
drain read after the bank writes it relies on (`make check-ordering`).

Its layout was made from a clean checkout of commit 3f86e80 and judged in
R31: SIGNOFF PASS with 28 checks passed, and every own check passed. The
figures of R31 are recorded in `runs/signoff.csv`. `make views` on R31's layout wrote every view and read each back, the power
netlist and the UPF included, with the timing models within 0.5 ps of the
netlist at the ports. A clean clone of commit ae778ad ran `.ci/run` with an
empty home folder and passed in 14 minutes, and its final layout equals R31's
byte for byte. The release bars were run with `signoff run --release` on the
R31 build at commit 3f86e80 with R31's recorded figures, and ended in SIGNOFF
PASS with 29 checks passed, the recorded figures among them (86 minutes).

### 1.3

Release 1.3 is register revision 2 of the Granadilla-RAB interface
specification (section Registers): `ID` reads `0x52414202`, whose low byte is
the layout revision, and `POWER` bit 2 (`RESTORED`) tells software that the
switched rail was cycled, so every context must be started again. It is a
metal-only change on release 1.2's base layers, built as the design plan
describes (section Metal-only change): release 1.2's RTL, testbench and
scripts stay as they are, `eco/` holds the patches of copies of the RTL,
testbench and own tests, the change list and its stage script, and the
change has its own sign-off configuration, `signoff/granadilla_rab_eco.toml`,
with the locked limits, a frozen table against release 1.2's final layout and
its own goals. Record R32 gives the change list and the checks on it.

The change uses 7 of the 910 spares, all in always-on island 4 beside the
configuration unit's read data registers: both `NAND2x1`, both `INVx1`, the
`AO22x1`, the `OAI21x1` and the flop, with the island's tie high. It moves 25
pins, adds 7 nets and routes 18 nets again; M2 to M7 and V1 to V6 change,
and M1, V0, V7, M8, M9 and every base layer stay as they were. The other 903
spares (767 switched, 136 always-on) stay tied with open outputs. The flag's
flop is off the scan chains, as every spare is, so it is the one register
that shift cannot test.

The patched testbench predicts bit 2 in its reference model and adds eight
tests (`id`, `restored`, `late_answer`, `malformed_power`, `off_reads`,
`same_cycle`, `head_positions`, `end_restart`) and a port monitor over every
test that each restore is reported once before the next `rst_core_n`. The
one-cycle sweep of `same_cycle` hits the restore's own cycle at 1 of its 9
points. `make eco-mutants` sees the new tests fail on nine mutants of the
patched RTL (the set dropped, the clear not gated by status, the clear at the
answer, the read winning over the restore, the old `ID`, three scanner mask
selects and a start that keeps `END`).

Both releases were built from a clean checkout of commit ddd25b1 and judged
in R33: SIGNOFF PASS for release 1.2 (28 checks) and for the change (29
checks), and every own check of both passed (record R33). The figures of both
are recorded in `runs/signoff.csv`. `make eco-views` on the change's layout
(R32c, equal to R33's byte for byte) wrote every view and read each back, the
power netlist and the UPF included, with the timing models within 0.5 ps of
the netlist at the ports. Clean clones of commits ddd25b1 and c5e071f ran `.ci/run` with an empty
home folder and passed in 24 minutes each, beside R33 and the release bars. The release bars
were run with `signoff run signoff/granadilla_rab_eco.toml --release` on the
R33 build with R33's recorded figures (commit 098fb1f), and ended in SIGNOFF
PASS with 30 checks passed, the recorded figures among them (95 minutes).

| Release | Commit | Layout and sign-off |
|---|---|---|
| 1.0 | 9b47d51 | R13, SIGNOFF PASS |
| 1.0.1 | 557110f, figures in 8518e3d | R15, SIGNOFF PASS |
| 1.1 | 7ebd3c2, figures and documents on main after it | R29, SIGNOFF PASS, 28 checks |
| 1.2 | 3f86e80, figures and documents on main after it | R31, SIGNOFF PASS, 28 checks |
| 1.3 | ddd25b1, figures and documents on main after it | R33, SIGNOFF PASS for release 1.2 (28 checks) and release 1.3 (29 checks) |

## Open items

`signoff/pending` lists the project's own open rows. Known weaknesses and
checks that stand open:

- `VSS` drops 2.22% at the workload, 0.02 points over release 1.2's aim of
  2.2% (the limit is 2.4%), at valid macro 3 on the group's east end, 23 um
  from the nearest `VSS` bump column; no change aimed at it alone was tried;
- hold at FF keeps +3.2 ps (1.1: +8.3 ps), since hold repair now pads only
  the ends that miss its 8 ps margin and sign-off reads about 3 ps less than
  the flow;
- the registers of banks 14 and 15 stand 70 to 89 um from their pins, west of
  bank 12, since their line data and gather lie at the bend; no wire of
  theirs crosses a macro group;
- 778 of the 1,502 hold buffers sit on ingress bus inputs, whose registers
  are clocked about 27 ps after the port's reference register;
- the spare flops are off the scan chains and clocked by their domain's tree,
  so release 1.3's `RESTORED` flop is the one register that shift cannot
  test;
- three mutants that R25's draw found survive the locked testbench, which
  release 1.2's configuration keeps (`signoff/pending`). Release 1.3's
  testbench catches the scanner's mask select (`head_positions`, three of the
  63 select nodes in `make eco-mutants`; a one-off run caught all 33 that the
  locked testbench misses). The context table's end update mutant is argued
  equivalent (the registers it reloads are read only after a load that
  happens anyway) and was not proved so, and the scan-out isolation term is
  equivalent at RTL and caught by the scan shift simulation of release 1.3's
  netlist;
- the equivalence checker proves release 1.3's netlist only with the flag's
  spare flop renamed, in its own copy, to the patched RTL's register name
  (`eco/registers.txt`); with the spare name it ended without an answer;
- the patched testbench's model bounds the handshake lag (48 cycles), the
  request refill after `rst_pm_n` (100 cycles) and the power-up (18 cycles)
  by its own figures, which the interface specification does not give, and
  the sweep's hit of the restore cycle is inferred from its neighbouring
  points under fixed clock phases;
- CI leaves out release 1.3's E2, the scan-out isolation fault and the
  equivalence fault on release 1.2's netlist, which `make signoff` runs;
- the utilization at the floorplan is 59.6% against the 63% at which the
  outline was sized, since the gated netlist is smaller;
- a clock net split on the global routes changes its branches' latency by
  the lighter load alone; that skew was judged only through the layout's
  timing;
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
- 220 ends of the `VSS` pin rows of banks 2 and 8 overlap an M5 strap without a via, 31 nm wide where a cut needs 35 nm; the DRC deck and LVS passed on the grid (R29, 220 such ends again);
- the timing models leave out the 5 ns bound and the hold exception on
  `pm_sleep_ack`, which the hand-off SDC carries;
- the UPF's isolation signal `switched_isolate_n` has no net of that name
  in the netlist, so the UPF read-back traces the clamps' enables instead,
  and the scan-out clamps take it ANDed with `scan_mode`, which the single
  isolation strategy does not describe (R23);
- `make views` does not read back the GDS.
