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

![Placed layout](runs/layout.png)

**Status: not signed off.** The RTL is not frozen. See [Open items](#open-items).

## Targets and results

Figures at SS, 0.63 V, 100 C with 5% OCV unless stated. Each names the run
that produced it (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, functional and rail-off | 714 ps | placed: met (WNS 0); routed and extracted in the flow: -58 ps, func only | R02 (8e7cfd0), R03 (f5e15bd) |
| Ingress input delay | 250 ps | constrained; judged only at sign-off | not run |
| Drain output delay | 360 ps | constrained; judged only at sign-off | not run |
| Handshake crossings | 5 ns, synchronized | constrained; judged only at sign-off | not run |
| SLVT share | at most 25% of cells | 14.7% placed | R02 |
| Static IR drop per rail | 2.4% at workload power (3% at 1.25x) | not measured | not run |
| Sustained throughput, ingress | at least 0.7 beats/cycle | 0.929 (RTL simulation) | sign-off bench, commit c5290ec |
| Sustained throughput, drain | at least 0.7 beats/cycle | 0.826 (RTL simulation) | sign-off bench, commit c5290ec |
| First-byte latency, uncontended | at most 14 cycles | 12 cycles | sign-off bench, commit c5290ec |
| Placed cells | about 80,000 | 105,900 without taps at 16 contexts | R02 |

## Building

The flow is driven by make. Every stage writes its own database under
`build/flow/STAGE/` and reruns only when the hash of its inputs changes.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan flop swap, power grid and placement |
| `make bench` | the testbench in the four-state simulator |
| `make model` | the protocol models (needs the Debian package `rumur`) |
| `make ci` | the continuous-integration checks: sign-off of the sources and testbench, the flow, early sign-off and the floorplan check |

The test command is `make ci`. `.ci/run` installs the packages it needs and
calls it.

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
| `tests/` | the project's own checks: power cycle on a netlist (E2), reset, scan shift, and deliberate bad inputs |
| `model/` | protocol models |
| `constraints/` | the SDC for the functional, rail-off and shift modes |
| `flow/` | one script per layout stage, and its settings |
| `tools/` | everything specific to the team's tools |
| `scripts/` | checks of the floorplan, isolation (E3), threshold flavours and domains |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification: design plan, interface, review table, protocol models, integration notes |
| `runs/` | run table, run records and pictures |

## Open items

The whole sign-off run has not been made yet, so `signoff/pending` is not
filled. What is known to be open, from run R03:

- setup misses by 58 ps after extraction (func, SS), at the east bank group's inputs and in the write path;
- the router leaves 1,616 markers around the valid macros;
- one scan chain breaks after the routing-stage repair;
- IR drop, DRC, LVS, equivalence, gate-level simulation and the rail-off and shift modes have not been run;
- the RTL is not frozen.

Coverage reached 99.7% of lines and 99.2% of branches, and 28 of 30 mutants
(18 of 20 in control logic) were caught, in runs of the sign-off command on
the testbench alone. One control mutant in the acknowledge hold of the
power-manager interface survives without a test. The testbench at 64 and 80
contexts runs from `make bench-sizes`, because the sign-off command's
mutant runs read the RTL at the default size only.
