Release 2.1 runs
================

Release 2.1 is release 2.0 laid out again with 48 spare groups. Every run below
takes the grade's netlist and constraints, 2.0's floorplan and layout settings
and the OpenRCX extraction of its ECO stage and final report, and adds the
spare step (``flow/spare_cells.tcl``) before detailed placement. Up to that
step the flow repeats release 2.0's global placement exactly. Layout slacks are
the flow's own, and sign-off slacks are marked.

spare-0: the first groups
-------------------------

The first spare step spread the groups of each channel, port column and spine
half evenly between the lowest and highest logic cell in it. A few port
buffers and repair buffers lie at the die's south edge (``output374`` to
``output377`` at y = 1.08 um in the spine, ``rebuffer4992`` at 10.5, 1.35 um
in the west column), so six groups landed in stretches with no other logic.
The picture of the spare map showed them.

The layout routed with +50.7 ps of setup and +9.8 ps of hold on the flow's
timer and 9 tracks of overflow. Sign-off stopped at the structure check::

   FAIL  structure    6 of 7 items passed, 64 s
           fail undriven: 96 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g00_dff0.CLK, spare_g00_dff1.CLK, ...

The step connected only pins of signal type SIGNAL, and the kit's LEF gives the
flip-flop's CLK pin ``USE CLOCK``, so no spare flop was on ``clk``. The spare
report, written beside the step, failed the same layout on the same pins
(``clocks: 0 of 96 spare flops reach clk``). The run was stopped there.

Two changes followed. The step now connects clock pins as well, and it places
the groups of a column by the smallest reach that their number can cover (a
search on the reach, then a cover from the lowest cell up), and the band's two
rows the same way along x. The band rows moved from a quarter and three
quarters of the band's height to 30% and 70%. The spare report read a worst
reach of 24.4 um on spare-0 (which it failed only on the unclocked flops) and
22.1 um on spare-1.

spare-1: clock tree 20 ps late
------------------------------

With every spare flop clocked, sign-off passed every check but the record
(no row yet for ``olm_slice_2_1``): +48.5 ps of setup at SS, +11.2 ps of hold at
FF, IR drop 0.82% and 0.80%, 0 DRC violations in the release draw. The spare
report passed with a worst reach of 22.1 um. The project's clock check
failed::

   check_clocks: FAIL mean 306.4 ps, +20.5 ps from the reference layout's 285.9 ps: over 10 ps
   check_clocks: FAIL mean 180.2 ps, +14.8 ps from the reference layout's 165.4 ps: over 10 ps

Every branch was late by about the same amount, and the bank gates' clock pins
by 27 ps (163 against 136 ps at SS), so the tree above the gates had grown.
The spare flops in the south corners and at the foot of the spine are the
farthest sinks from the clock root at the north edge, and the tree builder gave
them leaf buffers of their own (``clkbuf_leaf_4_clk`` and ``clkbuf_leaf_5_clk``
at 5.2, 8.9 um, ``clkbuf_leaf_8_clk`` at 71.7, 14.6 um) and balanced the rest
to them. Release 2.0 puts one ``BUFx4f_ASAP7_75t_L`` below the ``clk`` port to
bring its tree up to 1.1's mean, about 13 ps at SS. The 2.1 tree no longer
needs that delay, so 2.1 takes none (``CLOCK_ROOT_DELAY_CELL=none``). Moving
the groups away from the edge cells instead would leave those cells more than
25 um from a group.

spare-2: no delay below the clock port
--------------------------------------

The tree is the same up to the root, and the means moved by the buffer alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - spare-1
     - spare-2
   * - Mean register arrival at SS, against 1.1's 285.9 ps
     - 285.0 ps (-0.9)
     - 306.4 ps (+20.5)
     - 291.9 ps (+6.0)
   * - Mean register arrival at FF, against 1.1's 165.4 ps
     - 167.7 ps (+2.3)
     - 180.2 ps (+14.8)
     - 171.0 ps (+5.6)
   * - Skew at SS
     - 20.7 ps
     - 26.8 ps
     - 26.1 ps
   * - Setup at SS, hold at FF (flow)
     - +61.5 ps, +12.1 ps
     - +48.1 ps, +11.2 ps
     - +56.7 ps, +11.2 ps
   * - Global route overflow
     - 22 tracks
     - 13 tracks
     - 11 tracks
   * - Worst reach, 99th percentile
     - no spares
     - 22.1 um, 18.8 um
     - 22.1 um, 18.8 um

