Granadilla-RAB releases
=======================

A release of Granadilla-RAB is a layout that make builds from a clean
checkout of one commit, which the sign-off command and the project's own
checks then judge. The locked limits have been the same through every
release so far, with ``clk_core`` at 0.714 ns in the functional and rail-off
modes. Each release below names its commit and the run that signed it off.
The records of those runs are kept with the run table.

RTL freeze
----------

The RTL and power intent were frozen at commit c0fdff2, before release 1.0.
Release 1.1 changed the RTL after the freeze for reasons from the records.
The enable holds were the largest class of cells (records R16 and R10,
changed in R22). The window stage needed the placer's buffers (record R18,
changed in R21 and R24f). Two register arrays were written as packed arrays
so that the sign-off command's RTL reader maps them (R25, changed in R26).

Release 1.2 clocks the drain port register through twelve clock gates,
because R29's worst path ran from ``drain_tready`` to the holds of that
register. The gated port is proved equal to its former form. Release 1.2's
RTL and testbench then stayed as they were through release 1.3, which
changed the RTL only as a patch that make applied to a copy. Release 1.3.1
has that change in the RTL and testbench themselves, and its RTL clears the
``clk_pm`` request synchronizer only with the reset of both domains.

1.0
---

Release 1.0 is commit 9b47d51, which records the figures of run R13. R13 was
made from a clean checkout of 82a5cc2. Between the two only documents, the
recorded figures and two own-check targets changed, so a checkout of 9b47d51
builds the same layout (the flow repeats exactly). From that checkout,
``make signoff`` builds the layout and judges it, and ``make views`` writes
the hand-off views into ``build/flow/views``. In R13 every view was read
back: the LEF abstract by the layout tool, the timing models at SS, TT and FF
and the netlist with its SPEF by the timer. The release bars were run with
``signoff run signoff/granadilla_rab.toml --release`` on the R13 build at
9b47d51, and ended in SIGNOFF PASS with 29 checks passed, the recorded
figures among them (74 minutes).

The planned size of about 80,000 cells was an estimate made before the first
synthesis. Sixteen contexts is the smallest size the specification allows
(record R01).

1.0.1
-----

Release 1.0.1 corrects 1.0's own checks and grid. E2 takes the switched
cells from the power domain in the final database, the domains check holds
every clamp and always-on cell to ``VDD``/``VSS`` rows and pins, and the grid
puts a via on every same-net supply overlap that can take a cut (R14).
Closing timing on the new grid needed the slow-corner clock tree of R17, so
1.0.1 also carries the SDC's 60 ps clock-path limit.

Its layout was made from a clean checkout of commit 557110f and signed off in
R15 (SIGNOFF PASS, 28 checks, own checks passing). The recorded figures are
in commit 8518e3d. ``make views`` on the R15 layout, rebuilt at commit
3a4e345, wrote every view and read each back, the power netlist and the UPF
included (R23). The Liberty models came within 0.6 ps of the netlist at the
port. The release bars were not run on R15.

1.1
---

Release 1.1 (area and power recovery) gates the enable holds of wide register
groups in the RTL (R22), selects the window stage's outputs by its flags in
the last gate (R21, R24f), gives every rail end of the grid a via stack
within half a strap pitch (R20b), prices signals read in both phases in
synthesis (R16) and drops the placer's planned buffers (R19b's setting,
judged again at global route in R24). The hand-off views now read back the
power netlist and the UPF too (R23).

A first layout, made from a clean checkout of commit 899e6cd and judged in
R25, met every target of 1.1, but the sign-off command's ``rtl`` check could
not read two register arrays whose entries now each have a clock gate.
Written as packed arrays they read, and their new layout was routed clean
after three changes found at the causes (record R26 to R29). M6 was doubled
over the valid group for ``VDD_SW`` alone, which gives half of the supply's
M6 tracks over the valid macros, the one horizontal layer there, back to the
east banks' data (R26a, R26g). Long wires on late paths and data nets over
their slew limit moved to M6 and M7 in the routed repair (R26f, R28c). Clock
nets near the slew limit were split by a copy of their driver (R28c).

