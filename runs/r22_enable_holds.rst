R22: enable holds at their cause
================================

The kit's scan flops have no enable pin and give only QN, so every register
that keeps its value is a flop behind a hold multiplexer that reads QN back
through an inverter. R16 counted 14,888 of 19,435 flops with such a D cell in
the synthesized netlist, 12,134 of them an AO32x1, which makes the holds the
largest class of cells in the block. R10 had tried clock gates inserted by
synthesis, eight flops to a gate with late enables included, and lost 53 ps
of setup. Here we take the holds out in the RTL instead: each register family
either loses a hold that its function does not need, or gets a clock gate
through ``rab_clock_gate`` for a whole word or field, opened from a register
or a short decode of registers, or keeps its hold for a stated reason.

Families
--------

The table sorts the registers of R15's synthesis (87,539 cells, the baseline
of main) by family. Holds are counted by ``scripts/inverter_census.py
--families`` as flops whose D cell reads their own QN, through an inverter or
directly. The census sees only the cell in front of D, so a family whose RTL
did not change can move between runs (``u_drain_buffer.head_entry`` reads 8
in R15 and 247 after). The "after" counts are those of f996894. The rate is the share of cycles in which one register
of the family loads, over the workload's measurement window of 16,000 cycles
at 16 contexts (``scripts/enable_rates.sh``).

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Holds before / after
     - Enable derived from
     - Rate
     - Choice and reason
   * - ``u_drain_buffer.entry``
     - 3,006
     - 2,955 / 0
     - tracker's valid and the write pointer, both registers
     - 0.092
     - gate per entry (9 of 334 flops). A buffer entry must keep its beat
       until it is read.
   * - ``u_bank_array.g_bank[].write_data``, ``write_word``
     - 2,176
     - 2,176 / 2,047
     - ``bank_write``, a register of the write path
     - 0.117
     - gate per bank (16 of 136). The 2,047 that remain are the forward
       merge, which combines the new bytes with the register itself, not a
       hold.
   * - ``u_drain_gather.read_data``
     - 2,048
     - 2,048 / 0
     - registered pick valid and a decode of its bank
     - 0.103
     - gate per bank (16 of 128). Loading every cycle would have removed
       the hold too, but the gate also stops the clock of 2,048 flops in
       nine cycles of ten.
   * - ``u_bypass.entries``
     - 1,312
     - 1,311 / 0
     - push from registers and the write pointer
     - 0 (no bypass traffic in the window)
     - gate per entry (4 of 328), always-on.
   * - ``u_context_table.head``, ``drain``, ``end_pointer``
     - 1,536
     - 1,091 / 0
     - scanner result, drain update or end stage with their context, and the
       start, all registers
     - 0.044, 0.052, 0.059
     - gate per context and field (48 of 32). The end entry now loads
       the larger of the staged sequence and ``end_current`` at every
       staged update of its context, which equals its old value whenever
       the stage is valid, so its enable needs no 32-bit compare.
   * - ``u_pdu_tracker.state_offset``, ``state_tail``
     - 816
     - 787 / 0
     - write-back or start with their context, registers
     - 0.052
     - gate per context (16 of 51).
   * - ``u_pdu_tracker.out_*``, ``mark_*``
     - 680
     - 629 / 4
     - ``beat_valid`` or reset, registers
     - 0.826
     - one gate. The mark registers now also load during reset, which
       nothing reads, since ``mark_valid`` is clear.
   * - ``u_pdu_tracker.lookup_*``, ``write_*``
     - 113
     - 84 / 23
     - ``early_valid``, ``mark_valid``
     - 0.826
     - one gate each.
   * - ``u_config.responses``
     - 132
     - 132 / 0
     - response push and write pointer, registers
     - 0 in the window
     - gate per entry (2 of 66), always-on.
   * - ``u_config`` packet and command fields, ``u_context_table.command_*``
     - 188
     - 184 / 0
     - packet taken (ingress valid and the IDLE state), the DECODE state,
       and the command valid and ready, all registers
     - 0 in the window
     - one gate each (90, 49 and 49 flops).
   * - ``u_drain_gather.group_low``, ``group_high``, ``beat_data``
     - 1,024
     - 926 / 0
     - registered pick valid
     - 0.826
     - hold removed. Without a pick the read flags and keep are clear, so
       zeros load, and the next stage reads them only after a pick.
   * - ``u_drain_gather`` read, group and beat descriptors
     - 120
     - 119 / 0
     - pick valid, ``read_valid``, ``early_valid``
     - 0.826
     - hold removed, since each next stage reads them only behind its
       valid.
   * - ``u_drain_sched.drain_word``, ``address_*``, ``gather_*``
     - 294
     - 292 / 0
     - pick valid, ``address_valid``
     - 0.826
     - hold removed. A bank port takes its word only with its
       ``drain_read`` bit, and the descriptors are read behind
       ``address_valid`` and ``gather_valid``.
   * - ``u_drain.port``, ``u_drain.skid``
     - 672
     - 470 / 611
     - ``drain_tready`` at the port, and the reassembled valid through the
       clamps
     - 0.869, 0.826
     - kept. The port must hold its beat while ``drain_tready`` is low, and
       both enables arrive late. See below for the skid.
   * - ``u_ingress.head``, ``u_ingress.skid``
     - 670
     - 668 / 613
     - ``seg_ready`` of the write path, and ``ingress_tvalid`` at the port
     - 0.968, 0.950
     - kept. Both enables are late combinational signals. See below for
       the skid.
   * - ``u_drain_buffer.head_entry``
     - 334
     - 8 / 247
     - ``out_ready`` from the drain port, across the domain border
     - 0.461
     - kept, because the enable is a late combinational signal.
   * - ``u_write_path.*``
     - 2,421
     - 2,291 / 2,246
     - ``seg_accept``, ``s1_advance``, ``s2_advance``
     - 0.950
     - kept, because the write path is under a separate change after R18
       and was not edited here.
   * - ``u_scanner.*``
     - 435
     - 299 / 297
     - the head update loop
     - not counted
     - kept. The scanner holds the closest loop of the block, and R10 left
       it out for the same reason.
   * - ``u_context_table.ring_log2``, ``digest``, ``u_pdu_tracker.state_digest``
     - 128
     - 125 / 128
     - a start of the context
     - 0 in the window
     - kept. Two to six flops per context would need a gate each.