Sign-off of spare-2 ran with ``--record`` (``build/signoff`` of the working
copy, 18.5 minutes, 8 threads) and wrote the 17 figures of
``olm_slice_2_1`` to ``runs/signoff.csv``::

   PASS  structure    7 of 7 items passed, 63 s
   PASS  frozen       4 of 4 items passed, 135 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1109 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS olm_slice_2_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its worst setup path runs from ``g_bank[3]``'s SRAM read data bit 76 into the
bank's result register (+56.7 ps), as in 2.0 an SRAM read into the modify
step. The mutant check proved the request crossbar's round-robin survivor
equivalent in this run and caught the other 20 control mutants. Every own
check passed on the layout: views written and read back in 13 sessions, 417
pins equal to 2.0's, scan shift through eight chains of 910 and 911 flops
with the 96 spare flops left out, four-state reset, clocks (+6.0 and +5.6 ps),
M7 groups, cell report (768 spare cells, SLVT 1.29%), floorplan, SRAM
margins (+56.7 and +190.0 ps) and the spare report::

   groups complete 48 of 48
   ties: 1488 spare inputs on their group's tie net, 0 faults
   outputs: 672 open, 0 connected
   clocks: 96 of 96 spare flops reach clk, 0 of them on a gated branch
   scan chains: 0 spare flops in a chain
   reach: worst 22.086 um from input134 (HB1xp67_ASAP7_75t_R) to group 43, 99th percentile 18.819 um, over 40849 logic cells and 48 complete groups (limit 25 um)
   PASS

