Granadilla-RAB design plan
==========================

Granadilla-RAB is the reassembly buffer of one 200G port. The TCP receive
engine hands it payload segments in any order, each tagged with its context
and the sequence number of its first byte. The block writes each segment
straight into the context's ring in sixteen single-port data banks, marks the
written bytes in eight valid macros, advances each context's in-order head,
and streams the in-order bytes to host DMA with iSCSI PDU starts marked. It
is one flat block, ``granadilla_rab``, in ASAP7 at 1.4 GHz, with 115,109
placed cells (R09) and 24 SRAM macros. The datapath and all macros sit on
the switched rail ``VDD_SW``. A small always-on part on ``VDD`` keeps the
ports, the configuration, the power-manager handshake and a bypass running
while reassembly is off.

The ports, packets and registers are specified in the Granadilla-RAB
interface specification. This plan gives the structure behind them, the
sizes and margins that follow from it, and the floorplan and clocking.
Figures marked as estimates rest on the SRAM macros' typical-only views.
Measured figures name their run (R01 and on), whose record is kept with the
run table.

Data flow
---------

A data segment enters through the always-on ingress port, which registers
it, checks its beats and steers it either to reassembly in ``u_switched`` or
to the bypass. In ``u_switched`` the write path looks up the context, drops
bytes outside the context's window, rotates the beat to its position in the
ring and writes two or three bank lines and one or two valid rows. The
scanner moves the head over bytes whose valid bits are set. The drain
scheduler picks contexts with bytes between the drain pointer and the head
in round robin and reads two bank lines a cycle. The gather pipeline brings
the 256-bit beat to the drain buffer near the south edge, the PDU tracker
marks it, and the always-on drain port sends it to host DMA.

Sizes
-----

Windows and rings
~~~~~~~~~~~~~~~~~

The data banks hold 64 KiB. Each context owns a region of ``WINDOW`` bytes
at ``context * WINDOW``, where ``WINDOW`` is the largest power of two not
above 65536 / ``CONTEXT_COUNT``. A start command gives each context a ring
of ``RING`` bytes, a power of two from 256 up to ``WINDOW``, at the bottom
of its region. The ring cannot go below 256 bytes, since a valid row of 64
bytes must not be a whole lap old when its scan result arrives.

.. list-table::
   :header-rows: 1

   * - ``CONTEXT_COUNT``
     - 65536 / count
     - ``WINDOW``
     - ``WINDOW_LOG2``
     - ring sizes (log2)
     - bank words per region
     - valid rows per region
     - bytes in use
   * - 16
     - 4096
     - 4096
     - 12
     - 8 to 12
     - 16
     - 64
     - 65,536
   * - 64
     - 1024
     - 1024
     - 10
     - 8 to 10
     - 4
     - 16
     - 65,536
   * - 80
     - 819.2
     - 512
     - 9
     - 8 and 9
     - 2
     - 8
     - 40,960

In general a count of 16 gives 4096 bytes, 17 to 32 give 2048, 33 to 64
give 1024 and 65 to 80 give 512. Unless ``CONTEXT_COUNT`` is a power of
two, part of the banks is unused, because regions stay aligned powers of
two. The ring size travels to
``u_switched`` as ``cmd_ring_log2`` (4 bits, 8 to 12).

Data and valid address maps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A byte of sequence number ``s`` in context ``c`` sits at ring position
``p = s mod RING`` and at byte address ``A = c * WINDOW + p``. Positions
are taken from the sequence number itself. Bank lines then fall on
multiples of 16 in sequence space, and a drain beat starts at a multiple of
16. The byte's lap is the integer part of ``s / RING``, and its lap parity
is bit ``log2 RING`` of ``s``.

.. list-table::
   :header-rows: 1

   * - Store
     - Selects
     - Bits of ``A``
   * - data banks (16 x 256 words x 16 bytes)
     - bank, word, byte in line
     - ``A[7:4]``, ``A[15:8]``, ``A[3:0]``
   * - valid macros (8 x 128 rows x 64 bits)
     - macro, row, bit
     - ``A[8:6]``, ``A[15:9]``, ``A[5:0]``

Consecutive 16-byte lines go to consecutive banks, and consecutive 64-byte
valid rows go to consecutive macros. A 32-byte beat therefore touches two or
three banks and one or two valid macros, and no macro twice.

As an example, take 64 contexts (``WINDOW`` 1024), context 5 with a
1024-byte ring, and a 64-byte segment at ``s = 0x123457E8``. The region
starts at ``A = 0x1400``. The first beat carries positions 1000 to 1023 and
then 0 to 7, because the ring wraps after lane 23.

.. list-table::
   :header-rows: 1

   * - Beat, lanes
     - Positions
     - ``A``
     - Bank, word
     - Valid macro, row, bits
     - Lap parity
     - Bank write
   * - 0, 0 to 7
     - 1000 to 1007
     - ``0x17E8``
     - 14, 23
     - 7, 11, 40 to 47
     - 1
     - merged (first line of the segment)
   * - 0, 8 to 23
     - 1008 to 1023
     - ``0x17F0``
     - 15, 23
     - 7, 11, 48 to 63
     - 1
     - whole line
   * - 0, 24 to 31
     - 0 to 7
     - ``0x1400``
     - 0, 20
     - 0, 10, 0 to 7
     - 0
     - kept in the carry register
   * - 1, 0 to 7
     - 8 to 15
     - ``0x1408``
     - 0, 20
     - 0, 10, 8 to 15
     - 0
     - whole line with the carry
   * - 1, 8 to 23
     - 16 to 31
     - ``0x1410``
     - 1, 20
     - 0, 10, 16 to 31
     - 0
     - whole line
   * - 1, 24 to 31
     - 32 to 39
     - ``0x1420``
     - 2, 20
     - 0, 10, 32 to 39
     - 0
     - merged (last line of the segment)

Beat 0 writes banks 14 and 15, and beat 1 writes banks 0, 1 and 2. The
valid bits of positions 0 to 39 take parity 0 because they belong to the
next lap (``s`` from ``0x12345800`` on).

Partial lines
~~~~~~~~~~~~~

The banks have no write mask. Inside a segment the write path holds the
partial last line of each beat in a carry register and completes it with the
next beat. The first and last kept line of a segment, after trimming at the
window, are read, merged and written back. Lanes cut off by the window test
never reach a bank. When a merge read hits a line that is still in the write
pipeline, the data come from the forward path and the bank read is dropped.

Context state
~~~~~~~~~~~~~

Context state is kept in flops, in ``rab_context_table`` except for the
PDU fields, which ``rab_pdu_tracker`` keeps. The widths below are for 64
contexts, where an offset in the ring has ``WINDOW_LOG2`` = 10 bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - enable
     - 1
   * - log2 ``RING``
     - 4
   * - header and data digest enables
     - 2
   * - sequence base of the head's lap (bits 31 to 8, the rest are zero)
     - 24
   * - head offset and head lap parity
     - 11
   * - drain pointer of completed reads, offset and lap
     - 11
   * - end ``E``, one past the highest byte accepted
     - 32
   * - sequence number of the next PDU start
     - 32
   * - basic header bytes 4 to 7 seen so far, and a flag for each
     - 36
   * - row read queued
     - 1
   * - total
     - 154

