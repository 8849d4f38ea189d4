Granadilla-RAB design review
============================

The design plan was reviewed before design work by readers who had no part
in writing it. They worked concrete cases through the plan and kept only
faults that a case could show. Rows 1 to 17 come from the first review of
the plan, and rows 18 to 22 from a second review of the plan as fixed. Each
of their fixes is in the Granadilla-RAB design plan or the Granadilla-RAB
interface specification. The last column names the testbench run, by its
plusargs, or the layout check that covers the case.

Rows 23 to 30 come from a third review, of the power grid as changed in R12
and of the clock gates tried in R10, which the plan did not adopt. Here a
case that showed no fault is kept as well, with severity none and the reason
in the fix column. The last column says whether the case is settled, and
whether its run was made for this review or read from an earlier one.

Rows 31 to 34 come from reading release 1.0.1's records against its
sources, before the second round of release 1.1. The last column names the
runs that settle each row. Row 35 comes from reading R25b, the first layout
of the packed bypass and response arrays, against the design plan. Rows 36
to 41 come from reading release 1.1's records (R29) for the second release's
margin and routability work, and the last column names the run that settles
each. Rows 42 to 45 come from reading the specification of register revision
2 and the plan of its metal-only change (release 1.3) against release 1.2's
RTL, testbench and continuous integration.

