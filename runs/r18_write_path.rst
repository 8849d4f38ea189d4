R18: why the window stage needs the placer's buffers
====================================================

The write path's window stage (edge 2) takes a looked-up beat from the
``s1`` registers, measures it against the context's drain pointer, trims it
to the window and fills the ``s2`` registers: lanes kept and outside, bytes
written, the valid row masks, the head mask and the merge and taken banks.
R11's trials without the placer's repair passes missed setup by 28 to 137
ps after the routed repair, worst on ``s2_mask_bits``, ``s2_row_mask`` and
``s2_merge_banks``. R18 measures R13's signed-off layout to find out
what the placer's buffers do for that stage and what a chip team would
change so that it no longer depends on them. No layout was rebuilt.

What was run
------------

The figures come from one run of ``scripts/write_path_report.py`` in
OpenROAD's Python on cores 12 to 14 (4 minutes, 2.9 GB). It reads the
slow-corner libraries as ``flow/settings/kit.tcl`` lists them, R13's final
layout, the sign-off's SS parasitics and the constraints in the functional
mode, and reproduces the sign-off's worst setup slack (+8.39 ps). The flow's
own ``.odb`` files carry database schema 0.139, which the installed OpenROAD
(0.129) refuses, so we read the sign-off's copy of the final layout, which
it rebuilt from the final DEF. R13's placed DEF tells which repeaters the
placer made, and the sign-off's slack table (``timing/func/SS/sta.tsv``)
gives the endpoints near the worst. From R13's build folder:

.. code-block:: text

   REPORT_DB=signoff/full/layout/final.odb REPORT_SPEF=signoff/full/parasitics/SS.spef \
   REPORT_PLACED_DEF=flow/place/granadilla_rab.def REPORT_SLACKS=signoff/full/timing/func/SS/sta.tsv \
   REPORT_OUT=r18 taskset -c 12-14 openroad -python -no_init -exit scripts/write_path_report.py

Cause
-----

The window stage is split across the die. The ``s1`` registers that hold
context state (``s1_drain``, ``s1_line``, ``s1_head``, ``s1_row_tag``) are
placed at x 241 to 324 um and y 110 to 116 um, east of the valid group and
beside the context table's drain and head registers (x 243 to 353 um),
because the lookup fills them from that table. Most of what the stage feeds
sits west of the always-on strip near the bend (family centres at x 117 to
164 um), next to the beat's data and the banks' write registers. So the
drain distance and the two window flags are computed at the table, and the
flags then travel about 100 um west to the 219 to 252 registers behind
them.

On the worst path the flag leaves an ``OR2x6`` at (256.3, 110.8) um and
reaches the lane logic at (159.7, 109.5) um through two ``INVx11`` and a
``BUFx12f``. The placer made the two inverters (``rebuffer23853`` and
``rebuffer23852``, then ``INVx3`` and ``INVx6``). The repair at the tree
stage moved the first from x 159.6 to 222.0 um and added the far-end
buffer, and the later repairs sized both inverters up to ``INVx11``. Three
of the path's five buffers and inverters are the placer's, and the
crossing takes 76.1 ps of a stage that ends 8.4 ps inside the period
(output pins, sign-off derates):

.. code-block:: text

   1    1.44   24.88   38.25  828.50 ^ u_switched/remap61194/Y (AND5x1_ASAP7_75t_SL)
   1   15.02   35.16   30.33  859.01 ^ u_switched/_132678_/Y (OR2x6_ASAP7_75t_SL)
   1   15.86   27.88   11.33  879.64 v u_switched/rebuffer23853/Y (INVx11_ASAP7_75t_SL)
   6   18.41   33.08   15.53  903.45 ^ u_switched/rebuffer23852/Y (INVx11_ASAP7_75t_SL)
  12    8.19   14.81   22.01  934.50 ^ u_switched/rebuffer43663/Y (BUFx12f_ASAP7_75t_SL)
   4    2.89   21.98   25.38  960.51 ^ u_switched/_132727_/Y (AO22x2_ASAP7_75t_SL)