Its layout was made from a clean checkout of commit 7ebd3c2 and judged in
R29: SIGNOFF PASS with 28 checks passed, and every own check passed. It meets
every target of 1.1: 95,839 placed cells, 231.1 mW at SS, +10.1 ps setup at
SS, IR drop of at most 1.76%, clock slew of at most 58.1 ps, and the rest of
1.1's targets. The figures of R29 were recorded in ``runs/signoff.csv`` at
commit 06a481f, and the later commits on main change only documents. A clean
clone of commit 7ebd3c2 ran ``.ci/run`` with an empty home folder and passed
in 16 minutes, and its final layout equals R29's byte for byte. ``make
views`` on R29's layout wrote every view and read each back, the power
netlist and the UPF included, with the timing models within 0.4 ps of the
netlist at the ports. The release bars were run with ``signoff run
--release`` on the R29 build at commit 06a481f and ended in SIGNOFF PASS with
29 checks passed, the recorded figures among them (67 minutes).

Release 1.1 took the count from 112,365 to 95,839 and the power from 249.7
to 231.1 mW, mostly through clock gates designed in the RTL on wide register
groups (R22). Registers now draw 18.9 mW against 29.9. Record R24 gives the
cells by kind and the power by group of R25 against R13 and R15, and record
R26 to R29 those of R29.

1.2
---

Release 1.2 (margin and routability) moves the valid group to the core's
east edge and the east bank pairs beside the always-on strip, so that no
bank's data crosses a macro group, and the global route has no overflow
before or after its repair. Detailed routing now starts only from an empty
congestion report (record R30). Hold is repaired once, on the extracted
routed design, padding only the ends that miss, which took the hold buffers
from 6,026 to 1,502. The clock tree is built to 55 ps at SS with its enable
gates beside their registers and long nets split before detailed routing,
never after. The drain port register is clocked through twelve gates beside
its pins, and ``drain_tready`` enters at the middle of the drain row. The
window flag gates are kept, and their check is an own check. 910 spare cells
stand in fixed islands in both domains for metal-only fixes (design plan,
section Spare cells), with a check of their ties and places and a compare of
two GDS files on the layers that such a fix must leave alone. A check bound
into the testbench holds every drain read after the bank writes it relies on
(``make check-ordering``).

Its layout was made from a clean checkout of commit 3f86e80 and judged in
R31: SIGNOFF PASS with 28 checks passed, and every own check passed. ``make
views`` on R31's layout wrote every view and read each back, the power
netlist and the UPF included, with the timing models within 0.5 ps of the
netlist at the ports. A clean clone of commit ae778ad ran ``.ci/run`` with an
empty home folder and passed in 14 minutes, and its final layout equals R31's
byte for byte. The release bars were run with ``signoff run --release`` on
the R31 build at commit 3f86e80 with R31's recorded figures, and ended in
SIGNOFF PASS with 29 checks passed, the recorded figures among them (86
minutes).

R33 rebuilt release 1.2 from a clean checkout of ddd25b1 with ``make
signoff``, which builds and signs off release 1.2 before it applies release
1.3's change. The final DEF and netlist equal R31's byte for byte, and the
sign-off ended in SIGNOFF PASS with 28 checks passed.

Release 1.2 took the count to 87,478 with 910 spares in it, mostly by
repairing hold once on the routed design (record R30). Its own targets,
against R29:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - R31
     - R29
   * - Global route overflow before any repair
     - 0 tracks
     - 0 (0 after the repair too)
     - about 786
   * - Hold repair buffers
     - at most 3,000
     - 1,502
     - 6,026
   * - Spare cells
     - about 1% of placed cells
     - 910 (767 switched, 143 always-on)
     - none
   * - Window flag copies in the final netlist
     - 8 of 8
     - 8 of 8
     - 7 of 8

1.3
---

Release 1.3 is register revision 2 of the Granadilla-RAB interface
specification (section Registers). ``ID`` reads ``0x52414202``, whose low
byte is the register revision, and ``POWER`` bit 2 (``RESTORED``) tells
software that the switched rail was cycled, so every context must be started
again. It is a metal-only change on release 1.2's base layers, built as the
design plan describes (section Metal-only change). At commit ddd25b1,
release 1.2's RTL, testbench and scripts stand as they were, and ``eco/``
holds the patches of copies of the RTL, testbench and own tests, the change
list and its stage script. The change has its own sign-off configuration,
``signoff/granadilla_rab_eco.toml``, with the locked limits, a frozen table
against release 1.2's final layout and its own goals. Record R32 gives the
change list and the checks on it.

The change uses 7 of the 910 spares, all in always-on island 4 beside the
configuration unit's read data registers: both ``NAND2x1``, both ``INVx1``,
the ``AO22x1``, the ``OAI21x1`` and the flop, with the island's tie high. It
moves 25 pins, adds 7 nets and routes 18 nets again. M2 to M7 and V1 to V6
change, and M1, V0, V7, M8, M9 and every base layer stay as they were. The
other 903 spares (767 switched, 136 always-on) stay tied with open outputs.
The flag's flop is off the scan chains, as every spare is, so it is the one
register that shift cannot test.