Rows 46 to 51 come from a review of the plan of release 1.4, the 1.5 GHz
speed grade (Granadilla-RAB design plan, section Speed grade of 1.5 GHz),
by a reader who had only the requirements and the plan. Six of its eight
findings are kept as rows, and two are folded into rows 46 and 48. Each fix
is in the plan. The changes themselves come with the second part of the
release, so the last column names the run or test that will settle each;
only row 50 is settled now.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - While asleep, ``rst_pm_n`` alone clears the request as ``clk_core``
       sees it, so the controller powers up and opens the clamps onto an
       unpowered rail. ``rst_core_n`` alone can do the same, or wait for a
       falling request that does not come.
     - high
     - The controller resets to off, acts on the request level and holds
       while the ``clk_pm`` side is not ready. ``pm_sleep_ack`` passes a
       synchronizer that ``rst_pm_n`` does not clear.
     - ``+test=reset_core``, ``+test=reset_pm`` and ``+test=reset_both``:
       each reset alone and both together at minimum length, asleep and
       awake, in mid-traffic, with an access in the first cycle after
   * - 2
     - A segment of context 5 is still in the pipeline when a start of
       context 5 arrives. Its valid bits and head advance land after the
       scrub, and the new connection sends the old bytes.
     - high
     - A context command waits until no segment, scan or drain beat of the
       context is in flight, then scrubs, then enables.
     - ``+test=config``: start and stop with segments, scans and drain
       beats of the same context in flight
   * - 3
     - At 80 contexts (512-byte ring, drain pointer 200) a 1,460-byte
       segment at 400 is cut at 712. The line of bytes 704 to 711 also
       holds the undrained bytes 200 to 207, and it is written whole.
     - high
     - The first and last kept lines of a segment are merged, and trimmed
       lanes are not written.
     - ``+test=limits`` (a 512-byte ring at 16 contexts) and ``make
       bench-sizes`` at 64 and 80 contexts: segments overrunning the
       window, front-trimmed retransmissions
   * - 4
     - After power-up a short segment's merge reads a bank word that has
       not been written, and its unknown lanes reach ``drain_tdata`` with keep
       clear.
     - medium
     - Lanes with keep clear are zeroed before the clamp.
     - E2 (``scripts/run_e2.sh``) on the final netlist, with switched nets
       unknown while off, and ``+test=power``: partial beats after power-up
   * - 5
     - Shifting zeros through a reset synchronizer's flop resets the
       domain in mid-shift, the chain included, and ``pm_sleep_ack``
       toggles with the shift data.
     - medium
     - In ``scan_mode`` the reset synchronizers pass their input through and
       ``pm_sleep_ack`` is held low.
     - ``make scan-sim`` through each chain
   * - 6
     - At sleep only the drain packet in progress finishes, and up to
       64 KiB of in-order bytes are lost without a count. After power-up,
       segments of a disabled context have nowhere to go.
     - medium
     - Each context is drained to its head before isolation, the bytes
       above each head are counted, and segments of a disabled context take
       the bypass.
     - ``+test=power``: power-down with buffered data, then traffic before
       any start
   * - 7
     - One beat writes a bank in its fixed slot while a segment two beats
       behind needs a merge read of the same bank in that cycle, and one
       access is lost. The drain cannot see merge reads, so a pick can lose
       its bank and a younger pick overtake it.
     - high
     - The merge bank is known one edge ahead. A collision holds the write
       pipeline one cycle, a read of a line in flight uses the forward path,
       and picks avoid write and merge banks.
     - ``+test=directed`` (bank collisions) and ``+test=workload`` with all
       holds counted
   * - 8
     - A second in-order segment is looked up before the first one's head
       advance lands, misses the fast path and waits for a scan, past the
       14-cycle bound. A scan result from an older head can move the head
       backwards.
     - high
     - The scanner alone writes the head, the in-order test uses the live
       head with forwarding, and no head write moves it back.
     - ``+test=latency`` (back-to-back in-order latency) and
       ``+test=directed`` (duplicates within three cycles,
       scan-versus-write races)
   * - 9
     - A head update through the table (read multiplexer, mask, parity,
       64-bit find-first-zero, select, write-back) takes about 1,180 ps at
       RVT against 714 ps.
     - high
     - The head and lap under update sit in the scanner's register. The
       table is written a cycle later and forwarded to its readers.
     - timing of the scanner loop at the slow corner, placed (R02) and
       signed off (R09)
   * - 10
     - When ``drain_tready`` drops, six beats between the pick and the port
       have nowhere to go. Their lines can be overwritten once the drain
       pointer moves, and a combinational stall cannot reach 3,300 enables
       in a cycle.
     - medium
     - ``drain_tready`` is registered, a drain buffer deeper than the
       pipeline takes each pick by credit, and the window uses the drain
       pointer of completed reads.
     - ``+test=workload`` and ``+test=directed``: random and long drain
       backpressure
   * - 11
     - The window test used the largest ring. A context with a small ring
       accepts bytes one window ahead, which land on undrained bytes in a
       lap of the wrong parity.
     - high
     - Bytes are accepted within the context's ring size of the drain
       pointer, and laps count in that size.
     - ``+test=limits``: smallest ring with segments outside the window
   * - 12
     - With a 64-byte ring the head can move a whole lap between a row read
       and its update, and stale bits of the same parity move it a lap too
       far.
     - high
     - The smallest ring is 256 bytes. A row update carries the head's row
       and lap from its read and is dropped if they changed.
     - ``+test=limits``: smallest ring under streaming traffic
   * - 13
     - With header and data digests enabled each PDU is 8 bytes longer than
       the tracker computes, and all later marks of the connection are
       wrong.
     - high
     - Digest enables for each context, and the PDU length rule of the
       interface specification.
     - ``+test=directed``: PDU marking with digests on and off and headers
       split across beats
   * - 14
     - A chain stitched after synthesis ends on a switched flop that drives
       a ``scan_out`` port directly, unclamped.
     - medium
     - Switched chains leave ``u_switched`` through clamps that
       ``scan_mode`` holds open, and the scan ports are in the RTL.
     - E3 (``scripts/check_isolation.tcl``) on the routed database, and
       ``make scan-sim``
   * - 15
     - The drain address from the pick to the far bank pair (multiplexer,
       190 ps of wire, macro setup, clock tap) needs about 880 ps, and the
       merge return about 725 ps.
     - medium
     - A drain address register beside each bank group, entered in the
       latency table, with the tap cost counted.
     - sign-off timing at the slow corner (R09)
   * - 16
     - A grid fed at one point for each bump reached 2.7% at 1.6 W/mm², and
       the banks alone are denser than that, before the switched logic adds
       30 to 60 mW.
     - medium
     - Bumps are modelled as pads with feed points across them, ``VDD_SW``
       gets most of M8 and M9, the switched clock is gated, and the limit
       is 2.4% at the workload's power.
     - sign-off static IR drop on ``VDD`` and ``VDD_SW`` at the workload's
       power (R09)
   * - 17
     - The upper arm is 170 um wide, not 114. With banks along its north
       edge only a 28 um band was left, too small for the 64-context table
       and the 33.6 um valid macros.
     - medium
     - Three bank groups, the central logic around the bend, macros upright
       only, and the bend zone budgeted at the first floorplan.
     - ``make check-floorplan``: utilization over the L and macro
       orientation
   * - 18
     - A write reaches the head's row while a scan moves the head. The write
       mask is tested against the old head, the scan read came before the
       write, and nothing queues another scan, so the context hangs.
     - high
     - A row read is queued whenever a valid write lands in the head's
       current row and whenever the head enters a new row, and issued after
       the valid write.
     - ``+test=directed`` (scan-versus-write races at each cycle offset)
       and ``+test=random`` (a head stopped before a written byte)
   * - 19
     - A segment right after a start packet arrives during the scrub, finds
       the context not yet enabled and takes the bypass. Its bytes do not
       reach the ring, and the head stops before them for good.
     - high
     - Ingress is held from the start packet until the enable is in force,
       as the interface specification states.
     - ``+test=config``: start packet followed at once by segments of the
       same context
   * - 20
     - A drain pick commits a bank two edges before the read, but a merge
       read's bank is known only one edge ahead, so the two can meet on one
       bank.
     - high
     - The merge read waits, holding only its stage and the younger beats,
       and later picks treat that bank as taken.
     - ``+test=directed`` (merge-read and drain-read collisions) and
       ``+test=workload``
   * - 21
     - While awake, ``rst_core_n`` alone puts the controller in its isolated
       reset state, and ``pm_sleep_ack`` rises with no request.
     - high
     - The acknowledge state is held while ``clk_core`` is in reset and until
       the controller's state matches the request level, as the interface
       specification's Resets section states.
     - ``+test=reset_core``: ``rst_core_n`` alone in each phase of the
       handshake, checking that ``pm_sleep_ack`` moves only as the
       handshake says
   * - 22
     - A sleep request follows in-order writes whose scan has not yet moved
       the head. The drain sees nothing to send, the block sleeps, and the
       bytes are counted as lost.
     - medium
     - Quiesce also requires the scan queue and the scan pipeline to be
       empty.
     - ``+test=power``: sleep request in each cycle after in-order writes,
       checking that those bytes leave before ``pm_sleep_ack`` rises

   * - 23
     - With the R10 gates, 1,752 gates and their latches lie in PD_SW and
       lose their supply at sleep. Each gate takes its clock from behind
       the domain's own gate, which is closed while the rail is off, its
       test enable from the always-on ``scan_enable`` tree, and drives only
       switched flops.
     - none
     - No change. Nothing of a gate reaches the always-on side except
       through the clamps, which ``switched_isolate_n`` holds at 0. E2 on
       the R10 netlist had no error asleep or after power-up, all 3,419
       always-on flop outputs and 357 output bits were known from cycle
       181, and 410 bytes were reassembled and 13 beats bypassed.
     - E2 (``scripts/run_e2.sh``) on the R10 final netlist: the R10 log
       read, and run again for this review with the latch probe of row 25,
       both passing. Settled for that netlist. The gates are not in the
       plan.
   * - 24
     - Synthesis ties each new gate's test enable low. If the scan step does
       not join it to ``scan_enable``, or repair leaves an inverter in that
       path, the gated flops get no clock during shift.
     - none
     - No change. The scan step joins every gate's test enable to
       ``scan_enable`` and follows clock inverters in the enable tree.
     - ``make scan-sim`` on the R10 final netlist: all 20 chains pass. With
       the 1,752 test enables tied low, 16 of 20 chains fail, every switched
       chain with 263 of 263 bits wrong, and the four always-on chains
       pass. Both runs made again for this review. Settled.
   * - 25
     - E2 corrupts the flops and latches it lists (kit names ``DFF``,
       ``SDF``, ``DHL`` and ``DLL``) and the macros, and forces every net
       driven under ``u_switched`` unknown. The gate cells are not on that
       list, so a gate's latch might keep its value through sleep and hide
       an enable that comes back unknown.
     - low
     - No change for the latches. Their outputs and enable cones are
       forced, and the latches go unknown through their inputs. Note that
       95 cells of the PD_SW group in the R12c layout carry names outside
       ``u_switched`` (16 macro clock taps, 16 scan input buffers, the
       switched scan enable buffer and 62 repair buffers), and E2 left
       their outputs driven while asleep. E2 now takes its switched cells
       from the PD_SW group of the final database, and fails unless the
       list matches the count of cells on ``VDD_SW``.
     - E2 on the R10 netlist with a probe of the 1,752 gate latches, made
       for this review: all unknown from the first cycle asleep until the
       supply returns (cycle 247), all known one cycle later while the
       domain's clock is still stopped, and the same at start-up from an
       unknown state. Settled for the latches. The PD_SW cells are settled
       by ``make check-e2`` and ``make check-e2-cells-fault`` on R13's
       layout: E2 forces the nets of all 93,950 switched cells (94 of them
       named outside ``u_switched``, 93,926 nets against 93,832 by name)
       and passes, and it fails on a list without macro clock tap 0. Both ran
       again in R15's own checks (93,775 cells, 70 outside ``u_switched``;
       the fault now leaves out the first of those, since the R17 tree has
       no macro clock taps).
   * - 26
     - The requirement's load is 1.25 times the workload. The lock takes the
       workload's power at SS (243.9 mW in R09), and the analysis draws
       245.2 mW with the lock's macro figures added. Where is the worst drop
       after the change, and does 1.25 times stay under 3%?
     - medium
     - The worst drop on both switched rails is at macro clock tap 9
       (196.02, 112.05 um), the top of the valid group's west pin channel:
       ``VDD_SW`` 2.25% (14.2 mV), ``VSS`` 1.96% (12.3 mV), and ``VDD``
       0.91%. Static drop scales with current, so 1.25 times gives 2.82%,
       2.45% and 1.13%, all under 3%. ``VDD_SW`` keeps only 0.9 mV at the
       workload.
     - sign-off static IR drop (``signoff run --only ir``) on the R12c
       layout, read. The figures at 1.25 times are scaled from it, not run.
       Settled for R12c's layout only. The layout has been rebuilt since,
       and with 0.9 mV left the IR group must run again on the layout that
       is signed off.
   * - 27
     - ``VSS`` is now joined across the domain edges. Can a join feed the
       switched cells while ``VDD_SW`` is off?
     - none
     - No. ``VSS`` is the primary ground of both PD_AO and PD_SW, one supply
       net reused by both, and it is never switched: the chip switches
       ``VDD_SW`` outside the block, which holds no switch. A switched cell
       takes its supply only from its ``VDD_SW`` pin. A join adds metal to
       ``VSS``, which was already one net at the bumps and the M8 bridges,
       and adds no shape of ``VDD`` or ``VDD_SW``. A path would need a
       short from ``VDD`` to ``VDD_SW``.
     - supply check on the R12c layout, made for this review: no shape of
       ``VDD``, ``VDD_SW`` or ``VSS`` overlaps or touches one of another
       supply on M1 to M9 and V1 to V8, and no switched cell sits on a
       ``VDD`` rail. A ``VDD_SW`` box laid over a ``VSS`` strap was found.
       Settled, but spacing is left to DRC and LVS (row 30).
   * - 28
     - The isolation clamps and always-on buffers must still sit on ``VDD``
       and ``VSS`` rows. ``make check-domains`` checks buffers and
       inverters only, and E3 checks where the clamps are placed, not their
       supply.
     - low
     - No change to the layout. The supply check is folded into ``make
       check-domains``, which holds each cell's supply pins to its domain
       and to the M1 rails under them.
     - ``scripts/check_domains.tcl`` on the R12c layout passes (535 clock
       buffers, 48,156 other buffers and inverters, none in the wrong
       domain, region or supply), and E3 passes with 416 clamps, both run
       for this review. The supply check of row 27 finds all 416 clamps on
       ``VDD`` and ``VSS`` pins and rails, and no always-on cell on a
       ``VDD_SW`` rail. A clamp moved onto a switched row fails it. Settled
       by ``make check-domains`` and ``make check-domains-fault`` on R13's
       layout: 416 clamps and 18,589 other always-on cells on ``VDD`` and
       ``VSS``, 93,926 switched cells on ``VDD_SW`` and ``VSS``, pins and
       rails alike, and the check fails on the clamp moved onto a switched
       row. Both passed again in R15's own checks.
   * - 29
     - The joins, copied stacks and added straps might leave part of a
       supply net cut off.
     - none
     - No change. After the edits the grid step reports every shape of
       ``VDD_SW``, ``VDD`` and ``VSS`` connected. Its earlier warnings, of
       ``VSS`` in three parts and the east half of ``VDD_SW`` cut off, come
       from the generator's own check before the joins and bridges.
     - check of the power grid in the pdn stage log of R12c, read, and the
       same message for each net in the R12c IR logs on the routed layout,
       read. Settled.
   * - 30
     - The plan says that every crossing of two ``VSS`` layers gets vias.
       Crossings without a reference crossing of the same size stay bare:
       566 of ``VSS`` between M8 and M9, 60 of ``VSS`` and 24 of ``VDD_SW``
       between M5 and M6. The copied stacks, joins and added straps have not
       been through DRC or LVS.
     - medium
     - The M5 straps over the macros stopped inside an M6 strap at the
       macro edge, and the 566 were pieces of M8 laid inside M8 straps. The
       grid step now carries every strap that ends inside a crossing strap
       of its supply on to the far edge, and lays no piece where the wire
       already covers the stack. The plan (Power grid and IR drop, Vias
       between layers) gives the rule and the overlaps that stay bare: the
       220 ends of the ``VSS`` pin rows of banks 2 and 8, 31 nm wide where
       a cut needs 35 nm.
     - R14: ``make check-supply-vias`` passes on the R14a layout and fails
       on R13's (72 overlaps where a cut fits) and on R14a with one stack
       removed. ``signoff run --only ir,grid`` on R14a passes (``VDD_SW``
       2.28%). Settled in R15, the sign-off of release 1.0.1 on the new grid: DRC deck
       3 of 3, LVS 7 of 7, IR 2.34% on ``VDD_SW``, and the supply via
       check passing (22 of 22).
   * - 31
     - The recovery trials of R19 changed settings (the placer's buffers, the
       synthesis price, the tree's threshold and slew aim), not the causes
       that R18 found. The window flags are formed at the context table and
       cross about 100 um to 219 to 252 registers inside a stage whose logic
       takes 392 to 430 ps, and none of R18's RTL fixes was tried.
     - medium
     - R18's first and third fixes are in the write path: each stage-2 input
       is formed for both flag values and the flags select in the last gate,
       with a copy of the flags' last gates for each register group (R21).
       The byte test against the row boundary is made from the drain
       pointer's low bits against constants (R24f). The stage is not split.
     - R21: the window paths through the flags at +52.7 to +58.9 ps at
       sign-off (R13: +8.4 to +20.8). R24: the last misses of the gated
       layouts, on ``s2_merge_banks``, closed by R24f. R25 and R29: setup
       at sign-off given in the Release section of the README.
   * - 32
     - 14,888 of 19,435 flops read their own value back through an INVx1 on
       QN to hold, about 27,000 cells that serve only the enables, and the
       block has one clock gate. R10's gates from synthesis do not show that
       gates designed in the RTL cannot work.
     - medium
     - Each held register family was sorted by width, enable source and rate
       at the workload (R22). 117 enable gates through ``rab_clock_gate`` on
       wide groups with registered or early enables, test enable on
       ``scan_enable``, and 1,438 holds removed where a valid qualifies the
       data. The layout scripts and checks know any number of gates, and
       the chains keep each gate's flops together (R24b).
     - R22: bench, coverage, port hash, reset run and equivalence at
       synthesis. R25, and R29 for release 1.1's layout: the whole sign-off
       and the own checks on the gated layout, with cells, power and the
       enable setup at the gates in the README.
   * - 33
     - The grid had no headroom: ``VDD_SW`` and ``VSS`` kept 0.4 and 0.1 mV
       of their 15.1 mV limit in R15, and R19b and R19d failed ``VDD_SW``
       at single clock buffers.
     - high
     - The worst points sat at the far ends of rail pieces that stop at a
       halo or domain edge, 3.4 to 4.7 um from their only via stack, and the
       ``VSS`` rails stopped short of the strip's rails. Every rail end more
       than 2.7 um from a stack gets an M5 strap, and the ``VSS`` rails are
       joined across domain edges (R20b).
     - R20b: 0.84, 1.61 and 1.35% on ``VDD``, ``VDD_SW`` and ``VSS`` on R15's
       netlist. R25 and R29: IR per rail, DRC deck and LVS on the new
       straps; R29 has M6 doubled over the valid group for ``VDD_SW`` alone
       (row 35).
   * - 34
     - The power netlist and the UPF of the hand-off views were written but
       never read back.
     - low
     - ``make views`` reads the power netlist with the UPF (every cell's
       supplies against its domain) and the UPF onto the power netlist
       (domains, supplies, isolation), each with a bad input target (R23).
     - R23 on R15's layout. R25 and R29: ``make views`` on release 1.1's
       layouts.
   * - 35
     - The read and write registers of banks 12 to 15 stand west of the
       valid group (medians at x = 129 to 161 um, the banks at 252 to 346
       um, in R25 and R25b alike), so 256 wires of each of these banks cross
       the valid macros, where M6 is the one horizontal signal layer. A new
       draw of the placement (R25b) overflowed there, missed setup by 148 ps
       through single wires of up to 297 ps and ended with router markers.
     - medium
     - M6 is no longer doubled over the group for ``VSS``, which gives back
       half of the tracks that the doubling took (R26a, R26g), and the
       routed repair moves any wire of more than 100 ps on a path within
       its margin to M6 and M7 (R26f). Registers fixed beside their banks
       cut the overflow but put the long wires on the write path's line
       data (R26b, R26e), and were not adopted.
     - R26: global route and routed repair of each trial, and the IR of
       R26a and R26g. R28: the whole sign-off of the packed-array layout.
   * - 36
     - R29's flow starts detailed routing with about 786 tracks of global
       route overflow over the valid group, because the east banks' read
       and write registers stand west of the group (row 35), and closes only
       through the routed repair's long-wire moves and clock net splits.
     - medium
     - The east banks stand just east of the always-on strip and the valid
       group against the core's east edge, so no bank data crosses a macro
       group. The global route stage takes no adjustment over the group, and
       detailed routing starts only when both congestion reports are empty.
       The ordering check holds drain reads after the bank writes they rely
       on, and fails with the east banks' writes one edge late.
     - R30a to R30i (record R30); R31: no overflow, no long wire moved in the
       routed repair. Banks 14 and 15 keep their registers 70 to 89 um from
       their pins.
   * - 37
     - Repair cells are a quarter of the block in R29 (11,154 setup, 6,026
       hold, 3,487 electrical and 2,364 remapping of 95,878).
     - medium
     - Hold is repaired once, on the extracted routed design, padding only
       the ends that miss. The macros' clock pins take their branch's lead
       while clocks are ideal. ``make hold-census`` counts the hold buffers
       by family.
     - R30j to R30l; R31.
   * - 38
     - R29's worst path, +10.1 ps at SS, runs from ``drain_tready`` to the
       hold of the whole 336-bit drain port register under pins spread along
       the south edge.
     - medium
     - The port register is clocked through twelve gates beside its pins,
       so ``drain_tready`` reaches twelve gate enables, and its pin enters
       at the middle of the drain row. The gated port is proved equal to
       its enable-hold form.
     - R30g onward; R31.
   * - 39
     - The clock tree reached 58.1 ps at SS against the SDC's 60 ps, and the
       east banks' gated trees met the limit only after the routed repair
       split their nets.
     - medium
     - Enable gates move to their registers' centre before the tree is
       built, the macro branch keeps the tree's buffer distance, and nets
       over 48 ps on the global routes are split before detailed routing,
       never at a clock gate. The route gate holds every clock pin to 55 ps
       at SS and fails R29's layout.
     - R30i to R30n; R31.
   * - 40
     - The window flag check finds seven of the eight copies in R29's final
       netlist and is not among the own checks.
     - low
     - The eight flag gates are kept from placement on, and the check is an
       own check.
     - R30n and R31: eight of eight.
   * - 41
     - The block has no spare cells, so any functional fix after tape-out
       needs a new base layout.
     - medium
     - Spare islands in both domains, fixed and tied, about 1% of the placed
       cells, with their own check and a compare of two GDS files on the
       layers that a metal-only fix must leave alone.
     - R31a onward; R31.
   * - 42
     - The flag was to clear when a read is answered, but the read takes its
       value at decode and the response may leave much later. A ``POWER``
       read decoded while the rail is off waits behind a long bypassed
       segment, and the rail comes back before the response leaves. Cleared
       at the answer, that restore is lost: the response reads state 2 with
       bit 2 clear.
     - high
     - The read takes the flag and clears it in its decode cycle, and a
       restore in that cycle wins, so the flag stays set for the next read.
       The interface specification gives the decode cycle's distance from
       the ingress transfer.
     - Port monitor of restores and reports in every test; tests
       ``late_answer`` and ``same_cycle`` (one-cycle sweep of the read across
       the restore); mutant of the clear at the answer caught.
   * - 43
     - The reference model that every test shares expects ``ID``
       0x52414201 and ``POWER`` 0 after a wake, so on the patched RTL the
       first poll after each wake returns 0x4 and every sleep test fails,
       and the reset test expects the old ``ID``.
     - medium
     - The patched testbench changes the model first. It predicts bit 2 from
       the restores and the reports already seen, and leaves it free only
       for a read whose entry and decode fall on either side of a restore.
     - Whole patched testbench on the patched RTL, and in sign-off on the
       change's netlist.
   * - 44
     - One survivor of the locked testbench cannot fail any RTL test: the
       ``scan_mode`` term of the scan-out isolation gates the switched
       chains' RTL scan-out, which is tied to 0 because the chains are
       stitched in layout.
     - medium
     - Recorded as equivalent at RTL, and covered by the scan shift
       simulation on the final netlist, which fails on the 16 switched
       chains of a copy with that term tied low (release 1.3 ran it on the
       change's netlist). Of the other two, the
       scanner's mask select gets a testbench test, and the context table's
       end update is equivalent, since the registers it reloads are read
       only in the cycle after a load that happens anyway.
     - ``make check-scan-isolation`` (CI item ``ci-scan-isolation``);
       test ``head_positions`` with three
       mask select mutants caught; test ``end_restart`` (restarts behind an
       end update), which the equivalent mutant passes.
   * - 45
     - A continuous integration that never builds the change lets a spare
       left on its tie, an open touched net or an RTL patch that disagrees
       with the wiring land, to show only in ``make signoff``.
     - medium
     - For release 1.3, CI applied the change after the flow's final stage,
       checked the spares against the change list, ran the route gate on the
       changed database and proved the changed netlist equal to the patched
       RTL. From release 1.4 the change is in the RTL, and CI builds that RTL
       through the final stage, runs the route gate and proves the final
       netlist equal to it.
     - Release 1.3: CI targets of commit ddd25b1 (``ci-eco-layout``,
       ``ci-eco-route``, ``ci-eco-equiv``). Release 1.4: ``ci-flow``,
       ``ci-route`` and ``ci-equiv``.

   * - 46
     - The two output registers move ``drain_tready``'s long wire rather
       than remove it: after a transfer the next beat must show at every
       pin, so some state along the 350 um of pins still follows
       ``drain_tready`` in its cycle, and each output gains a select on a
       class already at -2.0 ps. A write pointer not reset with the flags
       sends the second beat first, and a burst lock released at the pins
       brings ``drain_tready`` back to the 336 load multiplexers. A proof
       against the new port's own form would not cover the change of
       registers.
     - high
     - Twelve one-hot copies of the read pointer beside the gate groups,
       ``drain_tready`` as a buffered line, both legs budgeted against
       286 ps before adoption, pointers, flags and copies reset together,
       the lock released at the port's accept as now, and the new port
       proved against the present port and skid with the three pointer
       invariants.
     - Flow at 0.666 ns to global route with the new port (both legs against
       -5.5 and -2.0 ps in R34b); ``equiv-drain-port`` against the present
       port; tests toggling ``drain_tready`` every cycle and resetting with
       both registers full. Not yet run.
   * - 47
     - The SLVT share has no budget. R34b reads 24.4% at global route
       against 25%, a margin of a few hundred cells, before the routed
       repair closes 72 endpoints (-198.2 ps) and before the port's 336
       selects are added.
     - high
     - Share recorded at every stage, counted as the own check counts it;
       port selects off SLVT unless needed; a power recovery pass after the
       routed repair; hold buffers from RVT.
     - ``make check-vt`` on the final netlist of the routed flow at
       0.666 ns. Not yet run.
   * - 48
     - The ``VSS`` headroom is overstated at its worst point: scaled by the
       valid group alone, whose access power follows the clock, valid macro
       3 reads 2.36% rather than 2.34%, and the write data repair lands
       there. The M6 option crosses the pin channels between valid macros 2
       and 3 and 6 and 7. Registering the valid write data would leave up to
       1,024 macro inputs needing 50 ps of hold from wire alone, padded in
       the same channels.
     - medium
     - Grid chosen for at most 2.3% from a sign-off power report at
       0.666 ns: M7 ``VSS`` straps over macros 3 and 7 first, then M8 and M9,
       M6 last. The final write enable AND stays after the new register.
     - Static IR analysis of every rail on the placed and the signed-off
       design at 0.666 ns; ``make hold-census`` on the routed layout
       (valid write data family). Not yet run.
   * - 49
     - A registered same-context flag in the head update loop goes wrong
       when a mask is held behind a drain read, or a stale row is dropped,
       while another context's head enters the stage: the next mask of the
       first context takes that head and lap and can pass unwritten bytes.
     - medium
     - Flag recomputed every cycle against the stage's content after the
       edge, with a stage-written term; the pipeline model takes the flag,
       the hold and the drop before the RTL.
     - ``make model`` with the new flag; directed tests of the hold and the
       drop. Not yet run.
   * - 50
     - The flow can run at 0.666 ns while the limits, the early check and
       the testbench judge 0.714 ns, so a layout that misses 0.666 ns could
       read as a pass, with two sources for one period.
     - medium
     - The make variable takes its default from the limits' ``clk_core``
       period, and no run at 0.666 ns is signed off before the limits move.
       The testbench holds at any period (R34a).
     - Settled: ``scripts/core_period.py`` reads 714.0 from the limits, 666.0
       from a copy at 0.666 ns, and fails on a copy without the clock; R34a
       runs the whole testbench at four periods.
   * - 51
     - Registering the context table's report select delays each walk
       report by a cycle. If the walk's finished term still comes from the
       walk index, the clamps can close while the last context's report is
       in the register, and ``BYTES_LOST_AT_SLEEP`` misses its bytes.
     - low
     - The finished term is taken from the report register's valid bit.
     - Sleep test in which only the last walked context holds bytes. Not
       yet run.

No requirement was relaxed to close a finding.