The total is 158 bits at 16 contexts and 152 at 80. At 64 contexts the
table holds about 9,900 flops.

A start waits until no segment, scan or drain beat of the context is in
flight. It then writes the valid bits of the ring so that none reads as set,
and only then sets the enable. Because positions follow the sequence number,
a start sequence ``S`` in mid-ring splits the ring: positions from
``S mod RING`` up are first reached in the lap of ``S`` and are written to
the complement of its parity, while positions below are first reached in the
next lap and are written to the parity of ``S``. Consecutive rows sit in
different macros, and the scrub of a 4096-byte ring takes 8 cycles.

Units and the domain boundary
-----------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - ``rab_ingress_port``
     - AO
     - port registers and skid buffer, beat check, steering, ``ingress_tready``
   * - ``rab_config``
     - AO
     - configuration packets, global registers and counters, responses
   * - ``rab_bypass``
     - AO
     - FIFO for segments that are not reassembled
   * - ``rab_drain_port``
     - AO
     - choice among reassembled bursts, bypassed segments and responses,
       port registers, skid buffer
   * - ``rab_power_ctrl``
     - AO
     - isolation, switched reset and switched clock gate, on ``clk_core``
   * - ``rab_pm_if``
     - AO
     - ``pm_`` handshake on ``clk_pm``
   * - ``rab_iso_clamp``
     - AO
     - one AND cell for each bit leaving ``u_switched``
   * - ``rab_switched``
     - SW
     - hierarchy of the switched domain, instance ``u_switched``
   * - ``rab_context_table``
     - SW
     - context state
   * - ``rab_write_path``
     - SW
     - window test, trimming, rotation, carry and merge, bank and valid writes
   * - ``rab_valid_store``
     - SW
     - parity writes, row reads, scrub
   * - ``rab_scanner``
     - SW
     - head updates, one row or write mask a cycle
   * - ``rab_bank_array``
     - SW
     - sixteen banks and their arbitration
   * - ``rab_drain_sched``
     - SW
     - round robin over contexts, two line reads a cycle
   * - ``rab_drain_gather``
     - SW
     - pipelined gather from the bank groups, keep, null lanes zeroed
   * - ``rab_drain_buffer``
     - SW
     - 8-entry FIFO with a credit for each pick
   * - ``rab_pdu_tracker``
     - SW
     - iSCSI PDU start marking

Clock gates, synchronizers, reset synchronizers, clamps and macros sit behind
the wrappers ``rab_clock_gate``, ``rab_sync``, ``rab_reset_sync``,
``rab_iso_clamp``, ``rab_bank_sram`` and ``rab_valid_sram``.

The always-on top instantiates ``rab_switched`` and clamps all of its
outputs. A clamp is an AND with the active-low isolation enable, and a
closed clamp gives 0. In ``scan_mode`` the isolation enable is forced
open. Inputs into ``u_switched`` are not clamped, since they are driven from
the powered side. Byte lanes whose keep bit is clear are zeroed before the
clamp, to keep unknown bank data away from the drain port after power-up.

.. list-table::
   :header-rows: 1

   * - Group
     - Into ``u_switched``
     - Out of ``u_switched`` (clamped)
     - Clamps
   * - clock and reset
     - ``clk``, ``rst_sync``
     -
     - 0
   * - segments
     - ``seg_valid``, ``seg_data`` (256), ``seg_keep`` (32), ``seg_last``,
       ``seg_context`` (7), ``seg_seq`` (32)
     - ``seg_ready``
     - 1
   * - context commands
     - ``cmd_valid``, ``cmd_op`` (2), ``cmd_context`` (7), ``cmd_seq`` (32),
       ``cmd_ring_log2`` (4), ``cmd_digest`` (2), ``cmd_field`` (2)
     - ``cmd_ready``, ``cmd_done``, ``cmd_rdata`` (32)
     - 34
   * - reassembled beats
     - ``out_ready``
     - ``out_valid``, ``out_data`` (256), ``out_keep`` (32), ``out_last``,
       ``out_context`` (7), ``out_seq`` (32), ``out_pdu_start``,
       ``out_pdu_lane`` (5)
     - 335
   * - power sequencing
     - ``quiesce_req``
     - ``quiesced``
     - 1
   * - counter events
     -
     - ``evt_bytes_accepted`` (6), ``evt_bytes_outside`` (6),
       ``evt_lost_valid``, ``evt_lost_bytes`` (16)
     - 29
   * - scan
     - ``scan_enable``, ``scan_in`` (16)
     - ``scan_out`` (16)
     - 16
   * - total
     - 400 bits
     - 416 bits
     - 416

Context commands reach ``u_switched`` one at a time, only while the rail is
on, and only after all earlier segment beats have been transferred. No
segment beat follows a command before its ``cmd_done``. The always-on side
keeps a copy of the enables, sets a bit on a start's ``cmd_done``,
clears it when a stop is issued, and clears them all at power-down.

Pipeline and latency
--------------------

The first byte of an in-order segment, with the drain idle and
``drain_tready`` high, moves through the stages below. Edges are
``clk_core`` rising edges after the ingress transfer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - ingress port register (AO)
   * - 1
     - context lookup
   * - 2
     - window position, trim, merge line address, test against the live head
   * - 3
     - head advanced from the write mask, merge read at the bank
   * - 4
     - drain scheduler picks the context
   * - 5
     - merged line and other lines written at the bank, drain address
       registered beside each bank group
   * - 6
     - drain bank read
   * - 7
     - read register beside each bank
   * - 8
     - group gather register
   * - 9
     - final gather, keep, null lanes zeroed
   * - 10
     - PDU tracker output register (added in the RTL)
   * - 11
     - drain buffer (passed straight through when empty), clamp, drain port
       register (AO), ``drain_tvalid`` high
   * - 12
     - earliest drain transfer

The PDU tracker needs the beat's header bytes and its context's state in one
cycle, so we gave it its own register at edge 10. That leaves two cycles of
the 14 for long wires. Any stage that the RTL adds is entered in this table,
with its edge. Edge 4 holds only when the scheduler is idle and takes the
context straight from the head update. Otherwise the round robin registers
its choice a cycle earlier.

The head may move ahead of the bank write, but a drain read of a line cannot
come before that line's write, since the pick at edge 4 reads at edge 6 and
the write lands at edge 5. A hold in the write pipeline holds the head
advance of the held beat with it. A beat writes its valid bits as it leaves
the window stage at edge 3, so the head may run up to two edges ahead of the
data, and the drain still reads one edge after the write.