We also tried to load each port's skid register on every cycle while it is
empty, behind a gate opened by ``~skid_valid``, a register. On top of 32dfa30
that saved only 263 cells in synthesis (70,564 to 70,301), and the gate's
enable shared the select net of the head or port multiplexer, 335 loads,
which synthesis's estimate met by 2.4 ps. It was not kept.

The other families hold 32 flops or fewer per enable, mostly control and
configuration registers, and were not changed.

In all, 117 new gates clock 12,007 flops, 62% of the block's flops. At the
workload they open for 12.6% of those flops' cycles, weighted by the rates
above. Every new gate has ``scan_enable`` as its test enable, so shift clocks
every flop, while the domain's own gate keeps ``scan_mode``. The 109 gates
inside ``u_switched`` lie in PD_SW behind the domain's gate, and the eight of
the bypass and the configuration unit are always-on.

Synthesis
---------

Each step was synthesized with ``make synth`` on cores 12 and 13 and counted
with the census. The baseline is main's synthesized netlist of R15.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - 009afb7
     - 4cc8117
     - 32dfa30
     - f996894
   * - Cells
     - 87,539
     - 74,489
     - 70,809
     - 70,564
     - 70,378
   * - Flops
     - 19,435
     - 19,432
     - 19,432
     - 19,432
     - 19,432
   * - INVx1
     - 19,555
     - 14,491
     - 12,274
     - 11,761
     - 11,778
   * - AO32x1
     - 17,495
     - 13,009
     - 11,678
     - 11,287
     - 11,385
   * - Clock gates (ICGx1)
     - 1
     - 46
     - 115
     - 115
     - 118
   * - Flops whose D cell reads their own QN, through an INVx1 / directly
     - 14,888 / 2,203
     - 9,049 / 618
     - 6,808 / 509
     - 6,313 / 508
     - 6,322 / 422
   * - Area (um2, synthesis)
     - 36,711.4
     - 35,527.5
     - 35,150.0
     - 35,144.2
     - 35,132.5

The cell count fell by 17,161. The last step saved only 186 cells, since
synthesis rebuilt some multiplexers around the removed holds with more
AO32x1, and its gain is mainly the clock power of 188 flops that load a few
times per configuration packet. Synthesis's own estimate keeps the clock
met, at +0.5 ps against R15's +6.5 ps. Its worst path now runs inside the
PDU tracker's output stage, from ``mark_rest`` to ``mark_offset``, both
behind one gate. The estimates of the steps before read +1.8 ps (32dfa30)
with the worst path from ``lookup_offset`` to ``mark_rest``, so the figure
moves by a few picoseconds with each netlist.

The enable of every gate was timed on the final synthesized netlist with ideal
clocks at SS (``scripts/gate_enables.tcl``, no wires). The latest arrive at the
context table's gates, where a context compare meets the start decode:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Latest enable (ps)
     - Slack, ideal clock (ps)
   * - ``u_context_table`` end, drain, head
     - 48
     - 411.8
     - +222.0
   * - ``u_pdu_tracker.g_state[]``
     - 16
     - 390.8
     - +243.7
   * - ``u_bypass.g_entry[]``
     - 4
     - 307.7
     - +324.7
   * - ``u_config.g_response[]``
     - 2
     - 297.1
     - +342.5
   * - ``u_drain_gather.g_bank[]``
     - 16
     - 277.6
     - +358.0
   * - ``u_pdu_tracker`` output stage
     - 1
     - 260.9
     - +379.6
   * - configuration packet and command fields, context table command
     - 3
     - 222.1
     - +410.1
   * - ``u_drain_buffer.g_entry[]``
     - 9
     - 173.2
     - +461.6
   * - ``u_bank_array.g_bank[]``, ``u_pdu_tracker`` lookup and write-back
     - 18
     - 132.9
     - +491.7

