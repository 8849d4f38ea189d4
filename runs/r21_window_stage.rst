R21: the window stage selected by its flags in the last gate
============================================================

R18 found that the write path's window flags are formed beside the context
table and cross about 100 um to the stage-2 registers, with four to seven
cells still to go behind them. We took the first and the third of its fixes
into the RTL (5d646ab) and rebuilt the layout from synthesis to the final
database. The stage was not split, because the window paths now end 53 to
77 ps inside the period through the flags.

What changed
------------

Every stage-2 input that depends on a flag is now formed twice from the
early signals, once for each flag value, and the flags choose between the
two in the last gate. For the bytes, lanes and rows this is an AND-OR of two
parts, for the merge lines and banks a choice of four indexed by both flags.
The parts carry ``keep``, so synthesis cannot move the shifts and selects
back behind the flags. The taken banks are the write banks, since every
merge bank is also written.

Each register group also has its own copy of the flags' last gates:

.. list-table::
   :header-rows: 1

   * - Copies
     - Registers they select
     - Registers reached, synthesis
     - Logic cells behind the copy, synthesis
   * - ``inside_same_lanes``, ``inside_next_lanes``
     - ``s2_lane_kept``, ``s2_lane_outside``
     - 64
     - 1
   * - ``inside_same_rows``, ``inside_next_rows``
     - ``s2_written``, ``s2_row_mask``, ``s2_row_write``
     - 144
     - 1
   * - ``inside_same_heads``, ``inside_next_heads``
     - ``s2_mask_bits``, ``s2_mask_next_bits``, ``s2_mask_live``
     - 97
     - 1 (2 to ``s2_mask_live``)
   * - ``inside_same_banks``, ``inside_next_banks``
     - ``s2_write_line``, ``s2_merge_line``, ``s2_merge_banks``, ``s2_taken_banks``
     - 38
     - 1 to 3

The copies carry ``dont_touch`` and the three compare results in front of
them (``high_zero``, ``low_all_ones``, ``high_all_ones``) carry ``keep``.
Synthesis then builds each copy's gates from the kept wires and merges none
of them. ``make check-window-flags`` lists every copy with its driver and
fails unless all eight have drivers of their own. It passes on the
synthesized and the final netlist and fails on R15's synthesized netlist,
which has no copies. In the final netlist the rows' copy has lost the two inverters
that synthesis put behind it, and layout has rebuilt further copies beside
the originals (``remap`` cells that read the same compare result).

Registers and latency are unchanged. The bench still measures a first byte
in 12 cycles.

What was run
------------

All runs used cores 8 to 11 with the usual thread counts, in ``build/``.

.. code-block:: text

   make final PNR_CPUS=8-11                   # synthesis to final database
   make equiv-synth equiv EQUIV_CPUS=8-11     # equivalence, both netlists
   make bench; make bench-sizes
   signoff run signoff/granadilla_rab.toml --only lock,design,bench,coverage --out build/signoff/bench
   signoff run signoff/granadilla_rab.toml --only slack --out build/signoff/slack
   signoff run signoff/granadilla_rab.toml --only size --out build/signoff/size
   make check-window-flags
   REPORT_DB=build/signoff/slack/layout/final.odb REPORT_SPEF=build/signoff/slack/parasitics/SS.spef \
   REPORT_PLACED_DEF=build/flow/place/granadilla_rab.def REPORT_SLACKS=build/signoff/slack/timing/func/SS/sta.tsv \
   REPORT_OUT=build/report/r21 openroad -python -no_init -exit scripts/write_path_report.py
   make final FLOW=build/trial_a PNR_CPUS=8-11  # placer's repeaters not kept, below
   make window-slack [WINDOW_DB=build/trial_a/final/granadilla_rab.odb] PNR_CPUS=8-11

The report script now also times the paths through the kept compare result
``high_zero`` into each window family, and the worst paths into
``s2_lane_outside``, ``s2_mask_next_bits``, ``s2_mask_live``, ``s2_written``
and ``s2_merge_line``.

Results
-------

