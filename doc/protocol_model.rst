Reassembly protocol models
==========================

The reassembly protocol (window test, valid bits with lap parity, head
advance and drain) is checked with two small Murphi models in ``model/``.
``make model`` runs them outside CI. Each model is turned into C by rumur,
compiled with ``-O2 -mcx16`` and run on 4 threads, with a limit of five
minutes a run. Fields that hold nothing (an empty stage, a scan not in
flight) are undefined so that they do not multiply the states.

Both models follow one context at reduced size. A line is 2 bytes, the ring
is 4 lines (8 bytes), a valid row is 2 lines, and byte data is kept as the
lap of the sequence number that wrote it, so a stale or unwritten byte is
seen at once. Sequence numbers run from 0 to the end of a finite stream, so
every run ends.

Message model
-------------

``model/messages.m`` treats the write path, valid store, scanner and drain
as agents that exchange messages in any interleaving. The sender offers
segments of 1 or 2 bytes anywhere from one byte below the drain pointer to
the top of the window, so duplicates, overlaps and trims at both window
edges occur. Each segment is window-tested against the drain pointer of
completed reads, trimmed, and tested against the live head. Up to two
segments then wait in the in-order write path. Each write sets the bank
lanes and the valid bits to its lap's parity, and sends a write mask to the
scanner when its test reached the head. The scanner reads the head's row and
applies it, dropping the update when the head's row or lap has changed. The
drain picks up to two lines below the head, and a completed read moves the
drain pointer.

A message that the receiving state does not expect is an error (a write
mask ahead of the head, a drain read that does not continue the drained
stream).

Pipeline model
--------------