A gate's clock arrives ahead of its flops' by the subtree behind it, about 50
to 100 ps at SS, so every gate keeps more than 120 ps for wires before
layout.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - testbench at 16 contexts, all 11 runs (``scripts/bench_sizes.sh``
       with ``SIZES=16``)
     - 009afb7, 4cc8117, 32dfa30, f996894
     - 11 passed each time
   * - testbench at 64 and 80 contexts (``make bench-sizes``)
     - 009afb7 (64 only), f996894
     - 11 and 22 passed
   * - sign-off ``bench`` and ``coverage`` (``--only bench,coverage``)
     - 32dfa30, f996894
     - pass both times, 15 of 15 and 8 of 8 items, lines and branches 100%
       (1,392 and 580 points at f996894), workload 0.929 / 0.826 beats per
       cycle and 12 cycles of latency, as in R15
   * - testbench in four states (``make bench``, workload)
     - 32dfa30, f996894
     - pass, 20,080 cycles, the same figures as main
   * - equivalence of the synthesized netlist with the RTL
       (``make equiv-synth``)
     - 009afb7, 4cc8117, 32dfa30, f996894
     - equivalent, exit 0 (28 s, 39 s, 49 s, 30 s)
   * - four-state reset run (``scripts/check_reset_x.sh``)
     - 009afb7, 32dfa30, f996894
     - pass, 575 samples, 0 unknown
   * - port hash of all 11 runs against main (``scripts/enable_rates.sh``)
     - 32dfa30, f996894
     - equal in every run, and every run passes

The port hash folds every output of every cycle, valid or not, so in the
two-state simulator the locked tests see the same ports in every cycle before
and after the change, also where a hold was removed.

Layout
------

The layout scripts were taught the new gates in commits da7d0f1 and
6ed932c: the domain gate is found by its place in the tree, enable gates
are counted with their domain, macro taps never hang behind one, the
domain check, E2 and the floorplan check know them, and each enable gate
is sized until its output net is within 40 ps at SS. Both gated netlists
then went through the whole flow on the unchanged synthesis settings and
placement. Setup is the route gate's at SS, power the sign-off command's
``power`` check at SS, split by ``scripts/power_groups.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - 009afb7 (45 gates)
     - f996894 (117 gates)
   * - Setup / hold, final (ps)
     - +10.1 / +10.1
     - -2.8 / +9.8
     - -42.3 / +8.8
   * - Placed cells, taps and fill left out
     - 112,365
     - 109,591
     - 101,351
   * - Clock slew at SS, worst pin (ps)
     - 53.0
     - 49.0
     - 58.0
   * - Enable setup at the gates, worst (ps)
     - n/a
     - +91.2
     - +46.6
   * - Flop clock arrival, every tenth flop (ps)
     - 361 to 400
     - 422 to 449
     - 422 to 463
   * - Power (mW): total, registers, clock with gates
     - 249.7, 29.9, 14.2
     - 235.3, 21.5, 11.5
     - 232.0, 18.3, 11.2

Power falls below release 1.0's 243.9 mW with either netlist, mostly in
the registers. Setup did not close on f996894. Its misses sat in the
write path (221 endpoints), the valid macros' data pins and the scanner,
on a tree about 65 ps deeper than R15's. Splitting gates by location,
moving gates to their flops' centre, leaf-level gates, other sink
clusters, a post-route repair of the tree and other skew limits were
tried there and were all worse or the same. The layout that release 1.1
takes, with the write path change of R21, its own synthesis and placement
settings and the stitching by clock net, is recorded in R24.

Not checked
-----------

- The layouts above ran the route gate, the domain, floorplan, E2 and
  scan shift checks and equivalence, and the ``power`` check. Their other
  sign-off checks were not run.
- The sign-off command's ``mutants`` ran only on the RTL of release 1.1
  (R24), where one survivor lies in this change, in the context table's end
  update. An enable held high loads its register on every cycle. For the
  gather's read gates and the tracker's lookup and write-back gates that
  changes no port, since their readers take the register only in the cycle
  after a load, so such a mutant can only be replaced by the command's
  proof. For the tracker's output gate it can change ``drain_tdata`` only
  while ``drain_tvalid`` is low, and for the context table's end gates only
  after a start of the context whose end update was staged last. The
  ``rst_sync`` term of the output gate matters only to values before the
  first beat, which a two-state run starts at zero.
- Gate-level simulation was not run on these two layouts.
