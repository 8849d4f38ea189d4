Granadilla-RAB interface specification
======================================

Granadilla-RAB takes the TCP payload segments of one 200G port from the
receive engine, in any order, and passes each connection's bytes to host DMA
in sequence order. This document gives what is seen at the ports and
registers, fully enough to verify the block from. The internal structure is
in the Granadilla-RAB design plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CONTEXT_COUNT``
     - 16 in this build (16 to 80 accepted)
     - number of connections (contexts)
   * - ``WINDOW``
     - largest power of two not above 65536 / ``CONTEXT_COUNT``
     - bytes of ring space per context (1024 at 64, 4096 at 16, 512 at 80)
   * - ``SCAN_CHAINS``
     - 20
     - scan chains, each with its own ``scan_in`` and ``scan_out`` bit

All sequence arithmetic is modulo 2^32. A sequence number ``a`` is below
``b`` when ``(b - a) mod 2^32`` lies between 1 and 2^31 - 1.

Ports
-----

Every port is synchronous to ``clk_core`` except the ``pm_`` ports, which
belong to ``clk_pm``, and the resets and scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.4 GHz (0.714 ns)
   * - ``clk_pm``
     - in
     - 1
     - power-manager clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - reset of the ``clk_core`` logic, asserted low, asynchronous assertion
   * - ``rst_pm_n``
     - in
     - 1
     - reset of the ``clk_pm`` logic, asserted low, asynchronous assertion
   * - ``ingress_tvalid``
     - in
     - 1
     - AXI4-Stream from the TCP receive engine
   * - ``ingress_tready``
     - out
     - 1
     -
   * - ``ingress_tdata``
     - in
     - 256
     - byte lane ``i`` is ``tdata[8i+7:8i]``
   * - ``ingress_tkeep``
     - in
     - 32
     -
   * - ``ingress_tlast``
     - in
     - 1
     - last beat of a segment or configuration packet
   * - ``ingress_tuser``
     - in
     - 40
     - segment tag, see below
   * - ``drain_tvalid``
     - out
     - 1
     - AXI4-Stream to host DMA
   * - ``drain_tready``
     - in
     - 1
     - registered at the port
   * - ``drain_tdata``
     - out
     - 256
     -
   * - ``drain_tkeep``
     - out
     - 32
     -
   * - ``drain_tlast``
     - out
     - 1
     -
   * - ``drain_tuser``
     - out
     - 47
     - beat tag, see below
   * - ``pm_sleep_req``
     - in
     - 1
     - sleep request, asynchronous, four-phase
   * - ``pm_sleep_ack``
     - out
     - 1
     - sleep acknowledge, driven from a ``clk_pm`` register
   * - ``scan_enable``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, static during test
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - chain outputs

In functional use ``scan_enable`` and ``scan_mode`` are held low and
``scan_in`` is don't-care. ``scan_out`` then carries no meaning.

Ingress tag
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - ``seq``
     - sequence number of the segment's first byte
   * - ``[38:32]``
     - ``context``
     - context number
   * - ``[39]``
     - ``config``
     - 1 for a configuration packet, 0 for a data segment

``ingress_tuser`` is constant over a segment. A data segment arrives packed
from byte lane 0: every beat but the last has all 32 keep bits set, and the
last beat has keep ``2^k - 1`` for k from 1 to 32. Lane ``i`` of beat ``n``
carries sequence number ``seq + 32n + i``.