R15 is the signed-off layout. Rebuilt at 3a4e345, it gives the same flow
figures and cell count.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R21
   * - Setup at the final stage, flow (ps)
     - +10.1
     - +5.0
   * - Setup, sign-off ``slack`` check, every mode and corner (ps)
     - +11.5
     - +9.7
   * - Hold at the final stage, flow (ps)
     - +10.1
     - +8.5
   * - Hold, sign-off ``slack`` check (ps)
     - +9.8
     - +8.5
   * - Setup endpoints under 30 ps, func SS
     - 95
     - 87
   * - Placed cells, taps and fill left out
     - 112,365
     - 113,284
   * - Synthesized cells, sign-off count
     - 87,213
     - 88,534
   * - Synthesized cells, synthesis report
     - 87,539
     - 88,558

The window stage no longer holds the worst paths. The registers that the
flags select end 35 to 70 ps inside the period at SS, but for
``s2_mask_live`` (+18.4 ps), whose worst path is the head compare from
``s1_head_forward`` and does not pass the flags. For the rows and head
masks the worst paths still pass the flags. For the lanes and banks they run
from ``s1_line`` through the low distance bits and the row boundary, 6 to 24
ps closer than those through the flags. The design's worst setup paths lie
elsewhere, from the ``drain_tready`` port into ``u_drain.port`` (+9.7 ps)
and from ``s2_merge_banks`` into bank 15's ``addr_in`` (+12.8 ps, the bank
address wire of R18). The flow's own figure of +5.0 ps is on that bank
path. Neither was changed, and we put the loss against R15 down to the
spread between two placements, which we did not test further.

Window paths
------------

Worst path through the flags to each family at SS with the sign-off's
derates. R18's figures are of R13, whose clock tree R15 replaced, so the
clock's share differs between the two columns. Times in ps. The crossing is
the path's longest run of repeaters, from the logic output before it to the
logic input after it.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack, R18 / R21
     - Crossing, R18
     - Crossing, R21
     - Cells after the crossing, R18 / R21 (ps)
     - Repeaters, placer's, R18 / R21
   * - to ``s2_lane_kept``
     - +8.4 / +57.7
     - 97.9 um, 3 (76.1)
     - 98.4 um, 2 (46.3)
     - 7 (143.2) / 4 (122.4)
     - 5, 3 / 6, 3
   * - to ``s2_merge_banks``
     - +8.4 / +58.9
     - 108.2 um, 3 (66.0)
     - 97.1 um, 2 (46.2)
     - 6 (145.8) / 5 (138.0)
     - 6, 3 / 5, 4
   * - to ``s2_row_mask``
     - +15.8 / +54.9
     - 98.7 um, 4 (84.4)
     - 96.4 um, 3 (71.6)
     - 4 (145.0) / 3 (103.6)
     - 6, 1 / 5, 4
   * - to ``s2_mask_bits``
     - +20.3 / +52.7
     - 103.5 um, 5 (108.1)
     - 98.7 um, 3 (69.2)
     - 6 (132.1) / 3 (107.7)
     - 7, 1 / 6, 4
   * - to ``s2_taken_banks``
     - +20.8 / +54.9
     - 108.2 um, 3 (66.0)
     - 97.1 um, 2 (45.7)
     - 5 (153.5) / 5 (153.3)
     - 6, 2 / 7, 4

The cells after the crossing include the repeaters there, as in R18. Of
logic there are two to four cells, the copy first. Twelve logic cells form
the compare before the crossing on every path (14 on ``s2_taken_banks``),
and the crossing starts 409.6 ps after the launching edge on all but the
taken banks, against 388.6 ps in R18. Launch and capture sit at 443.7 and
382 to 389 ps. The five paths gained 32 to 51 ps, where R18 estimated 108
to 130 ps for the logic after the flags alone. Without derates the flag
paths end 98 to 119 ps inside the period.

The placer did not give each copy a crossing of its own. It put all eight
copy gates together at x 158 to 160 um, beside the registers they select,
and drew the kept compare result ``high_zero`` across instead, from
(255.5, 112.7) um through two inverters that it made (``INVx6`` at
placement, ``INVx8`` at the end). That net has few loads, so it crosses
with two or three repeaters and 45 to 72 ps, and each copy fans out
locally. The lanes path shows the order:

.. code-block:: text

   1   10.65   28.09   27.34  853.28 ^ u_switched/_135201_/Y (AND2x6_ASAP7_75t_SL)
   1   13.44   25.10   11.12  869.90 v u_switched/rebuffer18634/Y (INVx8_ASAP7_75t_SL)
  11   15.56   32.48   16.07  892.50 ^ u_switched/rebuffer28566/Y (INVx8_ASAP7_75t_SL)
   4    7.25   48.29   44.52  944.07 ^ u_switched/_135308_/Y (AO32x2_ASAP7_75t_SL)
   1    2.34   30.19   19.14  965.51 v u_switched/_135499_/Y (INVx1_ASAP7_75t_SL)
  16   11.86   38.41   22.75  988.35 ^ u_switched/rebuffer42529/Y (INVx4_ASAP7_75t_SL)
   1    0.61   20.32   31.03 1021.92 ^ u_switched/_135900_/Y (AO331x1_ASAP7_75t_SL)

Over the design, the placer still makes about as many repeaters as in R15
(18,457 ``rebuffer`` cells in the placed design against 18,058), and the
final layout holds 17,042 against 16,064.

Without the placer's repeaters
------------------------------

R18 asked what would let the window stage close without the placer's
buffers. We ran trial A of R11 (R19a) once more on this netlist: the same
synthesis, with the placement line given ``-keep_resize_below_overflow 0``
for this run only, through the final database in ``build/trial_a``. The
window slacks below are the flow's own extracted timing at SS, read from
each final database by ``make window-slack`` (``WINDOW_DB`` names the
trial's), which extracts as the final stage does.

.. list-table::
   :header-rows: 1

   * - Figure (flow timing, SS)
     - R21
     - R21, placer's repeaters not kept
   * - Setup, worst (ps)
     - +5.0
     - **-20.9**, TNS -70.2
   * - Hold, worst (ps)
     - +8.5
     - +7.9
   * - Placed cells, taps and fill left out
     - 113,284
     - 111,559
   * - ``rebuffer`` cells in the placed design
     - 18,457
     - 6,540
   * - Registers the flags select, worst (ps)
     - +33.1 (``s2_merge_banks``)
     - +8.7 (``s2_merge_banks``)
   * - ``s2_mask_live`` (ps)
     - +12.6
     - +9.6
   * - Paths through the flags, worst (ps)
     - +49.4 (``s2_mask_bits``)
     - +11.6 (``s2_merge_banks``)

Every window register meets setup without the placer's repeaters, where
R11's trial A missed by 28 ps on them. The misses that are left are on
three banks' ``addr_in`` (down to -20.9 ps at bank 14) and on ``scan_out[9]``
(-20.7 ps). The bank address wire of R18 is therefore the next limit for a
layout without those repeaters. This trial went no further than the flow's
final stage, and ``flow/place.tcl`` is unchanged in the repository.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off ``lock``, ``design``, ``bench``, ``coverage``
     - pass, 15 of 15 bench items, lines and branches 100%
   * - ``make bench`` (four-state, default size)
     - BENCH PASS, 20,080 cycles
   * - ``make bench-sizes`` (64 and 80 contexts)
     - 22 of 22 runs pass
   * - ``make equiv-synth``
     - equivalent, exit 0, 34 s
   * - ``make equiv`` (final netlist)
     - equivalent, exit 0, 25 s

To see whether the bench reaches every flag case, a copy of the RTL outside
the repository counted the beats at each pair of flag values. All four
pairs occur, and lines with bytes on both sides of the row boundary under
mixed flags, where the merge choices differ, come mostly from the
``limits`` and ``stream`` runs (95 and 186 lines in ``limits``, 2 and 1 in
``workload``). The ``workload`` and ``random`` runs gave the same counts.

Not checked
-----------

- The mutants were not run. A mutant in the mixed-flag merge choices is
  caught only by the few lines above, mostly in two runs.
- No whole sign-off was run, so power, IR drop, clocks, electrical rules,
  DRC, LVS and the route gate are open on this layout.
- The bank address and east write paths, now the closest after the window
  stage, were left as they are.
- The trial without the placer's repeaters was judged by the flow's timing
  alone, with no sign-off check.
- Only SS in the functional mode was taken apart path by path. The
  ``slack`` check covered the other modes and corners as a whole.
