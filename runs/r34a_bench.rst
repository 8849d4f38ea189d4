R34a: a testbench that holds at any clk_core period
===================================================

The next speed grade runs ``clk_core`` at 0.666 ns, with ``clk_pm`` staying at
10 ns. The sign-off command runs the testbench only at the design's first
clock, 0.714 ns, and at 0.666 ns the bench of commit 5fdb225 failed
``reset_both``. We looked for every place where the bench leaned on the ratio
of the two clocks or on the order of events inside one time step, and made
each one follow the period it is given. Nothing the bench checks was dropped
or loosened. Every test, assertion and figure stays.

All figures below come from ``scripts/bench_period.sh`` (one Verilator build
at -O0, then the twelve plusargs sets of ``design.json`` with
``+verilator+seed+1`` and ``+period_ns`` added last, as in sign-off) unless a
line says otherwise. "Old" is the bench of 5fdb225, "new" that of ca4d128.

Resets on a clock edge
----------------------

``apply_reset``, ``request_sleep`` and ``request_wake`` waited 1 to 690 ps,
a range written for 0.714 ns. At 0.666 ns that reaches past the next edge. In
step 14 of the sleep steps both resets fell exactly on a ``clk_core`` edge,
and the port monitor, sampling in the same time step, read ``ingress_tready``
before the reset had reached it::

    trace 11433 both resets at 7614711, tvalid 0 tready 1
    BENCH ERROR cycle 11434 test reset_both sleep step 14: ingress_tready 1 during core reset or 0 edges after it

The same fault showed at 0.6 ns (``reset_both`` sleep step 13) and at 0.5 ns
(``reset_core`` wake step 105, ``reset_both`` sleep step 36). Even at 0.714 ns
a reset in step 0 could land on an edge, since there the request's wait and
the reset's wait add up to 1,380 ps.

The bench now waits a random fraction of the period (``random_wait``, up to a
given number of periods) and steps past any edge of either clock, so no reset
or request edge shares a time step with a clock edge. The port checks are
unchanged: every ``clk_core`` edge from the first one after the assertion must
see both ports low, which the interface specification now states in its
reset section. Each reset task fails the run if it is ever entered on an
edge. With ``random_wait`` made to wait one whole period, that check fired
beside the port errors::

    BENCH ERROR cycle 769 test reset_both: bench asserted both resets on a clock edge at 512487 ps
    BENCH ERROR cycle 770 test reset_both: ingress_tready 1 during core reset or 0 edges after it

The gap between the two resets of the resets-in-turn steps is now up to three
periods (was 2,000 ps), and the length of a reset of both is the longer of
four ``clk_core`` and three ``clk_pm`` periods.

Clocks and the same-cycle anchor
--------------------------------

The clock toggled every ``period / 2``, and half of 0.625 ns was rounded to
313 ps, so the old bench ran "0.625 ns" at 0.626 ns (16,000 workload cycles
in 10,016 ns). The clock now runs on whole picoseconds with the odd picosecond
in its low phase, and the new run reads 10,000 ns. Verilator takes
``$realtime`` in a product as a whole number of nanoseconds, so the bench
reads the time through a variable.

``wake_at_phase`` took an anchor edge 0.1 to 0.6 ns behind a ``clk_pm``
edge, a band written for 0.714 ns, where the phase drifts 4 ps a ``clk_pm``
cycle. Where 10 ns is a whole number of periods the phase never moves, and a
phase outside the band hung ``same_cycle`` until the watchdog::

    BENCH ERROR cycle 399999 test same_cycle: watchdog

This was seen on the old bench at 0.5 ns with seeds 4, 9 and 12, and with the
exact clock and the old band at 0.625 ns with seeds 1 and 9 of twelve. The
band is now the wider side of the phase at which the synchronized fall meets
a ``clk_core`` edge, 100 ps in from its ends. With a locked phase any phase
off that point serves. Those runs now pass, each sweep hitting the restore
cycle once in nine points.

Handshake bounds
----------------