The patched testbench predicts bit 2 in its reference model and adds eight
tests (``id``, ``restored``, ``late_answer``, ``malformed_power``,
``off_reads``, ``same_cycle``, ``head_positions``, ``end_restart``) and a
port monitor over every test that each restore is reported once before the
next ``rst_core_n``. The one-cycle sweep of ``same_cycle`` hits the restore's
own cycle at 1 of its 9 points. ``make eco-mutants`` saw the new tests fail
on nine mutants of the patched RTL (the set dropped, the clear not gated by
status, the clear at the answer, the read winning over the restore, the old
``ID``, three scanner mask selects and a start that keeps ``END``). Of the
three mutants of R25's draw that the locked testbench misses, it catches the
scanner's mask select (``head_positions``, three of the 63 select nodes, and
a one-off run caught all 33 that the locked testbench misses).

From a clean checkout of ddd25b1, ``make signoff`` builds release 1.2's
layout and signs it off, then applies the change to that database and signs
it off under the change's configuration, with the own checks of both. R33
ran it: SIGNOFF PASS for release 1.2 (28 checks) and for the change (29
checks), and every own check of both passed. The figures of both are
recorded in ``runs/signoff.csv``. ``make eco-views`` on the change's layout
(R32c, equal to R33's byte for byte) wrote every view and read each back, the
power netlist and the UPF included, with the timing models within 0.5 ps of
the netlist at the ports. Clean clones of commits ddd25b1 and c5e071f ran
``.ci/run`` with an empty home folder and passed in 24 minutes each, beside
R33 and the release bars. The release bars were run with ``signoff run
signoff/granadilla_rab_eco.toml --release`` on the R33 build with R33's
recorded figures (commit 098fb1f), and ended in SIGNOFF PASS with 30 checks
passed, the recorded figures among them (95 minutes).

Release 1.3's targets, in the change's own configuration, against R31
(release 1.3 and release 1.2 from R33, a clean build of both):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - R33, release 1.3
     - R31 (R33, release 1.2)
   * - Cells added, removed, moved, resized
     - 0 each
     - 0 each, 39 nets rerouted
     - n/a
   * - Base layers, pins, outline
     - unchanged
     - frozen check 7 of 7, 19 base layers of the GDS equal, M1 and V0 among
       them
     - n/a
   * - Setup at SS, functional and rail-off
     - at least +20 ps
     - +23.3 ps (+21.3 ps through the change's pins in the flow's timing)
     - +23.3 ps
   * - Hold, every mode and corner
     - at least 0 ps
     - +3.2 ps (FF), +8.3 ps (TT), +22.2 ps (SS)
     - +3.2, +10.0, +21.2 ps
   * - Clock slew at SS
     - at most 55 ps
     - 49.2 ps (route gate), 30.7 ps (sign-off)
     - 49.2 ps
   * - Power at the workload at SS
     - at most 230.0 mW
     - 229.93 mW
     - 229.93 mW
   * - SLVT, IR, die area, E1 to E3, shift, latency, throughput, crossings,
       DRC, LVS
     - as the locked limits and 1.2
     - met, as 1.2 (IR 2.22% worst, crossings 11 of 11, DRC 3 of 3, LVS 7 of
       7)
     - met

The change's own checks ran on the changed layout (``make eco-own-checks``
at ddd25b1). The spare check reads the change list, holds each used spare's
pins to it and every other spare to its ties, and fails on the unchanged
layout. The equivalence proof, E2 and the scan shift each have a fault
target that must fail: release 1.2's netlist against the patched RTL, E2 on
release 1.2's netlist (which fails on the ``ID`` read and the first ``POWER``
reads alone), and the scan shift on a copy of the netlist whose scan-out
isolation has its ``scan_mode`` term tied low. The equivalence checker proves
the changed netlist only with the flag's spare flop renamed, in its own copy,
to the patched RTL's register name. With the spare's name it ended without
an answer.

