R02: first placement at 16 contexts
===================================

The flow ran from synthesis to placement (``make place``) at commit 8e7cfd0
with eight threads: synthesis 9 s, floorplan 2 s, scan flop swap 1 s, power
grid 4 s and placement 69 s.

The die is 356.4 by 237.6 um (3:2) with the notch at x 178.2 and y 118.8,
and the L core is 60,317 um2. Utilization over the L was 62.5% at the
floorplan and 67.0% after placement, taps included. 19,310 flops were
swapped to scan flops, and the 59 flops with an asynchronous reset took a
multiplexer in front of their data pin, since no ASAP7 scan flop has one.

.. list-table::
   :header-rows: 1

   * - Figure (SS, func, placed)
     - Value
   * - setup WNS / TNS
     - 0 / 0 ps (worst path +18.6 ps)
   * - hold at FF, before the clock tree
     - -5.4 ps at bank ``wd_in`` pins
   * - cells (taps included)
     - 123,288 (17,329 taps, 19,292 repair buffers and inverters)
   * - threshold flavours
     - RVT 67.9%, LVT 17.4%, SLVT 14.7%

The worst paths run in the write path's window stage, from ``s1_line`` to
``s2_lane_kept`` and ``s2_lane_outside``. The hold misses at the banks are
the macros' 50 ps hold requirement and belong to the clock-tree stage.

Earlier trial placements at 64 contexts, on RTL that was still changing,
went from -226 ps to -43 ps as the drain scheduler's round-robin grant and
an unregistered ``ingress_tuser`` path into the ingress lookup were
pipelined. Those runs are superseded by the sizing decision (R01).

The floorplan check passed 14 items and failed one, because scan chains are
not stitched at this stage. The same check failed, as it should, on a copy
of the placed DEF with bank 3 turned to ``FS``. The early sign-off run on
the placed DEF gave SIGNOFF PARTIAL with lock, taps, sdc, constrained and
exceptions passing.
