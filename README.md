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

<img src="runs/layout_small.png" alt="Routed layout of release 1.3.1 (R35c)">

**Status.** Release 1.3.1 (built from commit 3547cd9, run R35c) is the
signed-off release: SIGNOFF PASS with 28 checks passed, and every own check
passing. It holds release 1.3's function in the sources, with the power
handshake mended so that a reset of `clk_pm` alone no longer clears the
request level that `clk_core` sees, on a new layout. The 1.5 GHz grade
(release 1.4, `clk_core` at 0.666 ns) is being closed. The testbench passes
at 0.714, 0.666, 0.625 and 0.800 ns (R34a), and the path census at 0.666 ns
(R34b) reads -12.6 ps worst at global route, 72 endpoints short, before any
repair on the routes.

## Targets and results

Figures are from the sign-off command at SS (0.63 V, 100 C) with the kit's
OCV unless stated (records in `runs/`). R35c signed off release 1.3.1 from
an empty build folder. The figures of releases 1.2 (R31) and 1.3 (R33) are
given in [doc/releases.rst](doc/releases.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup, functional and rail-off | 714 ps | met, +16.5 ps at SS, +94.7 ps at TT, +134.4 ps at FF (1.2: +23.3 at SS) | R35c |
| Hold, every mode and corner | 0 ps | met, +3.8 ps worst (FF), +15.0 ps at TT, +23.8 ps at SS (1.2: +3.2 at FF) | R35c |
| Shift mode (10 ns) | setup and hold | met, +4,278.5 ps setup and +3.8 ps hold worst | R35c |
| Ingress and drain port budgets | 250 ps and 360 ps | met (inside the setup figures); port registers within 16.9 ps of the mean clock arrival (35.7 ps allowed) | R35c |
| Handshake crossings | 5 ns, synchronized | crossings check 11 of 11 | R35c |
| Clock slew, every pin of every clock net | 60 ps at every corner (SDC clock-path limit); the tree aims at 55 ps at SS | 52.9 ps at SS, 43.2 ps at TT, 40.5 ps at FF; no net split by the routed repair (1.2: 49.2 ps at SS) | R35c route gate |
| Enable setup at the clock gates | 0 ps | +17.5 ps worst of 129 gates, at a drain port gate (flow's final timing at SS) | R35c |
| SLVT share | at most 25% of cells | 19.39% | R35c own checks |
| Static IR drop, `VDD` | 2.4% at the workload, release 1.2 aimed at 2.2% | 1.20% (7.53 mV) | R35c |
| Static IR drop, `VDD_SW` | 2.4% at the workload, release 1.2 aimed at 2.2% | 1.96% (12.3 mV) | R35c |
| Static IR drop, `VSS` | 2.4% at the workload, release 1.2 aimed at 2.2% | 2.22% (14.0 mV), over release 1.2's aim by 0.02 points | R35c |
| Power at the workload | release 1.2 aimed at 1.1's 231.1 mW at SS, spares included | 229.2 mW at SS (1.2: 229.9 mW) | R35c |
| Die area | at most 84,700 um2 | 84,681 um2 (356.4 by 237.6 um) | R35c |
| Router DRC markers, DRC deck, LVS | 0, pass, pass | 0 after the routed repair; DRC deck 3 of 3, LVS 7 of 7 | R35c |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | R35c bench |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | R35c bench |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | R35c bench |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control | R35c |
| Coverage | 90% of lines and branches | met, 100% and 100% with listed exclusions | R35c |
| Placed cells | at most 160,000 | met, 88,573 without taps, fill and macros, 923 spares among them (1.2: 87,478), 70,079 synthesized | R35c |

## Building

The flow is driven by make. Every stage writes its own database under
`build/flow/STAGE/` and reruns only when the hash of its inputs changes.
Thread counts and cores are pinned, so a rerun gives the same layout.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement |
| `make final` | scan stitching, clock tree, routing, the repair on the routed design, fill and extraction |
| `make all` | the final layout, its GDS, pictures and the bump feed points for IR analysis |
| `make signoff` | all of it from a clean build, then the sign-off command and the own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, UPF), all but the GDS read back |
| `make bench`, `make bench-sizes` | the testbench, which must end in BENCH PASS, and the same at 64 and 80 contexts |
| `make bench-period` | every testbench run of `design.json` at 0.714, 0.666, 0.625 and 0.800 ns (`BENCH_PERIODS`) |
| `make census`, `make census-power` | setup slack by path class, and workload power, of a placed or routed stage (record R34b) |
| `make named-mutants` | nine mutants of the RTL (`tests/mutants`), each of which its named tests must fail |
| `make check-handshake-skew` | the power handshake's modules with each crossing delayed against its pair, each reset alone and both (`tests/handshake_skew`); `check-handshake-skew-fault` must see it fail on the request synchronizer cleared by `rst_pm_n` alone |
| `make equiv` | the final netlist proved equal to the RTL |
| `make model` | the protocol models (Debian package `rumur`) |

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the sources, testbench, coverage and mutants, the whole testbench
at 0.666 ns, the ordering check, the handshake bench with skewed crossings
and its fault, the named mutants, the flow through routing with early sign-off of the
placement, the floorplan check, the route gate, the equivalence proof and
the scan isolation check. On a clean clone of 3547cd9 with an empty
`HOME`, `.ci/run` passed in 47 minutes (2,818 s) on five cores with
`CI_CORES=4`, while R35c ran on the same machine, and a clean clone of
d28f9e3 passed in 43 minutes (2,565 s) on eight cores. High effort in the
layout tool makes the flow's part longer than before (1,665 s on 7f8b2b0).

The `clk_core` period is the make variable `CORE_PERIOD_PS`, whose default
is the limits' period (714 ps today). The constraints read it and every
stage key holds it, so `make groute CORE_PERIOD_PS=666` builds the layout for
0.666 ns. The locked limits stay at 0.714 ns until the second part of
release 1.4. The testbench holds at any period (record R34a).

A metal-only change on a released layout is made with the change stage in
`eco/`, whose list format is given in [eco/README.rst](eco/README.rst).
Release 1.3's change list, register names and patches are kept in
`eco/release_1.3/`, outside the build and CI. Release 1.3.1's layout does
not need them, and they run at commit ddd25b1 (`make eco-build` and `make
eco-own-checks` there).

The project needs the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst)), and Verilator, Icarus Verilog, Yosys,
OpenROAD and KLayout. The ASAP7 kit is read where it is installed
(`$FLOW_HOME`, `$PDK_ROOT`).