The stage is deep as well. Twelve cells form the distance and the flags
before the crossing, and four to seven cells after it select lanes, rows
and banks from the flags. Logic takes 392 to 430 ps of the 714 ps period
on every window path, so the crossing and the clock have little more than
100 ps between them. The stage can afford the crossing only when it is
buffered about as well as the placer does it, and trial A's loss of 28 ps
is over a third of the crossing's 76 ps. The clock adds its own share.
Without derates the launching flop, on ``clkbuf_leaf_276`` in the east, sees
the edge 38.5 ps later than the capturing flop on ``clkbuf_leaf_142`` in the
west. Their common path ends at ``clkbuf_2_0_0``, so the 5% derate costs
another 22.3 ps after the common-path credit.

The bank nets come next. Bank 15's port address mux sits beside the write
path at (130.2, 125.4) um, and one ``INVx4`` drives its ``addr_in[4]`` over
229 um (148 ps of wire, 335 ps slew at the pin). The line data of the east
group's write registers crosses 205 um through four repeaters (342 ps).
These paths have few logic levels and pass with 16 to 17 ps.

Window stage paths
------------------

Worst path to each family at SS with the sign-off's derates. Times in ps.
The crossing is the path's longest run of repeaters, measured from the
logic output before it to the logic input after it.

.. list-table::
   :header-rows: 1

   * - Path (R13)
     - Slack
     - Logic cells (ps)
     - Repeaters, placer's (ps)
     - Wire
     - Crossing um, repeaters (ps)
     - After crossing cells (ps)
     - Launch / capture clock
   * - ``s1_drain[4]`` to ``s2_lane_kept[4]``
     - +8.4
     - 18 (429.8)
     - 5, 3 (76.0)
     - 31.4
     - 97.9, 3 (76.1)
     - 7 (143.2)
     - 470.4 / 389.0
   * - ``s1_drain[4]`` to ``s2_merge_banks[10]``
     - +8.4
     - 16 (400.6)
     - 6, 3 (91.8)
     - 37.3
     - 108.2, 3 (66.0)
     - 6 (145.8)
     - 470.4 / 382.2
   * - ``s1_drain[1]`` to ``s2_row_mask[15]``
     - +15.8
     - 14 (406.2)
     - 6, 1 (85.6)
     - 37.8
     - 98.7, 4 (84.4)
     - 4 (145.0)
     - 470.5 / 409.8
   * - ``s1_drain[1]`` to ``s2_mask_bits[5]``
     - +20.3
     - 16 (396.1)
     - 7, 1 (107.2)
     - 37.0
     - 103.5, 5 (108.1)
     - 6 (132.1)
     - 470.5 / 404.8
   * - ``s1_drain[4]`` to ``s2_taken_banks[9]``
     - +20.8
     - 15 (392.6)
     - 6, 2 (108.7)
     - 36.2
     - 108.2, 3 (66.0)
     - 5 (153.5)
     - 470.4 / 403.5

The two flag nets that these paths cross on (``_132678_/Y`` and
``remap31034/Y``) carry 5 and 8 repeaters to 21 and 34 loads, and reach 219
and 252 registers.

The worst path's budget, from the launching edge:

.. list-table::
   :header-rows: 1

   * - Item (R13, ``s1_drain[4]`` to ``s2_lane_kept[4]``)
     - ps
   * - clock at the launching flop
     - 470.4
   * - clock to output
     - 70.7
   * - distance and flags, 12 cells, at the table
     - 317.9
   * - crossing, 97.9 um, 3 repeaters
     - 76.1
   * - lane select, 7 cells, at the consumers
     - 143.2
   * - data arrival
     - 1,078.3
   * - period plus the capturing clock (389.0)
     - 1,103.0
   * - uncertainty, common-path credit, setup
     - -20.0, +26.9, -23.2
   * - slack
     - +8.4

Derates
-------

The same paths timed with the derates on the data paths alone, and with
none. The clock's cost is the 5% on both clock paths less the common-path
credit.

.. list-table::
   :header-rows: 1

   * - Path (R13)
     - Slack, sign-off derates
     - Data derate only
     - No derate
     - Cost on the clock
     - Cost on the data
   * - ``s1_drain`` to ``s2_lane_kept``
     - +8.4
     - +30.7
     - +59.6
     - 22.3
     - 28.9
   * - ``s1_drain`` to ``s2_merge_banks``
     - +8.4
     - +30.4
     - +58.9
     - 22.0
     - 28.5
   * - ``s1_drain`` to ``s2_row_mask``
     - +15.8
     - +39.2
     - +67.8
     - 23.4
     - 28.6
   * - ``u_ingress.head[39]`` to ``s1_drain[27]``
     - +15.8
     - +48.5
     - +77.0
     - 32.7
     - 28.5
   * - ``u_drain_sched.address_length[1]`` to ``u_context_table.drain[72]``
     - +23.5
     - +45.9
     - +74.5
     - 22.4
     - 28.6