After the release, main took the change into ``rtl/``, ``tb/`` and
``tests/`` (commits ca67ecc and 2dc4065). The patched-copy targets, the
change's sign-off configuration and its CI items left main and stay in
ddd25b1, from which release 1.3 is rebuilt. The change list, the register
names and the patches are kept in ``eco/release_1.3/``, outside the build
and CI, and run at ddd25b1. The change stage script, the register rename script
and the list format stay in ``eco/`` for the next metal-only change. The
nine mutants apply to ``rtl/`` as ``make named-mutants``, and the scan-out
isolation fault became ``make check-scan-isolation``, an own check of every
final netlist, and both run in CI. One open item closed with this. CI had
left out release 1.3's E2, the scan-out isolation fault and the equivalence
fault on release 1.2's netlist, which only ``make signoff`` ran. The
isolation fault now runs in CI, E2 runs with the other own checks as it does
for every layout, and the equivalence fault against release 1.2's netlist
has no counterpart once the RTL holds the change.

1.3.1
-----

Release 1.3.1 is release 1.3's function in the sources, with the power
handshake mended, on a new layout from RTL. A reset of ``clk_pm`` alone no
longer clears the ``clk_pm`` request synchronizer, only the ready flag, so
the request level that ``clk_core`` sees never moves with it
(Granadilla-RAB interface specification, section Resets). Before the mend
a skew of 0.8 ns or more between the request and ready crossings could
power the switched domain up while the block slept. The handshake bench
with skewed crossings (``make check-handshake-skew``) shows that fault on
the RTL before the mend and passes on release 1.3.1's. Registers, ports and
``ID`` (``0x52414202``) are as in release 1.3.

The first layout of the mended RTL missed setup by 24.7 ps in the write
path (R35a). The layout tool now runs at high effort in every stage, which
closed it (R35b). From a clean checkout of 3547cd9, ``make signoff
SIGNOFF_ARGS=--record`` built the layout and signed it off in R35c: SIGNOFF
PASS with 28 checks passed, setup +16.5 ps at SS, hold +3.8 ps at FF,
229.2 mW at the workload and 2.22% of static drop at worst (``VSS``), and
every own check passed. The recorded figures in ``runs/signoff.csv`` are
release 1.3.1's.

The layout needs no metal-only change, and release 1.3's change list and
patches stay in ``eco/release_1.3/``, run at ddd25b1.

1.4 (in progress)
-----------------

Release 1.4 is a 1.5 GHz speed grade of the same block (``clk_core`` at
0.666 ns), a new layout from RTL. Its first part changes no timing and signs
nothing off. The locked limits stay at 0.714 ns, and the second part closes
the design at 0.666 ns once they move.

Register revision 2 is now ordinary RTL. ``rtl/``, ``tb/`` and ``tests/``
hold what release 1.3 applied as patches to copies, and the testbench runs
the revision 2 tests as its twelfth set of plusargs in every run. ``ID``
stays ``0x52414202``, since a speed grade changes no register. Release 1.3's
patched-copy targets, its own sign-off configuration and CI items left
main, and its change list and patches are kept in ``eco/release_1.3/``. The change stage script, its list format, the spare
listing and the base-layer compare stay for the next metal-only change
(``eco/README.rst``). The nine named mutants of release 1.3 now apply to
``rtl/`` (``make named-mutants``, 14 runs, each caught by its named test),
and the scan-out isolation fault is an own check of the final netlist
(``make check-scan-isolation``). Both run in CI.

The period is the make variable ``CORE_PERIOD_PS``, which the constraints
read and every stage key holds. Its default is read from the limits' period
of ``clk_core`` in ``func`` and ``rail_off``, so it follows the lock.

Record R34a makes the testbench hold at any ``clk_core`` period and runs it
at four. Record R34b is the path census at 0.666 ns through global route,
with the workload power and the drop it implies on R31's grid, and ends
with the changes it calls for. The plan of the grade (Granadilla-RAB design
plan, section Speed grade of 1.5 GHz) takes those changes, and rows 46 to 51
of the design review come from its review.

Own checks
----------

