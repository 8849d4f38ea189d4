R01: sizing synthesis
=====================

We synthesized the whole block at commit a033d5b (RTL of every unit, before
any timing work) with the project's synthesis script at three values of
``CONTEXT_COUNT``, set through the ``RAB_CONTEXT_COUNT`` define, at the slow
corner with the functional constraints and three threads.

.. list-table::
   :header-rows: 1

   * - ``CONTEXT_COUNT``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Clock estimate at 714 ps
   * - 64
     - 127,072
     - 27,481
     - 42,249
     - missed by 171 ps
   * - 32
     - 100,823
     - 22,073
     - 38,574
     - missed by 65 ps
   * - 16
     - 86,980
     - 19,369
     - 36,670
     - met with 2 ps to spare

Each context costs about 840 cells, most of them in the context table, the
PDU tracker's state and the scheduler's per-context vectors. The fixed part
(drain gather, drain buffer, bank array, write path and the always-on logic)
is about 73,500 cells. At 64 contexts the block would be 60% over the
planned 80,000 placed cells and over what one sign-off run of the slow
corner fits on this machine.

Decision: ``CONTEXT_COUNT`` is 16, the nearest to 80,000 placed cells within
the accepted range. Each context has a 4 KiB window. Placement and repair
will add buffers on top of the 87,000 synthesized cells.

Left open: the clock estimate is only the synthesis estimate. Placed timing
is judged in the placement runs.