``make check-ordering`` binds a check into every test of the testbench on the
RTL. It queues each bank line of a beat with the bytes whose valid bits the
beat turns on, and takes the line off when that bank's macro is written. A
drain read fails the check if a byte that its keep uses is still queued for
its line, or if a write takes its port. Bytes that a duplicate writes again are
not queued, since their valid bits are already set and the earlier copy holds
the same data. Over the eleven tests the check covered 102,688 drain line
reads, of which 79 met a write to the same line in flight. In 40 of those the
write was setting new bytes of a partial line that the drain did not use.
``make check-ordering-fault`` writes banks 12 to 15 one edge late in a copy of
the RTL, and the check fails in every test.

The drain port register (336 bits, in the order of the drain pins along the
south edge: ``tlast``, ``tuser``, ``tkeep``, ``tdata``) is clocked through
twelve clock gates, one for each group of 28 bits, placed beside its pins. Each
gate is enabled by ``port_load`` and opened by ``scan_enable`` in test. The
late input ``drain_tready`` (360 ps budget) therefore reaches twelve gate
enables and the port's valid flags, where in R29 it reached the holds of 336
flops spread over 350 um and set the worst setup path. ``make
equiv-drain-port`` proves the gated port equal to its enable-hold form, kept
in ``tests/drain_port_equiv/``.

The drain buffer has 8 entries, two more than the six stages from the pick
to the buffer. The scheduler picks only while it has a credit, and a credit
returns when a beat leaves the buffer. The window test uses the drain
pointer of completed bank reads, and the beats read but not yet sent are at
most the 8 credits and the two always-on drain registers, 320 bytes. That
lies inside the 512 bytes that the interface specification allows.

Bank arbitration
----------------

Each bank has one port, shared by segment writes, merge reads and drain
reads. Collisions are rare at the sustained rate (a beat uses about 2.5
banks on the write side and 2 on the drain side, out of 16), but each case
has a fixed outcome.

Writes have a fixed slot at edge 5 of their beat. Their banks are known at
edge 2, three edges ahead.

The bank of a merge read is known at edge 2, one edge before the read. A
merge read that meets a bank written in the same cycle waits one cycle, and
holds its stage and the younger beats. Older beats go on.

The drain scheduler picks a line pair at edge 4 for a read at edge 6, and it
sees the write banks of edge 6 when it picks. It chooses a pair whose banks
are free of those writes and of any merge read waiting for that cycle, and
an issued drain read cannot fail.

A merge read's bank becomes known only one edge ahead, after the drain pick
for that cycle is committed. A merge read that meets an issued drain read
therefore waits one cycle, holding only its stage and the younger beats.
Picks made after that treat the waiting bank as taken in the cycle of the
retried merge read.

A context that has lost two picks in a row to bank conflicts takes its banks
at the third. The write pipeline then holds for one cycle to move its
writes out of the drain read's cycle.

The sustained target of 0.7 beats a cycle each way is counted as payload
bytes divided by 32, with all holds and waits included.

Head update
-----------

The scanner is the only writer of the head. Its update stage takes one
registered row a cycle, either a valid row read from a macro or the mask of
a write that reaches the head. It keeps the head and lap of the context in
a register of its own. The one-cycle loop is then a parity compare, masking
below the head, a 64-bit find-first-zero, an add and a select, without the
table's read multiplexer. When the next row is for the same context the
select takes the stage's result. The table copy is written a cycle later,
and each reader of the head (ingress lookup, drain scheduler, next scan)
forwards from the latest results.

A head write does not move the head backwards. A row update carries the
head row and lap from the time of its read and is dropped if either has
changed since. A write mask shows only the bytes just written. When the head
stops at the end of a mask, the context is therefore queued for a row read.

A write is tested against the head at edge 2, and a scan can move the head
at the same time. The write can then miss the head it should have advanced.
To cover this, a row read of the context is queued whenever a valid write
lands in the head's current row, and whenever the head enters a new row.
The row read is issued after the valid write and sees the new bits. A row
written while a scan of it is in flight queues the context again.

A beat that follows a live write mask of its own context in the window
stage is taken as live too, because the head it tested has not yet moved.
Each mask also carries the beat's written bits in the next row. When the
head runs off the end of the mask's row it continues to the first zero of
those bits, so one segment can carry the head across a row boundary. That
second find-first-zero does not depend on the head and stays out of the
one-cycle loop. The head entering a new row still queues a row read.

Protocol rules
~~~~~~~~~~~~~~

The protocol models (Granadilla-RAB protocol models) fixed the following
rules, which the RTL keeps:

* The window is tested once for each beat, against the drain pointer of
  completed bank reads. A beat left with no kept byte is a bubble.
* A duplicate that passed the window test may still write bytes that were
  drained after its test. The write path is in order, so those lanes hold
  the same bytes and nothing is lost.
* A write mask covers only the lines that its own bank write completes. A
  byte left in the carry register does not move the head until the next
  beat writes its line.
* Only a partial first or last kept line is read and merged.
* A valid row read in the same cycle as a write to that row returns the old
  bits, and the write counts as made during the scan.
* The update stage takes a write mask ahead of a row. A row that loses is
  dropped and its context queued again. A row update that reaches the end
  of its row queues the next row.
* The drain scheduler cannot see a merge read when it picks, because the
  merge bank is known only one edge ahead. The merge read therefore waits
  for an issued drain read, as it does for a write.

Power sequence
--------------

``rab_power_ctrl`` on ``clk_core`` and ``rab_pm_if`` on ``clk_pm`` carry
out the four-phase handshake of the interface specification. The controller
acts on the level of the synchronized request in its on and off states only.
The request reaches it through two ``clk_pm`` stages and three ``clk_core``
flops.

Going to sleep, the controller first waits until the ingress has closed the
segment it is passing to ``u_switched`` and no command is pending. New
segments take the bypass from then on. It then raises ``quiesce_req``.
``u_switched`` answers with ``quiesced`` when all of the following hold:

* the write pipeline is empty,
* the scan queue and the scan pipeline are empty,
* every enabled context is drained up to its head,
* the drain buffer is empty and its last beat has been taken,
* the walk that reports ``E - H`` of each enabled context to
  ``BYTES_LOST_AT_SLEEP`` has finished (one context a cycle).