Without derates the worst window path launches at 448.0 ps and captures at
409.5 ps, with 6.4 ps of common-path credit. The derates move these to
470.4 and 389.0 ps and the credit to 26.9 ps.

Other long paths
----------------

.. list-table::
   :header-rows: 1

   * - Path (R13)
     - Slack
     - Logic cells (ps)
     - Repeaters, placer's (ps)
     - Wire
     - Crossing um, repeaters (ps)
     - From, to (um)
   * - ``u_ingress.head[39]`` to ``s1_drain[27]`` (lookup)
     - +15.8
     - 6 (216.7)
     - 5, 4 (214.6)
     - 74.5
     - 124.6, 2 (180.4)
     - (210.9, 12.6), (272.2, 115.7)
   * - ``address_length[1]`` to ``u_context_table.drain[72]``
     - +23.5
     - 9 (302.5)
     - 4, 0 (153.6)
     - 67.3
     - 164.8, 2 (197.0)
     - (131.1, 104.9), (299.9, 111.9)
   * - ``s2_merge_banks[15]`` to bank 15 ``addr_in[4]``
     - +17.4
     - 8 (234.3)
     - 5, 2 (81.2)
     - 151.9
     - 229.3, 2 (190.1)
     - (131.2, 121.9), (329.7, 95.5)
   * - ``s3_data[110]`` to ``g_bank[13].write_data[110]``
     - +16.0
     - 3 (164.0)
     - 4, 3 (274.0)
     - 68.0
     - 204.6, 4 (341.8)
     - (116.9, 136.8), (275.2, 87.1)
   * - ``bank_line[24]`` to ``g_bank[12].write_data[30]``
     - +30.1
     - 4 (175.6)
     - 6, 3 (269.0)
     - 93.0
     - 229.6, 5 (331.6)
     - (127.0, 117.6), (272.6, 36.3)
   * - ``g_bank[14].write_data[47]`` to bank 14 ``wd_in``
     - +116.2
     - 0
     - 2, 1 (249.2)
     - 50.3
     - 146.4, 2 (299.4)
     - (192.7, 88.2), (319.6, 68.7)

The sign-off's table gives +74.2 ps from bank 15's read data back into its
write register, the merge path.

Net trees
---------

Each register output was followed through buffers and inverters to the
loads past them, and from there through logic to the registers and macro
pins it reaches. Wire is the routed length of the whole tree, span the
width plus height of the box around the driver and its loads.

.. list-table::
   :header-rows: 1

   * - Family (R13)
     - Flops, centre (um)
     - Loads, mean / max
     - Wire um, mean / max
     - Repeaters, placer's
     - ``rebuffer`` / ``load_slew`` / ``max_cap`` / ``hold``
     - Span um, mean / max
     - Macro pins reached, nearest / farthest (um)
   * - ``s2_mask_bits``
     - 64, (159.1, 98.4)
     - 5.3 / 8
     - 97.9 / 146.3
     - 173, 95
     - 103 / 7 / 0 / 0
     - 89.7 / 111.4
     - none (scanner registers)
   * - ``s2_row_mask``
     - 128, (163.7, 88.5)
     - 12.8 / 17
     - 223.2 / 347.7
     - 421, 251
     - 275 / 98 / 0 / 4
     - 103.4 / 123.5
     - 8 valid ``wmask_in`` each, 9.2 / 130.2
   * - ``s2_merge_banks``
     - 16, (126.9, 121.9)
     - 2.1 / 3
     - 4.0 / 7.4
     - 21, 11
     - 18 / 0 / 0 / 0
     - 2.7 / 5.2
     - all 24 macros through the hold (1,232 pins each), 19.9 / 237.0
   * - ``s2_taken_banks``
     - 16, (129.5, 122.9)
     - 31.4 / 41
     - 190.7 / 343.5
     - 78, 46
     - 62 / 1 / 0 / 0
     - 144.9 / 148.8
     - none (drain scheduler registers)
   * - ``s2_word`` (merge address)
     - 24, (123.0, 131.8)
     - 25.6 / 28
     - 186.7 / 236.8
     - 119, 95
     - 96 / 0 / 0 / 0
     - 145.2 / 170.6
     - 16 ``addr_in`` each, 36.5 / 254.9
   * - ``s3_data`` (line data)
     - 384, (140.8, 159.9)
     - 17.7 / 20
     - 526.0 / 678.0
     - 2,938, 2,156
     - 2,437 / 203 / 0 / 4
     - 332.4 / 454.1
     - none (16 write registers each)
   * - ``bank_line``
     - 32, (113.4, 124.2)
     - 22.5 / 126
     - 139.9 / 607.1
     - 113, 63
     - 84 / 2 / 0 / 1
     - 85.7 / 260.1
     - none (write registers)
   * - ``write_word`` (bank address)
     - 128, (114.6, 149.7)
     - 3.0 / 4
     - 7.8 / 35.3
     - 143, 0
     - 0 / 0 / 0 / 15
     - 4.5 / 20.5
     - 1 ``addr_in`` of its bank, 24.8 / 235.3
   * - ``write_data``
     - 2,048, (125.7, 119.8)
     - 2.0 / 3
     - 29.9 / 447.0
     - 4,669, 450
     - 386 / 29 / 0 / 2,215
     - 25.0 / 409.3
     - 1 ``wd_in`` of its bank, 2.2 / 228.7