The sign-off command makes most of the checks. The project's own checks
cover the rest on the final layout, and ``make own-checks`` runs them all
(the reset run on the RTL). A fault target feeds its check a bad input and
passes only when the check fails on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fault target and its bad input
   * - Scan shift through every chain (20)
     - ``check-final-scan``
     - ``check-scan-isolation``: a copy of the netlist whose scan-out
       isolation has its ``scan_mode`` term tied low
   * - Four-state reset run, no control output unknown after reset
     - ``check-reset-x``
     - no make target
   * - SLVT share
     - ``check-vt``
     - no make target
   * - Floorplan, 15 items
     - ``check-final-floorplan``
     - an item listed open in ``signoff/pending``, once its row is taken out
   * - E2, power cycle of the final netlist
     - ``check-e2``
     - ``check-e2-fault``: the output valid clamp turned into an OR.
       ``check-e2-cells-fault``: a switched cell left out of the list and
       the group
   * - E3, a clamp on every net leaving the switched region
     - ``check-e3``
     - ``check-e3-fault``: a clamp removed
   * - Domains of cells, clamps and clock gates
     - ``check-final-domains``
     - ``check-domains-fault``: a clamp on a switched row.
       ``check-domains-gate-fault``: an enable gate out of ``PD_SW``
   * - Vias between supply layers
     - ``check-supply-vias``
     - ``check-supply-vias-fault``: one ``VSS`` via stack removed
   * - Route gate
     - ``check-route``
     - no make target
   * - Equivalence of the final netlist and the RTL
     - ``equiv``
     - ``equiv-fault``, outside ``make own-checks``: one AND2 of the
       datapath turned into an OR2
   * - Window flag copies
     - ``check-window-flags``
     - no make target
   * - Spare cells
     - ``spare-cells``
     - ``check-spare-cells-fault``: one input off its tie, and a switched
       spare in the always-on strip
   * - Base layers of two GDS files
     - ``gds-base-compare``
     - ``check-gds-base-fault``: a copy with one flop moved by a site

E2 runs the final netlist through a power cycle in Icarus with every switched
net unknown while off, and E3 checks that every net leaving the switched
region passes a clamp. E2 takes its switched cells from the final database.
They are the members of the ``PD_SW`` group, which must be exactly the cells
with a signal pin on ``VDD_SW`` (74,368 in R31, 867 of them named outside
``u_switched`` by layout). The domains check holds every cell's supply pins
to its domain and to the M1 rails under them, clamps included. The supply
via check finds every same-net overlap of adjacent grid layers that a cut
fits in and fails where one has no via.

Each of these was seen to fail on a bad input in R15, and again in R25, R29
and R31. ``make check-e2-fault`` turns the output valid clamp into an OR (E2
fails at cycle 14 on an unknown ``drain_tvalid``). ``make
check-e2-cells-fault`` leaves the first switched cell named outside
``u_switched`` out of the list and out of the group in a copy of the
database. ``make check-e3-fault`` removes a clamp, ``make
check-domains-fault`` moves a clamp onto a switched row, and ``make
check-supply-vias-fault`` removes one ``VSS`` via stack.

The domains check also places every clock gate: the switched domain's own
gate in ``PD_AO``, and each enable gate in the domain of the tree it sits in.
``make check-domains-gate-fault`` takes the first enable gate of the switched
tree out of ``PD_SW`` in a copy of the database, and the check must then name
that gate.

The other own checks passed on R31: scan shift through all 20 chains, the
four-state reset run, SLVT share (21.71%), the floorplan check (15 items, and
the utilization at the floorplan listed as open), the route gate (39 of 39,
clock slew at every pin of every clock net and the 55 ps bound at SS
included), the equivalence proof of the final netlist, the eight window flag
copies, the 910 spare cells and the base-layer GDS compare, each of the last
two with its bad inputs. The floorplan check reports an item listed under its
own name in ``signoff/pending`` as open, and fails on it once the row is
taken out.

The spare check lists the spare cells of the final layout by domain, island,
cell and place, and checks them for ties, fixed placement, domain, clock and
open outputs. The base-layer compare reads two GDS files and compares every
layer that a metal-only fix must leave alone (``make gds-base-compare
GDS_A=... GDS_B=...``). Its fault target compares the final GDS against
itself and a copy with changed metal, which must pass, and against a copy
with one flop moved by a site, which must fail.

The scan-out isolation check shifts the final netlist, then a copy whose
scan-out isolation has its ``scan_mode`` term tied low, which must fail on
the chains behind that isolation. On release 1.3's netlist in R33, 16
switched chains failed.

Checks outside ``make own-checks`` have fault targets of their own. ``make
equiv-fault`` must end without a proof (a difference or no answer) on the
final netlist with one AND2 of the datapath turned into an OR2. ``make
check-ordering-fault`` runs the ordering check on a copy of the RTL whose
banks 12 to 15 write one edge late. ``make check-views-pg-fault`` and ``make
check-views-upf-fault`` read back a power netlist with a switched cell's
power pin on ``VDD`` and a UPF whose switched domain holds the data banks
alone. Each must fail. ``make hold-census`` fails when a hold buffer fits no
family of hold paths, and ``make equiv-drain-port`` proves the gated drain
port equal to its enable-hold form.