The scan conditions matter, because in-order bytes waiting for a scan have
not yet moved the head and would otherwise be counted as lost.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` cycle
     - Going to sleep (from ``quiesced``)
     - Waking (from the request seen low)
   * - 0
     - clamps closed, all contexts disabled
     - switched clock enabled, switched reset held
   * - 1
     - switched reset asserted
     - first switched clock edge under reset
   * - 3
     - switched clock stopped
     -
   * - 4
     - acknowledge state set
     -
   * - 16
     -
     - switched reset released after 16 edges
   * - 17
     -
     - clamps opened, segments steered back from the next segment boundary
   * - 18
     -
     - acknowledge state cleared

``pm_sleep_ack`` follows the acknowledge state through a two-stage ``clk_pm``
synchronizer and the port register. It moves two to three ``clk_pm``
cycles after the state. The chip removes ``VDD_SW`` only while
``pm_sleep_ack`` is high and drops ``pm_sleep_req`` only after the supply is
back.

All contexts are disabled after waking. Global registers and counters live
on ``VDD`` and are kept.

Resets
------

Both reset ports are asserted asynchronously and released through a
two-stage reset synchronizer on their clock. The switched domain has
only the synchronous reset from the controller.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - clears the always-on ``clk_core`` logic. The controller goes to off
       (clamps closed, switched reset asserted, clock stopped), which
       disables all contexts, and then follows the request level. The
       acknowledge state is held.
   * - ``rst_pm_n``
     - 3 ``clk_pm`` cycles
     - clears the handshake logic on ``clk_pm`` and the ready flag, which
       rises on the fifth
       ``clk_pm`` edge after the release. The request synchronizer is
       cleared only while both resets are asserted, so the level that
       ``clk_core`` sees never moves with this reset. The controller holds its state until
       the ready flag returns. ``pm_sleep_ack`` is held.
   * - both together
     - the longer of the two
     - clears everything, the acknowledge state and ``pm_sleep_ack``
       included, through a reset that is asserted only while both ports are
       low.
   * - switched reset
     - 16 switched clock edges
     - clears ``u_switched`` while the clamps are closed

Each minimum is one cycle more than the deepest synchronizer chain that the
reset clears on its clock. On ``clk_core`` the request from ``clk_pm``
passes two synchronizer stages and a register that keeps it one cycle behind
the ready flag. That makes three flops, and ``rst_core_n`` lasts four
cycles. On ``clk_pm`` the reset synchronizer has two stages, and
``rst_pm_n`` lasts three. The extra cycle covers an assertion that falls
next to a clock edge. The switched reset is held for 16 edges so that it
covers a registered reset tree into about 16,000 flops with room to spare.

A reset of ``clk_core`` alone cannot change ``pm_sleep_ack``. The
acknowledge state is kept apart from the controller's reset and moves only
once the controller rests in the state that the request level asks for. The
``pm_sleep_ack`` register also holds while the ``clk_pm`` side sees
``rst_core_n`` asserted, and it falls only while the controller's on flag
is seen on ``clk_pm``. That flag crosses through a synchronizer that
``rst_core_n`` clears at once, so a clear of the acknowledge that was in
flight when the core was reset during power-up waits for the next
power-up to finish.

Each pair of levels that crosses together is safe against any skew between
its two crossings. A reset of ``clk_pm`` alone clears the ready flag but not
the request synchronizer, so the request level that ``clk_core`` sees does
not move, whichever crossing arrives first. After a release the request
level settles one ``clk_pm`` cycle (10 ns) ahead of the ready flag, and the
5 ns bound on each crossing keeps that order. Going the other way, the
``pm_sleep_ack`` register sets on the acknowledge state before it clears
on the on flag. The acknowledge state falls in the same cycle in which the
on flag rises, and only in a wake that reached the on state, so a late
arrival of either flag can delay ``pm_sleep_ack`` but never move it the
wrong way.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Drives
   * - ``clk_core``
     - 0.714 ns (1.4 GHz)
     - ``func``, ``rail_off``
     - always-on logic, and ``u_switched`` through the clock gate
   * - ``clk_core``
     - 10 ns (100 MHz)
     - ``shift``
     - scan chains 1 to 19
   * - ``clk_pm``
     - 10 ns, asynchronous to ``clk_core``
     - all
     - ``rab_pm_if``, scan chain 0

Uncertainty is 20 ps for setup and 8 ps for hold, on top of 5% OCV.

``clk_core`` enters on the west edge. Its root and all buffers that feed
always-on flops stay in the always-on region. The switched tree starts at
``rab_clock_gate`` (an ICG cell in the always-on region) and its buffers sit
in the switched region, on ``VDD_SW``. The always-on port registers and the
switched flops that talk to them across the boundary are balanced to one
insertion delay.

The SDC limits the slew at every pin of the clock network to 60 ps, at
every corner (``set_max_transition -clock_path``). Release 1.2 builds the tree
to 55 ps at SS, without splitting nets after routing. The route gate reads the
slew at every pin of every clock net of the final layout, the tree's buffers
and the clock gates included, at SS, TT and FF, and fails where one is over
60 ps, or over 55 ps at SS. The placement estimate of a long
trunk net can fall well short of its extracted slew, so the tree builder
aims the register clock pins at 45 ps and keeps the cells of the tree at
most 60 um apart. Each enable gate is moved to the centre of its registers
before the tree is built, since the tree starts each gated subtree at its
gate. A clock net whose loads read more than 48 ps on the global routes is
split by a copy of its buffer beside it before detailed routing. Clock gates
are never copied (record R30). The tree is built of SLVT buffers from BUFx4 to BUFx24.
They cost about 0.2 mW of leakage at SS and brought the mean insertion delay
at SS from 450 ps in R13 to about 380 ps (R17). The 5% derate on the clock
paths that launch and capture do not share costs the write path's worst
path in proportion, 22 ps in R13 and 14 ps with the faster tree.

The skew bound is 20 ps. With a bound of 40 ps the write path's worst ends
lost about 48 ps to the skew between their launch and capture leaves, and
the trial layout of R12c ended at -7.0 ps. At 20 ps it closed in the flow.

Crossings between ``clk_pm`` and ``clk_core`` are levels only, through
``rab_sync``. Each ``pm_`` port and each crossing is bounded by a maximum
delay of 5 ns.

The banks need 50 ps of hold on all inputs at all corners, from their
typical-only view. Closing that with buffers alone would take thousands of
cells, so the 32 macro clock pins are taken off the tree before it is built
and get a branch of their own. The branch starts beside the switched tree's
root, on the clock gate's output, and the tree builder builds it on the
macro pins alone, with the tree's buffer distance. Delay buffers at its root
take back a lead of more than 38 ps, and the lead is about 30 ps at FF. The
lead is charged to setup on each macro input path and given back on the macro
outputs. It covers only part of the 50 ps, and hold repair pads the rest.
While the clocks are still ideal (placement and stitching) the macros' clock
pins take the lead as a latency, so that no repair pads the bank inputs
against a miss that the branch removes.

Hold is repaired once, on the extracted routed design. The placement and
global-route estimates put the banks' clock pins up to 35 ps later than
extraction, and R29's repair on them left 6,026 hold buffers, about three
quarters of which its final timing did not need. With hold repaired on the
routed design alone and only the ends that miss padded, R30n has 1,851 (record
R30). ``make hold-census`` counts a layout's hold buffers by the family of the
paths they serve.

Up to R13 the macro pins hung on taps of two pins each, fed from a leaf net
of the switched tree or from one of the two nets above it. The taps drew
those nets out to the pin channels, and in R13 the macro clock pins saw
87 ps of slew at SS and the tap inputs up to 138 ps (R17).

We tried more clock gates at synthesis (R10). Every enable group of eight
bits or more outside the scanner got a gate, 1,752 in all. The registers
lost a third of their power, but the block saved only 3.7 mW of 243.9 mW
(1.5%), because the gates and a larger tree took most of it back. The
gated flops sat one gate deeper in the tree, setup at sign-off fell to
-53.0 ps, and the gates' clock pins saw 132.5 ps of slew at TT. The gates
were not adopted. Release 1.1 put gates on the wide register groups whose
enable holds were the largest class of cells (R22), and release 1.2 clocks
the drain port register through twelve (Pipeline and latency).

Scan
----

All flops are scan flops. Chains do not cross domains or clocks, and each
chain is stitched by location after placement. Shift runs at 100 MHz on both
clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Clock
     - Flops each (R09)
   * - 0
     - always-on
     - ``clk_pm``
     - 16
   * - 1 to 3
     - always-on
     - ``clk_core``
     - 1,134 to 1,135
   * - 4 to 19
     - switched
     - ``clk_core`` through the clock gate
     - 1,001

The switched chains leave ``u_switched`` through clamps, which ``scan_mode``
holds open. In ``scan_mode`` the reset synchronizers pass their reset input
through, the switched reset is released, the clock gates are enabled and
``pm_sleep_ack`` is held low. A shift through the longest chain takes
11.4 us.

Speed grade of 1.5 GHz
----------------------

Release 1.4 runs ``clk_core`` at 0.666 ns (1.502 GHz) in ``func`` and
``rail_off``, at SS with 5% OCV and the same 20 ps of setup and 8 ps of hold
uncertainty. The outline, the macros, the registers and every other target
stay as they are, so the block stays on the L outline of 84,700 um\ :sup:`2`
with IR drop, power, SLVT share and throughput held to the same limits. It
is a new layout from the RTL, not a change on release 1.3's layers.

The period is a make variable (``CORE_PERIOD_PS``), read by the constraints
and part of every stage key. It defaults to the limits' ``clk_core`` period,
so the flow, the early check and the sign-off command judge 0.714 ns until
the limits move to 0.666 ns, and no run at 0.666 ns is signed off before
then. Every setup path loses exactly 48 ps of slack, since the derate scales
delays and not the period. The port budgets are absolute (250 ps at the
ingress, 360 ps at the drain), so a drain port path keeps 666 - 360 - 20 =
286 ps, 14.4% less than at 0.714 ns, where a path between registers loses
6.9% of its time. Shift mode stays at 10 ns.

The path census at 0.666 ns (R34b) ran the flow as it stands to global
route. Nothing failed at placement. At global route, before any repair on
the routes, 72 endpoints failed with a worst of -12.6 ps and -198.2 ps in
total, against -20.6 ps and 135 endpoints for the same flow at 0.714 ns,
which the routed repair took to +23.3 ps in R31. The misses are spread over
the classes below rather than held in one, and the SLVT share rose to 24.4%
at global route against the 25% limit.

.. list-table::
   :header-rows: 1

   * - Class (R34b, global route)
     - Worst (ps)
     - Failing
     - Change planned
   * - Drain port skid and port registers
     - -12.6
     - 28
     - two-entry output register (below)
   * - ``drain_tready`` to the port's clock-gate enables
     - -5.5
     - 1
     - two-entry output register (below)
   * - Valid macros' write data
     - -4.7
     - 37
     - row data decoded a stage earlier in the write path
   * - Head update loop
     - -3.3
     - 1
     - own-context compares taken from registers (below)
   * - Context table report select
     - -5.0
     - 5
     - choice between walk and command context registered
   * - Drain outputs (360 ps budget)
     - -2.0
     - 1
     - the port register's gate branches balanced against each other

Drain port
~~~~~~~~~~

Today ``drain_tready`` decides in its own cycle whether the 336-bit port
register loads, so it reaches the twelve gate enables along the pins. A
registered ready would cost a bubble after every beat (0.5 beats a cycle,
below the 0.7 that the specification asks for). Instead the port register
and the skid register become two output registers used in turn, each with a
registered valid flag. A beat is written into the register under the write
pointer whenever that register's flag is clear, so the load enables depend
on registers alone. The pins read the register under the read pointer
through a 2:1 select, and ``drain_tready`` only clears a flag and moves the
read pointer. The port still takes one beat a cycle and answers
``drain_tready`` in the same cycle.

Some state along the pins must still follow ``drain_tready`` in its own
cycle, because the next beat must show at every pin after a transfer. That
state becomes twelve copies of the read pointer, one beside each gate group,
each a one-hot pair so that every output is a single AO22. ``drain_tready``
runs to them as a buffered line along the south edge. The gain over today's
port is the lead of a clock gate's clock pin over the flops behind it, which
R34b does not give, so the change is adopted only when a flow at 0.666 ns to
global route with the new port shows both legs (``drain_tready`` to the
copies, and the copies to the pins) inside 286 ps, against -5.5 ps and
-2.0 ps in R34b. The selects and copies stay off SLVT unless a path needs
them. Both pointers, both flags and every copy are reset together by
``rst_core_n``, since a write pointer left at 1 after reset would send the
second beat first. The burst lock is released as now, by the ``tlast`` of
the beat that the port accepts, so ``drain_tready`` never reaches the source
choice.

The new port is proved equal to the present one (port register and skid)
by the drain port's own equivalence job, with the present port as the
reference. The proof needs three invariants: both flags clear means the
pointers are equal, one flag set means it is the flag under the read
pointer, and both set means the pointers are equal again. The testbench gets
a test that toggles ``drain_tready`` every cycle and one that resets the
port with both registers full and sends a beat in the first cycle after
reset, with the port monitor checking order and the transfer count.

Head update loop
~~~~~~~~~~~~~~~~

The loop of Head update (parity compare, masking below the head, the 64-bit
find-first-zero, the add and the select) read -3.3 ps at global route, 19
cells from ``result_valid``. The loop must stay one cycle. The own-context
compares (``own_row``, ``own_mask``) are made a cycle ahead, where the
contexts of the row and of the mask are already known, so that the select
is driven by one registered flag.

The flag is computed every cycle against what the stage register will hold
after the edge, holds included, and carries a term that says the stage was
written. Without it a mask held behind a drain read, or a stale row dropped
without loading the stage, would leave the flag set while the stage holds
another context's head, and the next mask of the first context would take
that head and lap. The pipeline model of ``make model`` takes the flag, the
hold and the drop before the RTL changes, and each case becomes a directed
test.

Report select
~~~~~~~~~~~~~

The context table's choice between the walk and the command context
(-5.0 ps, 14 cells from ``quiesce_state`` to ``report_head``) is
registered. That delays each walk report by a cycle, so the walk's
finished term is taken from the report register's valid bit and not from
the walk index. Otherwise the sleep sequence could close the clamps while
the last context's report is still in the register, and
``BYTES_LOST_AT_SLEEP`` would miss it. A sleep test in which only the last
walked context holds bytes checks the counter.

Threshold share
~~~~~~~~~~~~~~~

The SLVT share reached 24.4% at global route in R34b, against the 25% limit
and 20.0% at 0.714 ns, before the routed repair adds its own. The share is
counted as the own check counts it (every standard cell but taps, fill,
decaps and spares, hold buffers included) and recorded at every stage of
each run. The changes above lower the setup demand that the repair answers
with SLVT cells. After the routed repair, a power recovery pass swaps cells
with positive slack back to RVT or LVT, and hold buffers are taken from RVT.
The share is judged on the final netlist.

Power and IR drop
~~~~~~~~~~~~~~~~~

Only the clocked part of the power scales with the clock. From R34b's
workload power at global route at both periods, the block draws about
242.5 mW at sign-off at 0.666 ns against 229.9 mW in R31. Scaled per rail
on R31's grid, ``VSS`` drops 2.34% (14.77 mV) under the 2.4% limit, ``VDD_SW``
2.06% and ``VDD`` 1.09%. That leaves about 6 mW on ``VSS`` if the load grows evenly.
The worst point is still at valid macro 3, 23 um from the nearest ``VSS``
bump column, and the valid macros' access power scales with the clock (714 /
666 = 1.072), so scaled by the group alone the drop there is 2.36%, and the
valid write data's repair lands beside the same point. The limits' macro
figures (2.5 mW a bank, 1.2 mW a valid macro) are fixed and do not scale.

The grid is chosen for a drop of at most 2.3% on every rail, 0.1 points
under the limit, from per-instance power of a sign-off power report at
0.666 ns after the routed repair rather than from R31 scaled. The first
step is ``VSS`` straps on M7 over the valid group's east column (macros 3
and 7), where fewer than 1% of the routing tracks are used. If that is not
enough, ``VSS`` is widened on M8 and M9, where ``VDD_SW`` still has 0.34
points of room. Doubling ``VSS`` on M6 toward the bump column is the last
choice, because it crosses macros 2 and 6, where M6 is about 40% used, and
the 11 um pin channels between macros 2 and 3 and between 6 and 7, from
which release 1.1's M6 doubling was taken off. Moving the valid group west
is not planned, because the 13 um channel west of it is the busiest nearby
(M3 at 66.5%) and macro 3 would leave its ``VDD_SW`` bump column.

The valid macros need 50 ps of hold on their inputs, as the banks do. If
the write path decodes the row data a stage earlier, a register would drive
the macro inputs through wire alone, and up to 1,024 data and mask inputs
could need hold padding in the valid channels, beside the ``VSS`` worst
point. The final write enable AND is therefore kept after the new register,
and ``make hold-census`` on the routed layout at 0.666 ns counts the valid
write data family.

Testbench
~~~~~~~~~

The sign-off command runs the testbench at the design's period. The
testbench draws its random offsets as fractions of the ``clk_core`` period,
never places a reset edge on a clock edge, and derives each bound from what
it counts (R34a), so it runs unchanged at 0.666 ns. The limits file moves to
0.666 ns when the layout is closed, not before.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle without its northeast quarter, where the TCP
engine sits. The macros take 24,720 um\ :sup:`2` (16 banks of 16.72 by 84 um
and 8 valid macros of 8.36 by 33.6 um). The first synthesis at 16 contexts
(R01) gave 36,670 um\ :sup:`2` with the macros, so 11,950 um\ :sup:`2` of
cells, and the outline was drawn for 13,000 um\ :sup:`2` of cells. At 63%
starting utilization the L then needs (13,000 + 24,700) / 0.63 =
59,840 um\ :sup:`2` of core.

The flow counts the L's core as the core rectangle, 2.16 um inside the die,
less the notch together with the margin around it. At 3:2 that count reaches
59,840 um\ :sup:`2` at a height of 236.7 um. The die and the notch corner
are kept on the site grid (0.054 um) and the row grid (0.27 um), which at
3:2 allows heights in steps of 1.08 um. We take 237.6 by 356.4 um, whose
bounding box of 84,681 um\ :sup:`2` is the die area goal (at most
84,700 um\ :sup:`2`). The flow's count of the core is then
60,317 um\ :sup:`2`, and utilization at the floorplan was 62.5% (R02). Note
that the margin on the notch's outer sides already lies outside the core
rectangle, so the count takes it off twice. The L's core is really
60,963 um\ :sup:`2`, 1% more than the flow reports.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - bounding box
     - 356.4 by 237.6 um
   * - lower arm
     - 356.4 by 118.8 um
   * - upper-left arm
     - 178.2 by 118.8 um
   * - notch (TCP engine)
     - 178.2 by 118.8 um, northeast
   * - area of the L
     - 63,510 um\ :sup:`2`
   * - cells
     - 87,515 from synthesis, 115,109 placed, 68.4% of the L's core (R09)

Placement and repair add 27,600 cells to synthesis, most of them the
placer's buffering for setup and the hold buffers. R11 accounts for them by
kind and found no change of settings that removed cells and still met setup,
so the block stays at about 115,000 placed cells.

Macros
~~~~~~

Macros stay upright (R0 or MY), because their pins are on M4 along one
long edge. Macros go in facing pairs, the west member mirrored, with a pin
channel of 10 um between them. A bank pair is then 43.44 by 84 um. The valid
pairs get 11 um, because each valid macro has over 200 pins on its channel
edge and a 6 um channel left the router thousands of markers (R03).

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Place
   * - upper arm
     - banks 0 to 5, three pairs
     - against the north edge of the upper-left arm
   * - lower-left
     - banks 6 to 11, three pairs
     - above the south band, in the same columns as the upper arm
   * - east
     - banks 12 to 15, two pairs
     - above the south band, just east of the always-on strip
   * - valid macros
     - eight, four pairs
     - two rows of two pairs below the notch, against the east edge

The context table, scanner and write path share the zone around the bend.
West of the always-on strip, the upper and lower bank groups leave a band
49.5 um high between them (y 100 to 149.5 um). East of the strip the east
banks take x 183.9 to 278.7 um, and the valid group x 291.8 to 351.2 um and
y 35.4 to 113.6 um. Up to release 1.1 the valid group stood between the strip
and the east banks, and each east bank sent its read and write data across
the valid macros, where M6 is the only horizontal signal layer. Global route
then overflowed by 786 tracks. Now the east banks' data reaches the bend
without crossing a macro group, and only the valid group's own feeders, about
400 nets, cross the east banks to reach it. Global route has no overflow, and
the flow does not start detailed routing unless both of its congestion
reports are empty (record R30).

The drain gather runs from the three bank groups to the drain port registers
in the south band. Each group's gather register (edge 8) sits on the south
side of its group, and the final gather (edge 9) and the drain buffer sit
just above the band near the drain pins. The longest leg, from the upper
group across the bend, is about 200 um.

Always-on region
~~~~~~~~~~~~~~~~

The always-on region is a strip 12 um wide just inside the notch's
east-facing edge (x 164.0 to 176.04 um), running the full height of the L,
and a band 10.8 um high along the south edge (y 2.16 to 12.96 um). The
strip's west edge is snapped to the site grid. The strip holds the ingress
port and the configuration unit, the band holds the drain port, the bypass
FIFO, the clamps of the drain beat and, at its west end, the clock root, the
reset synchronizers and the power controller. Its cells come to about
2,500 um\ :sup:`2` (an estimate) in 6,480 um\ :sup:`2`.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Layers
   * - ingress
     - notch's east-facing edge (118.8 um)
     - 331
     - M4, M6
   * - drain
     - south, ``drain_tready`` at the middle
     - 338
     - M5, M7
   * - clocks, resets, handshake, scan
     - west, at the south band
     - 48
     - M4, M6

Signals route on M1 to M7. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Spare cells let a functional fix after tape-out change only metal and vias.
Placement inserts them as islands after its setup repair and fixes them, so
that the last legalization places the logic around them and no later stage
moves them. Each island is one row of 13 RVT cells, the flavour that leaks
least:

.. list-table::
   :header-rows: 1

   * - Cell
     - In an island
     - Inputs tied to
   * - ``NAND2x1``, ``NOR2x1``
     - two each
     - the level at which each leaks least
   * - ``INVx1``
     - two
     - 0
   * - ``XOR2x1``, ``AO22x1`` (the 2:1 mux, with an inverter), ``AOI21x1``,
       ``OAI21x1``
     - one each
     - the level at which each leaks least
   * - ``DFFASRHQNx1``, a flop with asynchronous set and reset
     - one
     - held in reset, ``D`` at 0
   * - ``TIELOx1``, ``TIEHIx1``
     - one each
     - the island's own ties

Every input is tied inside its island, in its own domain, and every output is
left open. The islands of each domain follow the area of its cells over
30 um tiles, leaving out the cells on paths within 100 ps of their clock, and
each island takes the place near its target that pushes the fewest cells
aside. The switched region gets 59 islands (767 cells) and the always-on strip
and band 11 (143 cells), about 1% of the placed cells. They are counted apart
from the cells of the function.

A spare flop's clock pin hangs on its domain's tree as an ordinary sink,
behind the domain's clock gate in the switched region. A tied clock pin would
leave an unclocked register that the timing checks report, and a fix would
then need a route to a tree leaf. Each costs about 1.4 uW of clock power at
SS. Spare flops stay off the scan chains, since the kit's flop with a reset
has no scan twin and a flop held in reset shifts nothing. A fix that uses one
can stitch it into a chain of its own domain and clock through the island's
AO22, as the scan step does for the design's flops with a reset. Until then the
spares are covered by functional tests alone.

``make spare-cells`` lists the spares of the final layout by domain, island,
cell and place, and fails on a spare without its island's tie, not fixed, off
its domain's rows, off a clock net, or with an output connected.
``make gds-base-compare GDS_A=... GDS_B=...`` compares two GDS files on every
layer but M2 to M9 and V1 to V9, which a metal-only fix may rewire. M1 and V0
count as base, since the router starts at M2 and their shapes change only with
the cells. Its fault target sees it fail on a copy with one flop moved by a
site.

Metal-only change
~~~~~~~~~~~~~~~~~

Release 1.3 brought register revision 2 of the Granadilla-RAB interface
specification (section Registers): ``ID`` reads ``0x52414202`` and ``POWER``
gains the ``RESTORED`` bit. It was made as a change in metal and vias on
release 1.2's base layers, with seven always-on spares of island 4 beside
the configuration unit's read data registers, and signed off from commit
ddd25b1, which still holds its patches, change list and configuration.

From release 1.4 the registers of revision 2 are ordinary RTL in
``rab_config`` and the testbench and own tests check them in every run. The
``RESTORED`` flag is a register with an asynchronous reset on the
synchronized ``rst_core_n``, as the spare flop built it, so a new layout
gives it a scan flop like the other registers with a reset, and it is no
longer the one register that the shift patterns cannot test.

The change tools stay for the next fix after tape-out. ``make eco-layout
ECO_CHANGES=FILE`` applies a change list to the final database: each line
moves one pin to another net and names that net's driver in the released
layout, so that the stage stops on a database that differs from the one the
list was written for. The touched nets lose their wires and are routed again
by incremental global routing and detailed routing, and the stage then holds
every cell to its master, place and orientation. The list format is given
beside the stage script. The spare listing checks the spares against the
list, and the base-layer compare lists the metal and via masks that changed.

Power grid and IR drop
----------------------

The standard-cell rows carry M1 and M2 rails, on ``VDD_SW`` in the switched
region and ``VDD`` in the always-on strip and band, with ``VSS`` in both.
Straps on M5 to M9 form a mesh of each rail over its own region, and the
macros' M4 supply pins meet the M5 straps that cross them. The macros take
their supply from ``VDD_SW``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Added to the mesh
   * - M1, M2
     - horizontal (cell rails)
     - 0.018
     - 0.54
     - via stacks to M5 on rails at a domain edge, ``VSS`` rails joined
       across domain edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     - two more ``VDD_SW`` and ``VSS`` straps in each pitch over every macro,
       a strap beside rail ends far from a stack
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - carried to the rail-end straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - doubled over the valid group
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - half-pitch straps over the switched region, bridges over the strip
   * - M9
     - vertical
     - 1.6
     - 10.8
     - half-pitch straps over the switched region

The grid generator builds one grid for each domain: the always-on strip and
band, and the switched region west and east of the strip. Left at that,
``VSS`` is three meshes, and the generator also drops the via stacks of a
rail that lies on a domain's edge. In R09 the ``VSS`` rail along the band's
top edge (y 12.96 um) had no stack to M5 across the switched region and was
fed from far away, which gave the 25.8% drop that R12 traced. So after the
generator we join ``VSS`` straps that stop
at a domain edge to the next strap on the same track, put vias at every
full crossing of two ``VSS`` layers that has none (copied from a crossing of
the same size), and put back the stacks on edge rails. The
east half's vertical straps are placed on the tracks of the west half and
the band, so that they line up. M8 bridges over the strip join the two
switched halves of ``VDD_SW`` and ``VSS``.

Load
~~~~

The sign-off limit is 2.4% at the sustained workload's power. Static drop
scales with current, which makes it 3% at 1.25 times the workload's power.
At 0.63 V the limit is 15.1 mV at the workload and 18.9 mV at 1.25 times.

The IR analysis takes each instance's power at SS over the workload from the
sign-off power report, and adds the lock's macro figures on top of each
macro (2.5 mW a bank, 1.2 mW a valid macro). The report gives a bank about
3.95 mW and a valid macro 7.67 mW, so the analysis draws 6.45 and 8.87 mW.
Currents below are the power divided by 0.63 V.

.. list-table::
   :header-rows: 1

   * - Load (R12c, SS, workload)
     - Power (mW)
     - Current (mA)
     - Rail
   * - 16 banks
     - 103.3
     - 164
     - ``VDD_SW``
   * - 8 valid macros
     - 71.0
     - 113
     - ``VDD_SW``
   * - switched logic and clock tree
     - 58.4
     - 93
     - ``VDD_SW``
   * - always-on logic
     - 12.4
     - 20
     - ``VDD``
   * - total, returned on ``VSS``
     - 245.2
     - 389
     - ``VSS``

``VDD_SW`` carries 370 mA, 462 mA at 1.25 times, and three quarters of it
goes into the macros.

Macro straps
~~~~~~~~~~~~

A macro's supply pins are M4 rows across its whole width, 0.096 um high,
with one row of each supply every 0.768 um (110 of each in a bank, 45 in a
valid macro). A bank draws 10.2 mA, or 0.61 mA for each micron of its width,
and a valid macro 14.1 mA, or 1.68 mA a micron. Each row of a valid macro
therefore carries 313 uA, and a row of a bank 93 uA.

With the mesh alone a rail has an M5 strap every 5.4 um, so a valid macro's
8.36 um rows meet one or two straps. A row fed through one via (two cuts,
5.9 ohm) loses 1.8 mV in the via alone, and more along the M4. We add two
more straps of each switched rail in every pitch over every macro, so that
each rail has a strap every 1.8 um there. A valid macro's row then meets
four or five straps and takes about 70 uA from each, which costs 0.4 mV in
the via and under 0.1 mV along the 1.8 um of M4 between two straps. A bank's
row meets nine straps at about 10 uA each. The pin side of the macros is
then a few percent of the 15.1 mV, and the rest is left for the mesh.

Rail ends
~~~~~~~~~

Rows stop at every macro's halo and at the domain edges, so many rail
pieces are short. A 6 um piece in a bank channel meets one M5 strap of each
rail, because the next one falls inside the halo, and a clock buffer at its
other end then hangs on 4 um of M1 and M2 rail. In R15 those buffers were
the worst points of both switched rails, with about half of their drop in
the rails. Every rail end more than half the strap pitch (2.7 um) from a
stack on its own rail therefore gets an M5 strap just inside it, which
joins the rails to M6 through the copied stacks. Straps at the nearer ends
as well took a quarter more stacks, and so more M3 to M5 tracks, without
lowering the worst drop. The ``VSS`` rails of two domains are also joined
over the 0.108 um gap between them. R20 gives the figures.

Valid group
~~~~~~~~~~~

The eight valid macros draw 113 mA, almost a third of ``VDD_SW``, from a
group of 59.4 by 78.2 um. That is 24 mA for each 1,000 um\ :sup:`2`,
against 6.8 mA averaged over the switched region's 54,500 um\ :sup:`2`,
three and a half times the density. Once ``VSS`` was one mesh, both switched
rails still had their worst drop at the top of this group (R12a). M7 is
therefore doubled over the group and 8 um around it. Release 1.1 doubled M6
for ``VDD_SW`` as well, but M6 is the one horizontal signal layer over the
macros and the group's feeders reach it on M6. Without that doubling, and with
the group at the east edge, sign-off read 1.96% on ``VDD_SW`` and 2.22% on
``VSS`` (R30m), the latter at valid macro 3, 23 um from the nearest ``VSS``
bump column and 3 um from the die's edge. M8 and M9 take
straps on their half-pitch tracks over the whole switched region, which also
doubles the M9 straps under every bump.

Bumps
~~~~~

Bumps sit on a 25 um lattice, each rail at a 50 um pitch with 16 um pads. A
site in an odd column and an odd row carries ``VSS``, a mixed site ``VDD``
over the always-on region, and an even site ``VDD_SW`` over the switched
region and ``VSS`` over the always-on one. Every rail so repeats at 50 um in
its own region.

The lattice is anchored on the loads. An odd column runs 2 um inside the
strip's east edge (x 174.04 um), where it still feeds the strip's ``VDD``
straps. The ``VDD_SW`` columns beside it then fall 15 um west of the strip
(x 149.04 um) and 25 um east of it (x 199.04 um), over the east banks. Over
the valid group, ``VDD_SW`` columns run at x 299.04 and 349.04 um and a
``VSS`` column at x 324.04 um. An odd row runs
through the middle of the band (y 7.56 um), which gives the band ``VDD`` and
``VSS`` bumps. A ``VDD_SW`` row then crosses the valid group near its middle
(y 82.56 um), and a ``VSS`` row crosses it near its top (y 107.56 um), where
the group meets the notch.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (R12c)
     - Current a bump at 1.25 times (mA)
   * - ``VDD``
     - 12
     - 2.1
   * - ``VDD_SW``
     - 23
     - 20.1
   * - ``VSS``
     - 29
     - 16.8

A bump is modelled as feed points along each M9 strap of its rail under its
pad, not as one point, because a single point feed overstates the drop next
to it. With this grid and lattice every rail meets the limit in R12c and in
the sign-off run R13, and ``VDD_SW`` comes closest (2.25% in R12c, 2.26% in
R13). The drop of each rail is tabled in the
Granadilla-RAB integration notes (Bumps and grid), and pictures of the drop
on each rail are kept with the run records.

Vias between layers
~~~~~~~~~~~~~~~~~~~

Wherever two adjacent layers of one supply overlap, the overlap gets a via
if a cut fits in it. A cut fits when it lies inside the overlap with each
layer's enclosure on the sides where that layer ends, taken from the kit's
default via or default via rule for the two layers (for example 24 by 24 nm
between M4 and M5, with 11 nm of M4 beyond the cut where the M4 ends).
Spacing to cuts outside the overlap is not part of the rule. An overlap is
full when it spans the width of both wires, and partial when one wire ends
inside the other. ``make check-supply-vias`` counts the overlaps of each
supply on each pair of layers, with the layers' shapes merged and the
macros' supply pins included, and fails on any overlap without a via that a
cut fits in.

Two kinds of partial overlap came out of the grid as built above. The M5
straps over the macros run exactly the macro's height, so at a macro edge
they can stop inside an M6 strap of their own supply. The grid step carries
such a strap on to the M6 strap's far edge, at most 0.29 um into the halo,
so that the overlap becomes a full crossing and takes the crossing's vias.
That applies to 84 straps, 60 of ``VSS`` at the top edge of the lower banks
and 24 of ``VDD_SW`` at the valid macros. The other kind was the short piece
of upper wire that the via copying laid over each copied stack. Inside a
strap it is redundant, and where it reached 72 nm into an M9 strap it read
as a bare partial overlap (566 on ``VSS``), although the strap beneath
crossed the M9 fully with its vias. It is now laid only where the upper
wire does not already cover the stack.

One set of overlaps stays bare. The ``VSS`` mesh strap at x 78.00 um runs
79 nm over the east edge of banks 2 and 8, which are mirrored, and overlaps
the end of each of their 110 ``VSS`` pin rows by 31 nm. A cut there needs
35 nm (24 nm of cut and 11 nm of M4 beyond it), so these 220 overlaps take
no via. Each of those rows meets a ``VSS`` strap every 1.8 um across the
bank and takes its current there.