Drain tag
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - ``seq``
     - reassembled: sequence number of byte lane 0. Bypassed: the ingress
       ``seq``, unchanged. Response: 0
   * - ``[38:32]``
     - ``context``
     - context number (for a response, the command's context field)
   * - ``[40:39]``
     - ``kind``
     - 0 reassembled, 1 bypassed, 2 configuration response
   * - ``[41]``
     - ``pdu_start``
     - an iSCSI PDU starts in this beat (reassembled beats only)
   * - ``[46:42]``
     - ``pdu_lane``
     - byte lane of that PDU's first byte, 0 when ``pdu_start`` is low

Data segments
-------------

Each context has a ring of ``RING`` bytes, a power of two from 256 up to
``WINDOW`` set when the context is started. Byte ``s`` lives at ring
position ``s mod RING``, so its lap is ``s / RING`` and the lap's parity is
bit log2 ``RING`` of ``s``. A start sequence need not be aligned. The context keeps three sequence
numbers:

* the drain pointer ``D``, the next byte to be sent to host DMA,
* the head ``H``, the first byte not yet received in sequence (``D`` is never
  above ``H``),
* the end ``E``, one past the highest byte accepted so far (``H`` is never
  above ``E``). Bytes discarded by the window test do not move it.

``H`` follows the received bytes as their valid bits are scanned, so it can
trail them. The scanner reads one row of 64 valid bits a cycle, shared in
round robin by the contexts that need one, and each context gets a row at
most every 6 cycles. After a hole is filled, ``H`` therefore gains about 64
bytes every 6 cycles, while ingress can bring 32 bytes a cycle. The round
robin of the drain serves bytes below ``H`` only.

A byte of sequence ``s`` for an enabled context is accepted when
``(s - D) mod 2^32`` is below ``RING``, and discarded otherwise (it is then
counted in ``BYTES_OUTSIDE``). The test uses the drain pointer of completed
bank reads, which runs ahead of the last byte passed at the drain port by at
most 512 bytes. A byte ``RING + 512`` or more above the last byte seen at
the drain port is therefore always discarded, and one from 512 up to
``RING`` above it is always accepted. A segment may be cut at either end
this way, and its kept bytes are written as usual. A byte below ``D`` has been drained
already and is discarded.

Bytes from ``D`` up to ``H`` are sent on the drain port in sequence order. A
context with bytes waiting is served in round robin with the other contexts.
Each turn is a burst of one to four beats of one context, in sequence order,
and the burst's last beat has ``tlast`` set. A reassembled beat covers 32
sequence numbers starting at a multiple of 16: lane ``i`` carries byte
``seq + i``. A burst's first beat starts at the multiple of 16 at or below
``D``, and each later beat starts 32 after the one before. A lane is kept
when its byte lies from ``D`` up to ``H``, and every reassembled beat keeps
at least one lane. Lanes that are not kept are zero.

When two segments carry the same byte and neither has been drained, the drain
port carries one of the two values, and which one is not specified.
Retransmitted TCP bytes are equal, so a well-behaved sender sees no
difference. A byte is never sent twice.

A data segment whose context number is ``CONTEXT_COUNT`` or above, or whose
context is not enabled, or that arrives while the switched rail is not fully
on, takes the bypass (see below).

Malformed beats
~~~~~~~~~~~~~~~

A data beat for reassembly is malformed when its keep is not all ones with
``tlast`` low, or is not of the form ``2^k - 1`` (k from 1 to 32) with
``tlast`` high. The malformed beat and every later beat of its segment are
discarded, and ``SEGMENTS_MALFORMED`` counts the segment once. Bytes from the
segment's earlier beats stay accepted. Bypassed segments are not checked.

Bypass
------

A bypassed segment is forwarded to the drain port beat for beat, with
``tdata``, ``tkeep``, ``tlast`` and the ingress ``seq`` and ``context``
unchanged and ``kind`` 1. Bypassed segments leave in the order in which they
arrived, and the beats of one segment are never interleaved with other
beats. The steering of a segment is decided at its first beat and holds to
its last.

Reassembled bursts, bypassed segments and configuration responses share the
drain port in round robin, in that order. A source keeps the port from the
first beat of a burst, segment or response to its beat with ``tlast``. When
that beat enters the drain port's two output registers, the port passes to
the next source in the order that has a beat waiting. A waiting source
therefore waits for at most one burst of each other source, and for up to
two beats that were chosen before it began to wait and still sit in the
output registers.

Ingress passes beats on in order, and the bypass holds four beats. A
configuration packet or segment that follows bypassed beats waits at
ingress while the bypass is full. With the drain port idle and room in the
bypass, a bypassed beat taken at ingress at rising edge ``n`` of
``clk_core`` can leave at edge ``n + 3``, and the response to a global read
or write at edge ``n + 5``. From then on it counts as waiting.

iSCSI PDU marking
-----------------

Each context's byte stream is taken as a sequence of iSCSI PDUs, the first
starting at the start sequence. A PDU's length is 48 + 4 x TotalAHSLength
(byte 4 of the basic header segment), plus 4 when the context's header digest
is enabled, plus DataSegmentLength (bytes 5 to 7, most significant first)
rounded up to a multiple of 4, plus 4 when the data digest is enabled and
DataSegmentLength is not zero. A reassembled beat that holds the first byte
of a PDU among its kept lanes has ``pdu_start`` set and ``pdu_lane`` giving
that lane. No beat holds two PDU starts, since a PDU is at least 48 bytes.

Configuration packets
---------------------

A configuration packet is one beat with ``config`` set, ``tlast`` high and
at least keep bits 0 to 15 set. Its fields, little-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Use
   * - 0
     - opcode
     - 1 start context, 2 stop context, 3 write register, 4 read register
   * - 3:2
     - tag
     - returned in the response
   * - 7:4
     - argument
     - start: start sequence. Write: data
   * - 9:8
     - address
     - write and read: register address
   * - 10
     - ring size
     - start: log2 of ``RING``, from 8 to log2 ``WINDOW``
   * - 11
     - flags
     - start: bit 0 header digest enable, bit 1 data digest enable. Bits
       2 to 7 are ignored

The context number is ``ingress_tuser[38:32]``. Other bytes are ignored.
A configuration beat with ``tlast`` low, or with any of keep bits 0 to 15
clear, is malformed. The packet's beats up to ``tlast`` are then discarded,
``SEGMENTS_MALFORMED`` counts it once, and one response with status 6 is
sent.

Every configuration packet gets exactly one response, and responses leave in
the order of their packets. A response is sent when the command has taken
effect. Ingress holds every later beat (``ingress_tready`` low) from a start
or stop packet until its context's new state is in force, so every segment
after a start packet is reassembled and every segment after a stop packet is
bypassed. A start or a stop waits for the beats of its context in flight, as
below, but up to two beats of the context that already wait in the drain
port's output registers are not waited for. They leave ahead of the
response.

Start
  Waits until no segment, scan or drain beat of the context is in flight,
  clears the context's valid bits over its ring, sets ``D``, ``H`` and ``E``
  to the start sequence, sets the ring size and digest enables, and enables
  the context. Other bytes of an earlier use are discarded and never sent. A
  start of an enabled context restarts it the same way.

Stop
  Waits until no segment, scan or drain beat of the context is in flight and
  disables the context. Bytes not yet drained are discarded.

Response
~~~~~~~~

A response is one beat with ``kind`` 2, ``tlast`` high, keep ``0x000000FF``,
``seq`` 0, ``pdu_start`` 0 and the packet's context number. Bytes 8 to 31
are zero.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode, as received. For a malformed packet, echoed from ``tdata``
       as driven, whatever the keep bits
   * - 1
     - status
   * - 3:2
     - tag, as received. For a malformed packet, echoed from ``tdata`` as
       driven, whatever the keep bits
   * - 7:4
     - read data (0 unless a read succeeded)

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - unknown opcode
   * - 2
     - context number is ``CONTEXT_COUNT`` or above (start, stop, context register)
   * - 3
     - ring size out of range (start)
   * - 4
     - switched rail not on (start, stop, context register): ``POWER[1:0]``
       is not 0 in the cycle in which the packet is decoded
   * - 5
     - unknown or read-only register address
   * - 6
     - malformed packet

A command with a nonzero status has no effect. Where several statuses apply,
the first in this order is given: 6, 1, 2, 3, 4 for start and stop, and 6,
1, 5, 2, 4 for reads. A global register read never gives 2 or 4. A write to
any address but ``SCRATCH`` gives status 5. A context register address is
one that lies from ``0x1000`` to ``0x1FFF`` and is a multiple of 4.

Registers
---------

Global registers are in the always-on logic and answer in every power state.
Counters are 32 bits, wrap, survive sleep and are cleared only by
``rst_core_n``. Every global register and counter is read in the cycle in
which the packet is decoded. A context register is read in the switched
domain after every earlier segment beat has been passed to it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x52414202``. ``[31:8]`` read ``RAB``; ``[7:0]`` is the register
       revision: 1 in release 1.2, 2 from release 1.3 on
   * - ``0x0004``
     - ``PARAMS``
     - R
     - ``[7:0]`` ``CONTEXT_COUNT``, ``[12:8]`` log2 ``WINDOW``
   * - ``0x0008``
     - ``POWER``
     - R
     - ``[1:0]`` state: 0 on, 1 going down, 2 off, 3 coming up.
       ``[2]`` ``RESTORED``, cleared by the read. ``[31:3]`` read 0
   * - ``0x000C``
     - ``SCRATCH``
     - R/W
     - 32 bits, no effect, reset 0
   * - ``0x0100``
     - ``SEGMENTS_IN``
     - R
     - data segments received (counted at their first beat)
   * - ``0x0104``
     - ``SEGMENTS_BYPASSED``
     - R
     - data segments sent to the bypass
   * - ``0x0108``
     - ``BYTES_ACCEPTED``
     - R
     - bytes written to a ring
   * - ``0x010C``
     - ``BYTES_OUTSIDE``
     - R
     - bytes of reassembled segments discarded by the window test
   * - ``0x0110``
     - ``BYTES_DRAINED``
     - R
     - kept bytes of reassembled beats sent on the drain port
   * - ``0x0114``
     - ``SEGMENTS_MALFORMED``
     - R
     - malformed data segments and configuration packets
   * - ``0x0118``
     - ``BYTES_LOST_AT_SLEEP``
     - R
     - sum over enabled contexts of ``E - H`` at each power-down
   * - ``0x011C``
     - ``CONFIG_PACKETS``
     - R
     - configuration packets received, malformed ones included. A read
       of this counter counts its own packet

This is revision 2 of the registers. Release 1.2 reads revision 1:
``ID`` is ``0x52414201`` and there is no ``RESTORED`` bit, so ``POWER``
``[31:2]`` read 0. Release 1.3 added revision 2 as a metal-only change on
the base layers of release 1.2, and every later release reads revision 2
(``ID`` ``0x52414202``), the 1.5 GHz speed grade of release 1.4 among them,
since a speed grade changes no register.

``RESTORED`` tells software that the switched rail has been cycled, so every
context must be started again. It is set in the cycle in which the power
state goes from 3 (coming up) to 0 (on), and so also at the first power-up
after ``rst_core_n``, which clears it. A read of ``POWER`` clears the bit in
the cycle in which it takes its value, the decode cycle. The response may leave any number of cycles later,
behind the response queue, the drain port's round robin and
``drain_tready``, and nothing happens to the bit when it does. With ingress
and the configuration unit idle, a packet whose beat is transferred at
rising edge ``n`` of ``clk_core`` is decoded in the cycle from edge ``n + 1``
to edge ``n + 2``. A restore in the decode cycle itself (the power state
reaches 0 at edge ``n + 2``) is not in that response, which reads state 3,
and leaves the bit set for the next read. A restore is therefore reported
by the first ``POWER`` read decoded after its cycle, in any power state, and
several restores between two reads give one report. A malformed packet
(status 6) neither returns nor clears the bit.

Context registers sit at ``0x1000 + 16 x context`` and are read through the
switched domain. For these the context is taken from the address, and status
2 refers to it. A read while the rail is not on returns status 4. Every
response carries the context field of its packet's ``ingress_tuser``,
whatever the command.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Description
   * - ``0x0``
     - ``CONTROL``
     - ``[0]`` enabled, ``[1]`` header digest, ``[2]`` data digest, ``[11:8]`` log2 ``RING``
   * - ``0x4``
     - ``HEAD``
     - ``H``
   * - ``0x8``
     - ``DRAIN``
     - ``D``, as counted by completed bank reads
   * - ``0xC``
     - ``END``
     - ``E``

While a context is disabled, its ``HEAD``, ``DRAIN``, ``END`` and
``CONTROL[11:1]`` read values that are not specified.

Counters of bytes count each byte once. ``BYTES_ACCEPTED`` and
``BYTES_OUTSIDE`` together equal the bytes of non-malformed reassembled
beats. When no traffic is in flight, ``BYTES_DRAINED`` equals the sum of
``D`` moved over all contexts since their starts.

Power modes
-----------

The chip can remove ``VDD_SW`` while the block sleeps. The handshake is
four-phase on ``pm_sleep_req`` and ``pm_sleep_ack``:

1. The manager raises ``pm_sleep_req``.
2. The block stops steering new segments to reassembly at the next segment
   boundary, finishes every segment already steered, drains every context up
   to its head, counts ``E - H`` of each enabled context into
   ``BYTES_LOST_AT_SLEEP``, disables every context, isolates and resets the
   switched domain and stops its clock. It then raises ``pm_sleep_ack``. Up
   to two reassembled beats may still wait in the drain port's output
   registers, which are always on. They leave after the acknowledge. The
   manager may now remove ``VDD_SW``.
3. The manager restores ``VDD_SW`` and then drops ``pm_sleep_req``.
4. The block runs the switched clock with the switched reset held for 16
   ``clk_core`` cycles, releases the reset, removes the isolation one cycle
   later, steers segments back to reassembly from the next segment boundary,
   and drops ``pm_sleep_ack``.

While the rail is not on, every data segment takes the bypass, global
registers answer as usual, and every start, stop or context register read is
answered with status 4. A start taken at ingress while the rail is on can
wait there behind earlier beats and be decoded after the request is seen,
and it then gets status 4.

The block never stops halfway. It samples the request level only while it
is on or off. A request that falls during step 2 is therefore seen once the
block is asleep, and the block then runs step 4. A request that rises and
falls again while the block powers up, or after a reset before the block
acts on the request again (see Resets), is not seen, and ``pm_sleep_ack`` stays as it was.
``pm_sleep_req`` rises again only after ``pm_sleep_ack`` has fallen.

``pm_sleep_ack`` is driven by a ``clk_pm`` register and changes only as steps
2 and 4 say.

Resets
------

The two resets may be asserted alone or together, and each is asserted
asynchronously and released synchronously to its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Ports while asserted and in the first cycle after
   * - ``rst_core_n`` alone
     - 4 ``clk_core`` cycles
     - every ``clk_core`` register: ports, configuration, counters, bypass,
       context enables, and the power controller, which resets to the
       isolated state and then follows the request as in steps 2 and 4
       (the switched domain is reset and every context is disabled)
     - ``ingress_tready`` and ``drain_tvalid`` low until the third rising
       edge of ``clk_core`` after the release. ``pm_sleep_ack`` keeps its
       value throughout and afterwards changes only as the handshake says
   * - ``rst_pm_n`` alone
     - 3 ``clk_pm`` cycles
     - the handshake logic on ``clk_pm`` and its ready flag, but not the
       request synchronizer, which keeps sampling ``pm_sleep_req``
     - ``pm_sleep_ack`` keeps its value. The core logic holds its power
       state until the ready flag returns, five ``clk_pm`` edges after
       the release, then acts on the request level
   * - both
     - the longer of the two
     - everything, ``pm_sleep_ack`` included (it is low afterwards)
     - as for each alone, with ``pm_sleep_ack`` low. If ``pm_sleep_req``
       is high, the block stays asleep and raises ``pm_sleep_ack`` again
       once its isolated state is in force

``rst_core_n`` reaches the ports asynchronously. The first rising edge of
``clk_core`` after its assertion must already see ``ingress_tready`` and
``drain_tvalid`` low, so no transfer is taken at that edge or at any later
edge while the reset is asserted. An assertion at the same instant as a
rising edge is not defined, because it falls inside the recovery window of
the port registers. The testbench therefore asserts both resets between the
edges of both clocks.

The switched domain has no reset port of its own. After ``rst_core_n`` the
block runs step 4 when ``pm_sleep_req`` is low, or stays asleep when it is
high. Reassembly never resumes with data from before a reset: every context
must be started again.

Scan
----

With ``scan_mode`` high, every flop shifts on ``clk_core`` (``clk_pm`` for
the ``clk_pm`` chain) while ``scan_enable`` is high. Chain 0 holds the
``clk_pm`` flops, chains 1 to 3 the always-on ``clk_core`` flops, and chains
4 to 19 the switched flops. In scan mode the reset synchronizers pass their
reset input straight through, the isolation clamps are open, the switched
reset is released, every clock gate is enabled and ``pm_sleep_ack`` is held
low. ``scan_out`` bits follow their chain's last flop, inverted or not as
the stitched netlist gives.

Latency and throughput
----------------------

An in-order data segment for an enabled context, with the drain idle and
``drain_tready`` high, has its first byte transferred on the drain port at
most 14 ``clk_core`` cycles after its first beat is transferred at ingress.

Under sustained random reordering over every context, with drain
backpressure that the host would apply, the block accepts at least 0.7
beats a cycle at ingress and sends at least 0.7 beats a cycle at the drain,
each counted as payload bytes divided by 32.