``HANDSHAKE_LAG`` (48 cycles) and ``PM_REFILL`` (100) were constants, though
both count ``clk_pm`` time. The model now sets them at the start of a run from
the flops of ``rab_pm_if``, ``rab_power_ctrl``, ``rab_sync`` and
``rab_reset_sync``, where n ``clk_pm`` periods hold at most
n x 10 ns / period + 1 ``clk_core`` edges:

- a request edge reaches the controller within 2 ``clk_pm`` periods and 6
  ``clk_core`` edges,
- a restore reaches the fall of ``pm_sleep_ack`` within 2 ``clk_core`` edges
  and 3 ``clk_pm`` periods, and after a release of ``rst_core_n`` within 5
  ``clk_pm`` periods of the release, less the 23 edges before the first restore,
- the controller acts within 5 ``clk_pm`` periods and 6 edges of a release of
  ``rst_pm_n``.

``POWER_UP_CYCLES`` stays 18 ``clk_core`` edges. We checked the counts with a
probe of the power controller in a scratch copy of the bench (not kept, since
the bench may not reach inside the block), seeds 1 and 2, over ``reset_core``,
``reset_both``, ``power`` and the revision 2 set:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Lag, old / derived
     - Restore to acknowledge, largest seen
     - Request to controller, seen / bound
     - Refill, old / derived
     - Refill, largest seen
   * - 0.800
     - 48 / 40
     - 39
     - 30 / 32
     - 100 / 69
     - 62
   * - 0.714
     - 48 / 48
     - 47
     - 33 / 35
     - 100 / 77
     - 69
   * - 0.666
     - 48 / 53
     - 52
     - 35 / 37
     - 100 / 82
     - 73
   * - 0.625
     - 48 / 58
     - 57
     - 37 / 39
     - 100 / 87
     - 77
   * - 0.6
     - 48 / 61
     - 60
     - 38 / 40
     - 100 / 90
     - 80
   * - 0.5
     - 48 / 78
     - 77
     - 45 / 47
     - 100 / 107
     - 95

The largest restore-to-acknowledge figures all follow a core reset. The old
lag was below them from 0.666 ns on, but no run of the old bench failed on
it, because no test moves the request in that gap. At 0.714 ns the lag is
unchanged and the refill is tighter. ``RESTORED`` was judged in 2,057 ``POWER``
reads and left free in 2 at 0.714 ns (old: 2,070 and 2), and in 2,209 and 7
at 0.666 ns.

The four periods
----------------

``make bench-period`` at ca4d128 (5 min 30 s, the build 77 s), against the old
bench at 5fdb225. Each cell gives the verdict and the run's wall time:

.. list-table::
   :header-rows: 1

   * - Run
     - 0.714 ns, old / new
     - 0.666 ns
     - 0.625 ns
     - 0.800 ns
   * - ``workload``
     - pass 6.2 / pass 7.3 s
     - pass 5.9 / pass 5.8 s
     - pass 6.2 / pass 6.1 s
     - pass 6.1 / pass 5.9 s
   * - ``latency``
     - pass 3.0 / pass 3.2 s
     - pass 2.7 / pass 2.7 s
     - pass 3.2 / pass 3.1 s
     - pass 3.4 / pass 2.9 s
   * - ``random``
     - pass 5.8 / pass 6.3 s
     - pass 6.0 / pass 6.4 s
     - pass 6.1 / pass 5.6 s
     - pass 7.5 / pass 5.7 s
   * - ``power``
     - pass 1.8 / pass 2.0 s
     - pass 1.9 / pass 1.9 s
     - pass 1.8 / pass 1.8 s
     - pass 2.1 / pass 1.7 s
   * - ``reset_core``
     - pass 12.6 / pass 12.7 s
     - pass 12.9 / pass 12.9 s
     - pass 14.6 / pass 13.0 s
     - pass 12.5 / pass 9.8 s
   * - ``reset_pm``
     - pass 10.2 / pass 10.2 s
     - pass 11.5 / pass 10.6 s
     - pass 11.5 / pass 10.4 s
     - pass 11.8 / pass 8.9 s
   * - ``reset_both``
     - pass 9.3 / pass 9.3 s
     - **fail** 10.2 / pass 10.0 s
     - pass 11.4 / pass 9.8 s
     - pass 8.6 / pass 8.2 s
   * - ``config``
     - pass 2.5 / pass 2.5 s
     - pass 3.3 / pass 3.2 s
     - pass 3.3 / pass 2.5 s
     - pass 3.1 / pass 2.9 s
   * - ``limits``
     - pass 2.8 / pass 2.5 s
     - pass 3.5 / pass 3.0 s
     - pass 2.7 / pass 2.5 s
     - pass 3.4 / pass 2.6 s
   * - ``directed``
     - pass 4.4 / pass 4.2 s
     - pass 5.5 / pass 4.9 s
     - pass 4.7 / pass 5.0 s
     - pass 5.3 / pass 4.2 s
   * - ``stream``
     - pass 2.4 / pass 2.4 s
     - pass 2.6 / pass 2.5 s
     - pass 2.9 / pass 2.4 s
     - pass 2.5 / pass 2.3 s
   * - revision 2 set (``id`` to ``end_restart``)
     - pass 2.2 / pass 2.0 s
     - pass 2.5 / pass 2.1 s
     - pass 2.1 / pass 2.0 s
     - pass 2.2 / pass 2.4 s
   * - all twelve
     - 12 / 12 pass
     - 11 / 12 pass
     - 12 / 12 pass
     - 12 / 12 pass