The placer's repeaters are the repair cells (``rebuffer``, ``load_slew``,
``max_cap``, ``hold``, ``remap``) already in the placed design. The
repeaters that no repair step named are inverters of synthesis, most of
them the inverter behind each flop's inverted output. The registers beside
each bank sit near their bank in the upper and lower-left groups (write
data 9.8 and 8.8 um on average from their pins) but not in the east group
(66.6 um on average, 228.7 um at most), whose write registers the placer
drew toward the write path. Bank 15's port address mux sits by the write
path itself.

Distance from the driving registers to the nearest and farthest input pin
of each macro group:

.. list-table::
   :header-rows: 1

   * - Family (R13)
     - Upper banks (um)
     - Lower-left banks (um)
     - East banks (um)
     - Valid macros (um)
   * - ``s1_drain``
     - 175.4 / 415.1
     - 115.0 / 357.7
     - 12.6 / 148.3
     - 12.0 / 207.2
   * - ``s2_mask_bits``
     - 91.5 / 287.5
     - 16.1 / 190.3
     - 105.6 / 232.2
     - 24.7 / 142.9
   * - ``s2_row_mask``
     - 89.6 / 321.3
     - 11.8 / 190.2
     - 80.0 / 234.1
     - 5.3 / 144.8
   * - ``s2_merge_banks``
     - 68.0 / 227.1
     - 20.3 / 177.3
     - 147.9 / 275.6
     - 54.7 / 186.2
   * - ``s2_word``
     - 58.1 / 210.8
     - 30.7 / 181.1
     - 164.2 / 294.9
     - 71.0 / 205.5
   * - ``s3_data``
     - 5.4 / 225.4
     - 31.4 / 309.1
     - 149.6 / 342.7
     - 56.5 / 253.4
   * - ``bank_line``
     - 45.3 / 223.4
     - 12.7 / 192.1
     - 151.6 / 323.3
     - 62.6 / 233.9

Endpoints near the worst
------------------------

Of the 42,539 setup endpoints in the sign-off's table (func, SS, worst
+8.4 ps), 82 lie within 10 ps of the worst, 736 within 30 ps and 1,955
within 50 ps.

.. list-table::
   :header-rows: 1

   * - Registers (R13)
     - Within 10 ps
     - Within 30 ps
     - Within 50 ps
   * - write path, window stage (``s2_*``)
     - 53
     - 169
     - 328
   * - of which ``s2_lane_kept``, ``s2_lane_outside``
     - 41
     - 64
     - 64
   * - of which ``s2_merge_banks``, ``s2_taken_banks``
     - 8
     - 32
     - 32
   * - of which ``s2_row_mask``, ``s2_mask_bits``, ``s2_mask_next_bits``
     - 3
     - 51
     - 169
   * - write path, lookup (``s1_drain``, ``s1_row_tag``, ``segment_next`` and others)
     - 9
     - 43
     - 68
   * - scanner (``result_head``, ``address_head``, ``record_tag`` and others)
     - 6
     - 40
     - 105
   * - drain scheduler (``direct_drain``, ``address_keep`` and others)
     - 6
     - 99
     - 163
   * - context table (``drain``, ``end_pointer``, ``report_*``)
     - 2
     - 73
     - 289
   * - bank array (``write_data``, ``addr_in``)
     - 2
     - 48
     - 161
   * - drain port (``u_drain.port``, ``drained_keep``)
     - 0
     - 160
     - 373
   * - valid macros (``wdata_in``, ``wmask_in``)
     - 0
     - 11
     - 186
   * - others (ingress port, PDU tracker, drain buffer and gather, configuration)
     - 4
     - 93
     - 282

