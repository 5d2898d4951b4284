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