The old bench's pass at 0.625 ns was a run at 0.626 ns. ``make ci-bench-666``
(the new CI target) passed 12 of 12 at 0.666 ns in 2 min 19 s.

Sign-off and mutants at 0.714 ns
--------------------------------

On ca4d128, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict line
   * - lock, design
     - PASS 2 of 2, PASS 14 of 14
   * - bench
     - PASS 16 of 16 items passed, 183 s (12 runs, clk_core 0.714 ns applied, 7.2 s of simulation)
   * - coverage
     - PASS 8 of 8 items passed; lines 1,429 of 1,429, branches 581 of 581
   * - mutants
     - PASS 2 of 2 items passed, 369 s: 30 of 30 caught, and 19 of 20 in control
   * - named mutants (``make -j 4 named-mutants``)
     - 14 runs of 9 mutants, every one caught

The old bench, run the same way from an export of 5fdb225, drew the same 53
mutants and gave the same verdicts: every mutant it caught is caught by the
new bench (five hang in ``power`` now where ``stream`` caught them first, which
the command counts as caught), the same one is proved equivalent, two are set
aside, and survivor 97 (``rab_scanner.sv`` line 271, a constant of
``if (rst_sync)``) survives both. The ordering check (``make check-ordering``,
11 runs in the simulator) and ``make bench`` pass.

Seen but not fixed
------------------

- ``latency`` fails with seeds other than sign-off's at every period, 0.714 ns
  included (seed 4: ``back-to-back segment of context 5 seq 4eb36324 took 17
  cycles to its first byte, allowed 16``). The old bench fails with the same
  line, so it is not a matter of the period. Seeds 2 to 5 at the four periods
  gave 185 passes of 192 runs, the 7 failures all this one.
- Outside the four periods the block itself misses the handshake. At 0.5 ns
  (seed 9) a sleep request that falls early leaves ``ack_state`` high for 19
  cycles, 9.5 ns, which the ``clk_pm`` synchronizer can miss, and
  ``pm_sleep_ack`` never rises (``pm_sleep_ack did not reach 1``). At 1.2 ns a
  wake turned back after two ``clk_pm`` edges keeps the controller on for one
  cycle, the on flag is missed and the acknowledge never falls (``pm_sleep_ack
  did not reach 0``). Both flags need at least one ``clk_pm`` period, which
  holds from about 0.53 to 0.9 ns. This is for the RTL, not the bench.
- The acknowledge path after a ``clk_pm`` reset is not bounded by the lag,
  since the reset holds the acknowledge register. The model would misplace a
  restore only if the request moved during such a reset, which no test does.

Not run: gate-level runs of the bench, ``bench_sizes.sh`` and
``enable_rates.sh`` at 0.666 ns, sign-off at any period but 0.714 ns (the
command takes the period from ``design.json``), and the simulator's own runs
at any period but its default.