Fixes and their gains
---------------------

Wire length limits closure without the placer's buffers, though not the
length to the banks. It is the 98 to 108 um between the context table and
the write path's data side, crossed inside a stage whose logic takes 392 to
430 ps. The floorplan sets it. Between the table and the bank band lie the
valid group and the always-on strip, so the table's state and the beat's
data can't be brought within a few microns of each other, and placement
alone can only shift the crossing into the lookup stage, which already
crosses 125 um with +15.8 ps. Depth decides how much the crossing hurts.
Fanout is why it needs strong repeaters, since each flag reaches 219 to 252
registers. The clock tree adds 54.5 ps across it, and its fixes are bounded
by the stages on either side. The bank wires come second, with +16 to
+17 ps on paths of few logic levels.

The estimates below take the worst path's mean of 23.9 ps for a logic
cell.

.. list-table::
   :header-rows: 1

   * - Limit
     - Fix
     - Cost
     - Gain on the window stage (estimate)
   * - depth behind the flags (RTL)
     - Build each ``s2`` input for both values of each flag from the early
       signals, and select with the flags in the last cell, as the RTL
       already does for ``in_window``
     - about three copies of the logic behind the flags (not counted), with
       no flops and no cycle
     - 108 to 130 ps, the 4 to 7 cells after the crossing less one select
   * - wire length (floorplan), by a stage split in the RTL
     - Register the flags and the low distance bits beside the table and
       trim the beat a cycle later beside the banks
     - one of the two spare cycles of the 14, about 380 flops for the beat
       held a cycle, and a review of the head forwarding
     - the stage splits into 389 ps and about 220 ps of data delay, over
       +200 ps each
   * - fanout (RTL)
     - Duplicate each flag's last gate for the lanes, the rows and head
       masks, and the banks, each copy crossing on its own
     - about 10 cells, no cycle
     - 15 to 25 ps, part of the far-end buffer level (22.0 ps)
   * - clock skew (tree)
     - Useful skew: launch ``s1_drain`` earlier and capture the ``s2``
       registers later
     - none
     - at most 15 ps, since ``s1_drain``'s own input has +15.8 ps and
       ``s2_merge_banks`` starts a path with +17.4 ps
   * - clock derate (tree)
     - A common branch below level 2 for the east and west leaves, which
       lie 97 um apart
     - a longer branch
     - up to 11 ps, half of the 22.3 ps that the derate costs
   * - bank address wire (placement)
     - A repeater halfway along bank 15's address net, or each east bank's
       port mux and write registers placed beside its bank
     - one cell per net
     - about 55 ps on the bank paths (two quarter-length wires in place of
       148 ps of wire)
   * - east write registers (placement)
     - Move the east banks' write registers toward the write path until the
       line data and the merge read data share the slack
     - none
     - up to 29 ps on ``s3_data`` to ``write_data``

The figures point to the first fix. It takes the lane, row, mask and bank
selection off the critical stage at no cost in latency or flops, and leaves
the worst window paths over 100 ps inside the period, enough for the
crossing to be buffered by repair alone. The split over two cycles gains
more but spends a cycle and changes the head forwarding, which the design
review would have to see. The clock fixes are small. The bank paths would
then be the closest at about +16 ps, and their placement fixes come next.

Not checked
-----------

- R11's trial A layout was not kept, so its crossings could not be
  compared with these. That the trial lost its slack on the crossings is an
  inference from the figures above.
- No fix was tried. The gains are estimates from the cell and wire delays of
  R13, and none went through placement, routing or extraction.
- The size of the logic that the first fix copies was not counted.
- Only SS in the functional mode was timed. Hold, the fast corner and the
  rail-off mode were not looked at.
- Bank 15's ``addr_in[4]`` sees 335 ps of slew, above the macro library's
  default limit of 227 ps. We did not look into which limit applies there.