``model/pipeline.m`` takes one rule per ``clk_core`` cycle, with the timing
of the latency table. A beat is 1 line here, so a 3-byte segment is two
beats and uses the carry register. Two banks alternate by line, so that
different lines meet on one bank as other contexts' lines do in the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Modelled work
   * - 2
     - window test (latched at the segment's first beat), trim, merge lines,
       test against the live head
   * - 3
     - merge read with forwarding from edges 4 and 5, write mask into the
       scanner's update stage
   * - 4
     - drain pick from the head of the update stage
   * - 5
     - bank and valid write of every line completed by the beat, drain
       address register
   * - 6
     - drain bank read, drain pointer of completed reads

The scanner has its queue flag, the row read register (one row a cycle)
and the update stage with the head in its own register. Stalls and
forwards are only those of the design plan. A merge read that meets a write
on its bank holds edges 2 and 3 for one cycle, and so does a merge read that
meets an issued drain read. A merge read of a line that edge 4 or 5 is about
to write is served from those stages without a bank access. The drain pick
avoids the banks written at its read edge and every merge bank that it can
see. Each run offers up to four segments of 1 to 3 bytes, with any gap
between beats.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Check in both models
   * - Ownership
     - A bank lane takes byte ``s`` only while ``s`` lies in the window of
       completed drain reads, or (late duplicate) when the lane already
       holds ``s``. The pipeline model also checks that a merged lane is
       written back with the value that the bank holds.
   * - Data
     - Every drained byte was written, by its own lap. The message model
       also checks that the head passes received bytes only.
   * - Order
     - Every drain read starts at the drain pointer, and the drain pointer
       never passes the head.
   * - Deadlock
     - Nothing is in flight or queued while the byte at the head has been
       received. The message model also reports a state with no move left
       once every byte of the window has arrived.
   * - Bank ports
     - (pipeline) A bank is read by the drain and written, or read for a
       merge, in one cycle.

Every check was seen to fail. ``make model`` runs five known-bad variants
of each model and requires each to report its error: window against the
pick pointer, trimmed lanes written, stale row update kept, parity ignored
and a byte drained twice (messages), and window not trimmed, no merge
forwarding, no merge wait for the drain, stale row update kept and the pick
ignoring busy banks (pipeline).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages``
     - stream of 11 bytes (1.4 laps), 2 writes in flight
     - 50,231,881
     - 201 s
     - no error
   * - ``pipeline``
     - stream of 10 bytes, 4 segments
     - 1,634,799
     - 26 s
     - no error
   * - ``messages_late_duplicate``
     - as above, late duplicates not allowed
     - 12,114
     - 0 s
     - ownership error, as recorded
   * - ``messages_lost_scan``
     - as above, without the head-row rule
     - 14,542
     - 0 s
     - deadlock, as recorded
   * - ``pipeline_late_duplicate``
     - as above, late duplicates not allowed
     - 19,189
     - 0 s
     - ownership error, as recorded
   * - ``pipeline_carry``
     - as above, mask over the beat's kept bytes
     - 22,293
     - 0 s
     - drained byte never written, as recorded
   * - ``pipeline_lost_scan``
     - as above, without the head-row rule
     - 87,971
     - 1 s
     - deadlock, as recorded

The state counts of the failing runs change from run to run, because the
threads race to the first error. A full ``make model`` took 6 minutes 18
seconds, most of it in ``messages`` and in compiling the 17 verifiers.

Findings
--------

The plan as first written fails in three ways. The traces are in
``model/traces/``, and each is a directed test of the testbench, given
below at full size (256-byte ring, ``drain_tready`` high, one context).

Late duplicate
~~~~~~~~~~~~~~

A duplicate passes the window test and its bytes are drained before it is
written, so it writes below the drain pointer (``late_duplicate.txt``). No
byte of the next lap can be written first, because the write path is in
order, so the lanes still hold the same bytes. We keep the design and widen
the ownership rule: a late duplicate may rewrite a drained byte whose lane
still holds it.

Test: start at sequence 0. Send A (seq 0, 32 bytes) and, 1 to 8 cycles
later in separate runs, B (seq 0, 32 bytes, same data). Then send seq 32 to
255 and seq 256 to 319 in order. The drain port carries bytes 0 to 319 once
each, in order, each as sent.

Carried byte
~~~~~~~~~~~~

A beat's write mask covered the byte that it leaves in the carry register,
so the head passed that byte before its line was written, and the drain read
the line early when the next beat was late (``carry.txt``). Fix: a beat's
write mask covers only the lines that its own bank write completes. The
carried bytes reach the head with the next beat, and their valid bits are
written with their line.

Test: first send seq 0 to 255 once and drain it, so every line holds old
data. Then send A (seq 256, 8 bytes), and B (seq 264, 48 bytes) with its
second beat (16 bytes) held back by 0 to 12 cycles of ``ingress_tvalid``
low in separate runs. Bytes 288 to 295 leave the drain port only after B's
second beat, and every byte 256 to 311 is as sent.

Lost scan wakeup
~~~~~~~~~~~~~~~~

A segment tested at edge 2 against a head that a scan then moves to its
first byte sends no write mask. When its valid write lands after that scan
has finished, no rule queues another scan, and the head stops on a received
byte (``lost_scan.txt``). The plan's rule for a row written during its scan
does not cover it. Fix: queue a row read whenever a valid write lands in the
head's current row, and whenever the head enters a new row.

Test: send A (seq 0, 32 bytes), X (seq 80, 32 bytes), Y (seq 32, 48 bytes,
two beats) back to back, then W (seq 112, 16 bytes) 0 to 10 cycles after
Y's last beat in separate runs. Bytes 0 to 127 leave the drain port in
order within 100 cycles of W.

Decisions for the specification
-------------------------------

The models needed these rules, which the design plan does not state:

* The window is tested once a segment, against the drain pointer of
  completed reads at its first beat. Beats with no kept byte are bubbles.
* A late duplicate may rewrite a drained byte while its lane still holds it.
* Only a partial first or last kept line is read and merged.
* Valid bits are written with the bank write of their line, at edge 5.
* A write mask covers the bytes that its beat's bank write completes.
* The edge-2 head test forwards the write mask applied at edge 3 in the same
  cycle, but not a row update.
* The update stage takes a write mask before a row. A row result that loses
  is dropped and its context queued again.
* A row read in the cycle of a valid write to that row returns the old bits,
  and the write counts as made during the scan.
* A row update that reaches the end of its row queues the next row.
* A merge read that meets an issued drain read on its bank holds edges 2 and
  3 for one cycle, as a merge read that meets a write does.
* The drain pick avoids the banks written at its read edge and every merge
  bank known at the pick. The drain pointer moves at the bank read edge.

What the models leave out
-------------------------

Both models have one context, so the table's read mux, forwarding between
contexts and the rule that a context waiting two picks takes its banks are
not checked. The table copy of the head, written a cycle after the update
stage, is not modelled, because with one context every reader forwards from
the stage. Start, stop and scrub, power modes, PDU marking, malformed beats,
the drain gather and buffer (edges 7 to 10) and drain backpressure are left
out. Ingress edges 0 and 1 are folded into the sender. The message model
writes a segment's lines at once (merging is a masked write there). Its
sender offers only segments that hold a missing byte, starting at most one
byte below the drain pointer. The pipeline model stops after four segments
and crosses one lap boundary by 2 bytes.
