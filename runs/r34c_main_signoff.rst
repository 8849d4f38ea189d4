R34c: main's layout through the sign-off command at 0.714 ns
============================================================

Main holds release 1.3's function folded into the sources (revision 2 of the
registers in the RTL, R34a) and the period from the limits (0.714 ns). It is
built by CI through the final stage but not signed off. We ran the whole
sign-off target on it once, to see where the folded design stands against the
limits and release 1.2's recorded figures before the 1.5 GHz grade changes
anything. Nothing in this record is signed off.

How it was run
--------------

On a machine with an empty build folder, from commit 7f8b2b0 (the same
sources, constraints and flow as db616d9; the commits between change the
README only):

.. code-block:: text

   taskset -c 0-7 make signoff PNR_CPUS=0-6 SIGNOFF_CORES=4

The flow built every stage from the sources (synthesis, floorplan, scan,
grid, placement, stitching, clock tree, global route, detailed route, routed
repair, final). The sign-off command ran in 4,603 s, and the own checks after
it. Global route ended with no overflow, and the routed repair with 0 router
markers.

Sign-off command
----------------

``SIGNOFF FAIL granadilla_rab (not signed off): 28 passed; failed: record;
not applicable: frozen, antenna, rebuilt, levels, faults``.

Every check on the design passed: lock 2 of 2, placement 4 of 4, size 2 of 2,
structure 6 of 6, design 14 of 14, equiv 6 of 6, crossings 11 of 11, lvs 7 of
7, grid 9 of 9, coverage 8 of 8, bench 16 of 16, power 4 of 4, rtl 7 of 7,
macros 11 of 11, parasitics 3 of 3, electrical 19 of 19, slack 72 of 72,
corners 14 of 14, ir 3 of 3, gatesim 24 of 24, routing 6 of 6, drc 3 of 3,
exceptions 3 of 3, clocks 24 of 24, constrained 26 of 26, mutants 2 of 2, sdc
33 of 33, goals 4 of 4.

The one failure is the compare with the recorded figures, which are release
1.2's from R33 (``runs/signoff.csv``)::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 2814, recorded as 2808 (within 0.02)

The folded design has six more endpoints under a timing exception than
release 1.2's layout. We did not trace which endpoints they are. The record
was not written again (``--record``), since this layout is not a release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R34c, main at 0.714 ns
     - R31, release 1.2
   * - Setup, func and rail_off, SS / TT / FF (ps)
     - +14.9 / +121.9 / +161.3
     - +23.3 / +121.8 / +160.4
   * - Hold, every mode, SS / TT / FF (ps)
     - +25.6 / +15.5 / +5.7
     - +21.2 / +10.0 / +3.2
   * - Setup, shift, SS / TT / FF (ps)
     - +4,281.2 / +4,493.3 / +4,605.7
     - +4,354.8 at SS
   * - Power at the workload, SS (mW)
     - 230.49
     - 229.93
   * - Static drop ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.09% (6.88 mV) / 1.96% (12.3 mV) / 2.21% (14.0 mV)
     - 1.00% / 1.96% / 2.22%
   * - Synthesized cells
     - 70,231
     - 70,550
   * - Placed cells, taps, fill and macros left out (flow)
     - 88,169, 936 spares among them
     - 87,478, 910 spares
   * - SLVT share (own check)
     - 19.93%
     - 21.71%
   * - Cell area / die area (um2)
     - 14,228 / 84,681
     - 14,190 / 84,681
   * - Testbench throughput and first-byte latency
     - ingress 0.929, drain 0.826 beats a cycle, 12 cycles
     - 0.929, 0.826, 12 cycles

Setup at SS stays 5.1 ps under release 1.2's aim of +20 ps and meets the
limit. The ``VSS`` drop stays 0.01 points over release 1.2's 2.2% aim, as in
R31.

Own checks
----------

Every own check of ``make own-checks`` passed, each fault target failing its
bad input as it must: scan shift of 20 chains, reset values known after each
reset, SLVT share, final floorplan, E2 and E3 with their faults, domains with
both faults, the route gate (39 passed, 0 failed, held against
``signoff/pending``), the equivalence of the final netlist to the RTL
(proved, exit 0), the supply vias with their fault, the window flags, the
spare cells (936 in 72 islands) with their fault, the base-layer GDS compare
fault, and the scan-out isolation (the 16 switched chains fail with the
``scan_mode`` term tied low, the 4 always-on chains pass).

Not run
-------

Views (``make views``), hold or setup traced path by path, and the endpoints
behind the record's difference.
