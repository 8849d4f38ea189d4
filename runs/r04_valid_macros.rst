R04: valid macro channels and the routed repair
===============================================

R03 left 1,616 router markers over the valid macros. Two causes were found
in its marker report and its routes. All 352 markers against M4 supply
shapes sat on the two valid macros whose pin column lay under an M5 track.
There the router dropped a via onto the 24 nm pin, and its landing reached
into the end-of-line keep-out of the supply pin 24 nm beside it. The M6
shorts over the macros came from cells that the placer had put in the slots
between the group and the always-on strip, between the pairs' backs and
above the top row. 1,324 nets with a cell in that area had M6 wire over the
macros, against 155 nets that only passed through.

The run set each valid macro's pin column midway between two M5 tracks,
kept global placement out of the three slots and half out of the pin
channels, and cut the global router's M5 and M6 capacity over the group by
30%. It also added the repair stage on the routed design (sizes and
threshold flavours for setup, hold cells for hold, only the touched nets
routed again).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps), SS
     - Hold WNS (ps), FF
     - Router markers
   * - stitch
     - +24.8 / 0
     - -0.1
     - n/a
   * - cts
     - -6.1 / -334
     - +6.5
     - n/a
   * - global route, repaired
     - -64.3 / -1,904
     - +6.2
     - n/a
   * - detailed route
     - n/a
     - n/a
     - 0
   * - routed repair and final
     - +1.0 / 0
     - +10.1
     - 0

Global routing reported 457 gcell edges over the cut capacity, all with free
tracks. The worst paths before the routed repair ran from the write path to
the east bank group's write registers.

The sign-off command was run on this layout (``signoff run`` with four
cores). Its netlist checks failed to read the final netlist, because the
scan enable's root cells and nets shared names, and power, IR drop and the
final gate-level runs failed the same way. Excerpt of its report:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         9 of 9 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     8 of 8 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/SS: 7 pins over; worst _14726_/A 0.3411 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  slack        70 of 72 items passed
           fail setup/func/SS: -0.013949 ns (at least 0), drain_tready to u_drain.port[254]$_DFFE_PP_/D;
                172 of 42140 endpoints miss, by 0.8318 ns in all

The slew misses were on the nets behind ``scan_mode``, which repair had left
alone since the functional constraints hold the port constant. The unbuffered
scan input had lost its buffer to setup repair.

R05 freed ``scan_mode`` from the first placement on. Placement then missed
by 22.5 ps and global routing by 213.7 ps after repair, so the run was
stopped and the port is freed only from the clock tree on. R06 added that,
distinct names for the scan enable's nets and macro clock taps of two pins.
It ended at -0.8 ps setup and +7.0 ps hold in the flow's own extraction,
with no router marker, and its own checks passed (scan shift, E2, E3,
threshold share, floorplan, domains, equivalence), except one unconstrained
end at the ``pm_sleep_req`` synchronizer and the -0.8 ps. The clock-pin slew
at TT was 58.6 ps at most.