## Own checks

`make own-checks` runs the project's own checks on the final layout: scan
shift through the 20 chains, the four-state reset run (on the RTL), SLVT
share, floorplan, E2 power cycle, E3 clamps, domains, vias between supply
layers, route gate, equivalence, window flag copies, spare cells and the
base-layer GDS compare. Nine fault targets feed them bad inputs on which they
must fail. [doc/releases.rst](doc/releases.rst), section Own checks, gives
what each check reads and each fault target.

## Releases

The history of each release is given in [doc/releases.rst](doc/releases.rst).
The locked limits are the same file at every commit below.

| Release | Commit | Signed off | `clk_core` | Built from a clean checkout of | Judged against |
|---|---|---|---|---|---|
| 1.0 | 9b47d51 | R13 | 0.714 ns | 9b47d51, `make signoff` | locked limits |
| 1.0.1 | 557110f, figures in 8518e3d | R15 | 0.714 ns | 557110f, `make signoff` | locked limits |
| 1.1 | 7ebd3c2, figures in 06a481f | R29 | 0.714 ns | 7ebd3c2, `make signoff` | locked limits |
| 1.2 | 3f86e80 | R31, R33 | 0.714 ns | ddd25b1, `make signoff` (1.2 first) | locked limits |
| 1.3 | ddd25b1 | R33 | 0.714 ns | ddd25b1, the same run (change on 1.2's database) | locked limits, frozen table, own goals (`signoff/granadilla_rab_eco.toml` at ddd25b1) |
| 1.3.1 | 3547cd9, figures in 4539068 | R35c | 0.714 ns | 3547cd9, `make signoff` | locked limits |
| 1.4, in progress | main | not yet | 0.666 ns aimed | main, `make ci` | locked limits (0.714 ns) until its second part |

## Open items

`signoff/pending` lists the project's own open rows. Known weaknesses:

- `VSS` drops 2.22% (limit 2.4%), 0.02 points over release 1.2's aim, at valid macro 3, 23 um from the nearest `VSS` bump column (R35c, as in R31).
- Hold at FF keeps +3.8 ps (R35c): hold repair pads only the ends that miss its 8 ps margin, and sign-off reads about 4 ps less than the flow.
- Setup at SS keeps +16.5 ps (R35c), below the +20 ps that release 1.2 aimed at. The write path's stage 1 to stage 2 paths set it, and they moved by some 40 ps at global route with small changes of the netlist at normal effort (R35b).
- In R31 the registers of banks 14 and 15 stood 70 to 89 um from their pins, and 778 of the 1,502 hold buffers sat on ingress bus inputs, clocked about 27 ps after the port's reference register. Neither was measured again on R35c.
- In release 1.3 a spare flop holds `RESTORED`. It is off the scan chains, so shift cannot test it.
- Release 1.3's netlist is proved equal to its RTL only with that flop renamed to the RTL's register. With the spare's name the proof ended without an answer.
- Of the three mutants of R25's draw that release 1.2's testbench misses, `head_positions` now catches the mask select. The end update one is argued equivalent but not proved, and the scan-out isolation term is equivalent at RTL and caught by `check-scan-isolation`.
- The testbench derives the handshake lag and the refill after `rst_pm_n` from both clock periods and the RTL's flop counts (R34a), figures that the interface specification does not give. The derived bounds were never seen failing on the old fixed ones, since no test moves the request in that gap, and the lag does not bound a restore's acknowledge held by a `clk_pm` reset. `same_cycle`'s hit of the restore cycle is inferred from its neighbouring points.
- The `latency` test fails with seeds 2 to 5 at every period, on the old bench as on the new ("back-to-back segment ... took 17 cycles to its first byte, allowed 16"). The sign-off command runs seed 1 (R34a). In each of the seven failures the first segment is one beat of one context and the second, a cycle later, two beats of another. The drain serves the second context first, as its round-robin turn allows and the bench's own round-robin check accepts, so the first segment's beat leaves 3 cycles after its 14, where the bench allows it 2. The bench's allowance for the first segment does not count two beats of another context ahead of it. The 14-cycle figure of the interface specification holds for an idle drain only, and the specification gives no back-to-back figure.
- The handshake bench with skewed crossings (`tests/handshake_skew`) is a module-level, zero-delay simulation with no model of metastability, at one pair of clock periods, with skews up to 4 ns rather than the 5 ns bound. Three scratch mutants of the acknowledge side pass it (the on-flag synchronizer cleared by the reset of both, `ack_state` cleared by `rst_core_n` alone, `ack_state` cleared at the start of power-up), because a second guard or the 16-cycle power-up hides each at 0.714 and 10 ns.
- The order of the request level and the ready flag after a release of `rst_pm_n`, and of a request moved during that reset, rests on the 5 ns bound of each crossing against the 10 ns `clk_pm` period (Granadilla-RAB design plan, section Resets).
- The power handshake needs a `clk_core` period of about 0.53 ns or more. At 0.5 ns a sleep request that falls before step 2 completes leaves the acknowledge state high for 9.5 ns, less than a `clk_pm` period, and `pm_sleep_ack` can miss it (R34a, a probe outside the grade's periods).
- The 1.5 GHz grade is not closed: at 0.666 ns the flow reaches global route 12.6 ps short with 24.4% SLVT cells (R34b), and the plan's changes (design review rows 46 to 51) are not yet made. The `VSS` drop at 0.666 ns, 2.34%, is scaled from R31 and not analysed.
- Release 1.3.1 has 2,814 endpoints under a timing exception (R35c, as main's layout in R34c), six more than release 1.2's 2,808. The six were not traced. The recorded figures are now release 1.3.1's.
- The utilization at the floorplan is below the 63% at which the outline was sized, since the gated netlist is smaller (59.6% in R31).
- The skew of a clock net split on the global routes was judged only through the layout's timing.
- The sign-off command's slew check does not read the SDC's clock-path limit, so the 60 ps clock slew rests on the route gate.
- The reset crossings behind each synchronizer's release flop, and the pm-side acknowledge register, are listed as 'other' and not verified by the command. Shift mode is not searched.
- The control mutant of 1.0 (the scanner's result valid reset) is argued equivalent: every context is disabled while the switched reset is held, and the next start clears what it could set.
- The drain port's round-robin check assumes that a bypassed segment or a register response reaches the arbiter within 32 cycles, which the interface specification does not bound.
- The equivalence proof holds scan off, leaves the clock crossings to the synchronizers, and ends without an answer (exit 2) on a changed gate.
- 220 ends of the `VSS` pin rows of banks 2 and 8 overlap an M5 strap without a via (31 nm wide where a cut needs 35 nm). The DRC deck and LVS passed.
- The timing models leave out the 5 ns bound and the hold exception on `pm_sleep_ack`, which the hand-off SDC carries.
- The UPF's `switched_isolate_n` has no net of that name, so its read-back traces the clamps' enables, and the UPF does not describe the scan-out clamps' AND with `scan_mode` (R23).
- `make views` does not read back the GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `upf/` | SystemVerilog, one module per file, SRAM models, power intent |
| `tb/`, `tests/` | testbench and reference model; benches of own checks, named mutants, bad inputs |
| `constraints/`, `flow/` | SDC of each mode; one script per layout stage, with its settings |
| `eco/` | the metal-only change stage |
| `scripts/` | own checks, censuses, pictures, bump feed points |
| `tools/` | everything specific to the team's tools |
| `signoff/` | sign-off configuration, locked limits, bumps, open items |
| `model/`, `doc/` | protocol models; specification, plan, review table, integration notes, releases |
| `runs/` | run table, run records, pictures, recorded sign-off figures |