``make power-figures`` on the run gives 83.24 mW at TT, 4.027 mW in the clock
tree and 1,041.6 uW of leakage, of which 10.35 uW in the standard cells
(11.49 uW on release-2.0's report). The IR drop is 0.69% on both rails.

DRC draws on the 2.1 layout
---------------------------

Sign-off's drc check runs the deck on a draw of 63 of the die's 315 windows
(a grid of 15 by 21), weighted by signal wiring. Besides the draw of spare-2's
whole run, ``make spare-drc-draws`` ran ``signoff run signoff/olm_slice_2_1.toml
--only drc --seed N`` for seeds 2 to 13 on the same final layout, each with its
own output folder and 2 threads, four at a time (three rounds of 20 to 25
minutes, beside other runs). Every draw passed: no judged violation, and 43,550
to 47,731 markers in the 14 rules that stock blocks break too, which sign-off
does not judge. ``make spare-drc-windows`` placed the windows of the 13 draws
(``scripts/drc_windows.py``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not in an earlier draw
     - Covered so far
   * - spare-2 (no seed)
     - 63
     - 63
   * - seeds 2, 3, 4, 5
     - 27, 22, 12, 5
     - 129
   * - seeds 6, 7, 8, 9
     - 4, 10, 9, 3
     - 155
   * - seeds 10, 11, 12, 13
     - 4, 4, 3, 6
     - 172

The 13 draws covered 172 of the 315 windows. Each new draw added fewer, as the
grade's three draws had shown. The 143 windows never drawn hold few signal
wires: the most wired of them, ``c06r11`` at the spine's mouth in the middle
band, holds 3,224 wire pieces, where the drawn windows hold up to 15,994 with a
median of 7,270. Most lie over the SRAMs and along the die's edges. The windows
by the first draw that covered them (1 is spare-2's, 2 to 13 the seeds) and
every window never drawn with its signal wire pieces, counted from the first
point of each routed statement of the final DEF::

   drc_windows: first run to cover each window, north up, '.' never
          0 1 2 3 4 5 6 7 8 9 0 1 2 3 4
      r20 . . . . . . . 7 . . . . . . 4
      r19 . . . . . . . 6 . . . . . . .
      r18 . . . . 11 . . . . . . . . 5 .
      r17 1 . . 1 1 . . . . . 2 . . . 8
      r16 13 11 4 1 2 . . 2 . . 2 3 . 9 .
      r15 . . . 5 1 . . 1 . . 1 3 . 7 .
      r14 2 . . 4 4 2 . 3 . . 2 1 . 5 3
      r13 2 . 5 2 1 . 8 2 11 9 3 3 . 10 1
      r12 2 4 . 1 3 . . 1 4 . 3 11 . 9 2
      r11 4 1 3 1 3 2 . 3 4 3 1 1 1 1 1
      r10 3 1 1 1 2 1 1 1 1 3 1 1 1 1 2
      r09 4 1 1 1 4 1 1 3 2 4 2 1 1 1 3
      r08 1 8 8 2 1 1 6 7 2 10 3 8 . 6 2
      r07 1 7 . 1 1 . 8 1 . 1 1 1 . 1 1
      r06 3 5 . 1 1 . . 1 13 . 2 1 . . 1
      r05 6 . . 1 1 . . 1 . 10 1 2 . . 8
      r04 2 . 2 1 4 12 7 3 . 12 1 2 . 7 .
      r03 . 8 . 3 1 . . . . 7 8 . . . 12
      r02 . . . 1 2 . 7 . . . . . 13 . 3
      r01 . . . . 2 . . . . 13 13 . 7 . 7
      r00 . 13 . . . . 3 . . 10 . . . . .
   drc_windows: 143 windows never drawn, with their signal wire pieces
      c00r00    92  c02r00     0  c03r00   162  c04r00   105  c05r00     4  c07r00    85
      c08r00    25  c10r00    72  c11r00   136  c12r00     2  c13r00     0  c14r00     0
      c00r01     3  c01r01     0  c02r01     0  c03r01   242  c05r01     3  c06r01     0
      c07r01   113  c08r01     0  c11r01   215  c13r01     0  c00r02     0  c01r02     0
      c02r02     0  c05r02    14  c07r02    24  c08r02     0  c09r02    34  c10r02   187
      c11r02   294  c13r02     0  c00r03     0  c02r03     0  c05r03    21  c06r03    28
      c07r03     4  c08r03     3  c11r03   791  c12r03     0  c13r03     0  c01r04     4
      c08r04   258  c12r04     0  c14r04     0  c01r05    90  c02r05    11  c05r05   196
      c06r05    39  c08r05   813  c12r05     9  c13r05    93  c02r06    24  c05r06   242
      c06r06   346  c09r06   211  c12r06    55  c13r06   491  c02r07    45  c05r07   145
      c08r07   478  c12r07   116  c12r08   747  c06r11  3224  c02r12   361  c05r12   447
      c06r12   477  c09r12   405  c12r12   961  c01r13   413  c05r13   195  c12r13   112
      c01r14   213  c02r14     9  c06r14   434  c08r14    50  c09r14   138  c12r14    55
      c00r15     0  c01r15     0  c02r15     0  c05r15   363  c06r15  1346  c08r15    72
      c09r15   174  c12r15    21  c14r15    44  c05r16   114  c06r16   189  c08r16    37
      c09r16   127  c12r16     9  c14r16     0  c01r17     0  c02r17     0  c05r17    29
      c06r17    12  c07r17     0  c08r17     7  c09r17    30  c11r17  2815  c12r17     0
      c13r17     0  c00r18     0  c01r18     0  c02r18     0  c03r18   618  c05r18     4
      c06r18     0  c07r18     0  c08r18     0  c09r18    34  c10r18   162  c11r18   249
      c12r18     0  c14r18     0  c00r19     0  c01r19     0  c02r19     0  c03r19   151
      c04r19   134  c05r19    69  c06r19    11  c08r19     0  c09r19    35  c10r19   124
      c11r19   214  c12r19     3  c13r19     2  c14r19     0  c00r20     0  c01r20     0
      c02r20     0  c03r20   103  c04r20    85  c05r20     2  c06r20     5  c08r20     0
      c09r20    33  c10r20    49  c11r20   124  c12r20     1  c13r20    22
   drc_windows: the most wired window never drawn is c06r11 with 3224 pieces; drawn windows hold 0 to 15994, median 7270

release-2.1
-----------

``make release`` on a clean clone of commit 61ab22e with an empty ``build/``
(95 minutes) rebuilt every release from the sources
and signed off all four with the release bars, each sign-off record compared
(19 of 19 figures each)::

   SIGNOFF PASS olm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_2_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: PASS
   release exit 0 after 5719 s

The lock check has nothing to compare in a clone outside the project's folder.
``signoff lock`` in the working copy passes (23 locked files unchanged, no
pending row).

All 44 steps of the four releases passed, the own checks included. The 2.1
final DEF equals spare-2's byte for byte, and its GDS differs from spare-2's
only in the dates of its library and structure records, so the twelve DRC
draws above were made on the released layout, and the release run's own draw
covered the same 63 windows as spare-2's. The 2.0 final DEF equals that of run
release-2.0, so the spare step leaves 2.0 as it was. Every 2.1 figure equals
spare-2's: +56.7 ps setup, +11.1 ps hold, 83.24 mW with 10.35 uW of
standard-cell leakage, IR 0.69% on both rails, clock means +6.0 and +5.6 ps
from 1.1's, SRAM margins +56.7 and +190.0 ps, 417 pins equal to 2.0's, 48 of
48 groups complete and a worst reach of 22.1 um. The spare report was written
to the views and read back.

The mutant check proved the request crossbar's round-robin survivor (108)
equivalent in the runs of 1.0, 1.1 and 2.1 and left it surviving in the run of
2.0 (19 of 20 control mutants caught), so it stays listed.
