R03: first pass to GDS
======================

The flow ran from synthesis to GDS (``make final gds``) on the RTL with the
latency and acknowledge fixes, with eight threads. Global routing ended with
no overflow. Detailed routing was started before timing was met, so this
run is a first pass, not a closure attempt.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps), SS
     - Hold WNS (ps), FF
     - Cells
     - Utilization over the L
   * - stitch
     - +23.7 / 0
     - -0.1
     - 106,222
     - 67.2%
   * - cts
     - -13.1 / -1,370
     - +7.3
     - 108,695
     - 67.6%
   * - global route
     - -93.4 / -6,705
     - +8.1
     - 111,198
     - 68.1%
   * - final, extracted
     - -58.0 / -665
     - +1.4
     - 111,198
     - 68.1%

The router left 1,616 markers, down from 3,490 after the valid-macro channel
was widened from 6 to 11 um. They sit over and around the valid macros at
the bend (x 180 to 240 um, y 40 to 120 um), mostly shorts and end-of-line
spacing on M4 and M6 beside the macros' pin edges. The worst setup paths end
at the address and write-data pins of banks 12 to 15 and in the write path:
long wires driven by weak inverters after repair, and skew inside the
switched tree. The macros' early clock tap gave only -16 to +16 ps of lead
at FF, so bank hold was closed with hold buffers.

The scan shift simulation passed on the stitched netlist (20 chains) and
failed, as it should, with chain 7 or chain 12 cut. On the final database
chain 15 traces only 233 flops after the routing-stage repair, and 768
flops are on no chain. The domain check found no clock or repair buffer in
the wrong region.

Not run: the sign-off command on the routed layout, IR drop, DRC and LVS.
Next: more room or thinner straps at the valid macros, stronger drivers
toward the east bank group, and the chain break after repair.
