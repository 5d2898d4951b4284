Release 3.0 runs
================

Release 3.0 lowers the slice's power by clock gating in the RTL, on a new layout
of the grade (Liger-OLM release 3.0). Power is sign-off's power check at TT on
the bench's workload run (``+test=workload``, 13,845 ns at 1000 ps), each run in
an output folder of its own (``make metal-power``, ``make respin-power``), and
``scripts/power_groups.py`` sums its per-instance table by register group and by
unit. Sign-off adds 5 mW to each SRAM, so ``macro_power_mw`` holds 40 mW that no
design change moves.

power-2.2: where release 2.2's power goes
-----------------------------------------

``make metal-power`` on the final layout of run release-2.2 (sign-off 1.6d,
573 s; the same figures came from a first run in 495 s)::

   PASS  power        3 of 3 items passed, 573 s
   figures: power_mw=83.24 internal_power_mw=31.535 switching_power_mw=10.664 leakage_power_mw=1.0415
            clock_power_mw=4.0273 sequential_power_mw=9.6235 combinational_power_mw=8.192 macro_power_mw=61.398

The standard cells draw 83.24 - 61.398 = 21.842 mW. By register group, each
register's row holding its clock pin's power:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share of 21.842 mW
   * - request queue entries
     - 3,520
     - 4.231
     - 19.4%
   * - grant FIFO entries
     - 704
     - 0.780
     - 3.6%
   * - modify and result registers
     - 1,536
     - 2.119
     - 9.7%
   * - other registers
     - 1,523
     - 2.377
     - 10.9%
   * - clock tree buffers
     - 366
     - 4.001
     - 18.3%
   * - clock gates
     - 8
     - 0.026
     - 0.1%
   * - logic and repair buffers
     - 104,451
     - 8.191
     - 37.5%
   * - spare cells
     - 768
     - 0.118
     - 0.5%
   * - SRAMs (with the 40 mW added)
     - 8
     - 61.398
     -

By unit, logic going to the unit of its nearest register (the clock tree
apart), the request queues take 7.465 mW (34.2%), the modify steps 4.556 mW
(20.9%), the grant FIFOs 1.507 mW (6.9%), the request ports 1.190 mW, the hash
units 1.093 mW, the clear, live count and event logic 0.721 mW, the grant
crossbar 0.476 mW, the configuration unit 0.430 mW and the request crossbar
0.055 mW.

Each SRAM's clock runs whenever its bank gate is open, in 0.895 to 0.925 of the
cycles, while its chip enable is high in 0.720 to 0.813 of them:

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM clock runs
     - 0.915
     - 0.895
     - 0.925
     - 0.913
     - 0.914
     - 0.904
     - 0.914
     - 0.914
   * - chip enable high
     - 0.785
     - 0.720
     - 0.813
     - 0.742
     - 0.758
     - 0.730
     - 0.771
     - 0.773

The SRAM view charges its clock pin on every edge, so a gate that stops the
clock in the cycles without an access saves about 14% of each SRAM's 2.7 mW of
Liberty power.

The two goals of ``signoff/olm_slice_3_0.toml`` were written from these figures
before the first 3.0 layout: standard-cell power (``power_mw - macro_power_mw``)
at most 16.38 mW, 75% of 21.842 mW, and ``macro_power_mw`` at most 59.39 mW,
2.0 mW below 61.398 (both rounded down). The script stops on a table that does
not sum to ``power_mw``: with the 440 rows of ``queue_entry[3]`` removed from a
copy it printed ``power_groups: FAIL the table sums to 42.735 mW, 40.000 mW added
to the SRAMs, against power_mw 83.24``.

The clock check now also gives the mean clock arrival of the port registers
(the 596 registers behind the request inputs and ahead of the grant and ready
outputs). Read on the final layouts of release-1.1 and release-2.2:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival (ps)
     - 1.1, SS
     - 2.2, SS
     - 1.1, FF
     - 2.2, FF
   * - port registers
     - 287.0
     - 290.1 (+3.1)
     - 169.3
     - 172.5 (+3.2)
   * - every register and SRAM
     - 285.9
     - 292.0 (+6.1)
     - 165.4
     - 171.0 (+5.6)

With the port registers' mean held and a reference 12 ps above 2.2's, the
check failed as it should (``make check-clocks-port-case``)::

   check_clocks: FAIL port register mean 290.1 ps, -12.0 ps from the reference layout's 302.1 ps: over 10 ps

p30-1: every planned gate
-------------------------

The first 3.0 copy had all four levers of the plan: a gate for each request
queue entry and each SRAM, and gates for the grant FIFO entries and the
modify and result registers, 120 new gates in all, each from the ungated
clock. Synthesis at 1000 ps gave 35,866 logic cells with the 128 gates kept.
The grade's flow with 2.1's spare step took about five minutes to the final
DEF. After the tree, on placement estimates (``make respin-clocks-placed``),
the port registers' mean was 287.0 ps at SS and 166.7 ps at FF (0.0 and -2.6
ps from 1.1's), skew 29.6 ps, every gate's branch within 12.7 ps of the
ungated registers, and the SRAM clock pins -2.5 to +3.9 ps from the
registers' mean. The ECO stage read +54.0 ps of setup at SS and +10.7 ps of
hold at FF, and needed no repair.

Sign-off's power check::

   figures: power_mw=74.782 internal_power_mw=24.003 switching_power_mw=9.73 leakage_power_mw=1.0484
            clock_power_mw=3.1183 sequential_power_mw=5.3265 combinational_power_mw=8.2941 macro_power_mw=58.043

The SRAMs met their goal (3.36 mW less than 2.2), and each SRAM's clock now
runs exactly in the cycles of its chip enable. The standard cells drew
16.739 mW, 0.36 mW over the goal. Each lever gained, its group and its gates
against the same group of 2.2: queue entries -2.73 mW, SRAMs -3.34 mW, grant
FIFO entries -0.59 mW, modify and result registers -0.87 mW. The clock tree
fell from 4.00 to 2.83 mW, but the part that runs in every cycle rose from 92
buffers and 0.91 mW to 212 buffers and 1.68 mW, since it now reaches 128 gate
clock pins spread over the banks.

This copy wrote each queue and FIFO entry into the old arrays from its own
gated process. Read that way the arrays are memories with several write
clocks, and sign-off's mutant check could not prove a survivor: "the design
has a cell that cannot be modelled, $mem_v2". The mutants still met the bars
(28 of 30, 17 of 20), with test-pin and load-condition mutants left as
survivors. The next copy declares each entry's register inside its generate
block, so the entries and FIFO entries are named ``g_queue[i].entry`` and
``g_fifo[i].entry``.

p30-1a: entry and SRAM gates only
---------------------------------

The same flow on a copy with only the first two levers, to judge the third:
power_mw 76.723, ``macro_power_mw`` 58.032, standard cells 18.691 mW. The
grant FIFO and modify and result gates together save 1.95 mW of
standard-cell power, their own gates and clock branches included, so both
are kept.

p30-2: entries declared in their generate blocks
------------------------------------------------

Power 74.540 mW, ``macro_power_mw`` 58.031, standard cells 16.510 mW, still
0.13 mW over the goal. The ECO stage read +57.6 ps of setup and +10.6 ps of
hold. On this copy the mutant check proved one survivor equivalent and set
four aside by rule (a gate's test pin held low, and the result, modify and
FIFO load conditions held high, which show only when ``scan_en`` opens a
gate): 29 of 30 and 19 of 20. Coverage stayed at 100% of lines, and 158 of
163 branches (96.9%): the five missed branches are the no-load arms of the
gated registers, which a gate that opens only for a load never reaches.

p30-3: data held still, taken out again
---------------------------------------

The fourth lever of the plan gave an idle bank zeros from the request
crossbar and let an idle hash unit hash zeros. Synthesis produced a netlist
identical to p30-2's (``cmp`` on the two netlists), and sign-off gave the
same figures to every digit: a bank uses its crossbar operation only with
``enqueue_valid``, which implies ``bank_request``, and a hash unit loads only
with ``lock_valid``, so synthesis takes both masks as don't-cares. The patch
was dropped.

p30-4: the request port entries gated
-------------------------------------

The request port registers are the largest ungated group: two entries of 56
bits in each of the four ports, 448 flip-flops that load whenever ready is
high and the write pointer is theirs, so each entry loads in about half the
cycles. A gate for each entry, with that registered condition as its enable,
took the standard cells to 16.339 mW (power_mw 74.423, ``macro_power_mw``
58.084), 0.041 mW under the goal. Setup at the ECO stage was +63.8 ps, hold
+10.3 ps.

The routed layout failed the clock check at the port registers::

   check_clocks: FAIL port register mean 266.0 ps, -21.0 ps from the reference layout's 287.0 ps: over 10 ps
   check_clocks: FAIL port register mean 157.6 ps, -11.7 ps from the reference layout's 169.3 ps: over 10 ps

The tree builder balanced this netlist's 136 gates with a shorter trunk, and
every register's mean moved with it (-18.3 ps at SS). Release 2.0 met the
same case with one LVT buffer below the ``clk`` port, which delayed its
tree by about 13 ps at SS, and 3.0 takes it too
(``RESPIN_CLOCK_ROOT_DELAY_CELL``).

p30-5: the configuration registers gated, a delay buffer below clk
------------------------------------------------------------------

Three more gates in the configuration unit: the pending write (36 flops,
enabled by the drain write), the reply word (32 flops, enabled in reset and
by the register decode's loads, without the grant crossbar's late take,
which only clears the valid flag) and the four error counters (64 flops,
enabled in reset, by a counter write and while an increment waits). The
clock root takes one ``BUFx4f_ASAP7_75t_L``. Sign-off's power check::

   figures: power_mw=73.678 internal_power_mw=23.343 switching_power_mw=9.2862 leakage_power_mw=1.0481
            clock_power_mw=2.8406 sequential_power_mw=4.8723 combinational_power_mw=8.037 macro_power_mw=57.928

Standard cells 15.750 mW, 0.630 mW under the goal, and the SRAMs 3.470 mW
below 2.2's. The port and configuration gates together gave 0.76 mW, more
than their flops' own clock power, because 580 flop sinks left the part of
the tree that runs in every cycle. The clock check passed on the routed
layout: port registers -7.4 ps at SS and -3.1 ps at FF from 1.1's, every
register's mean -7.8 and -1.6 ps, gating setup slack 158.1 ps at SS and hold
slack 93.2 ps at FF. The ECO stage read +50.4 ps of setup and repaired hold
from +10.0 to +15.8 ps. Mutants 30 of 30 and 20 of 20, coverage 100% of lines
and 152 of 160 branches (95%).

The view comparison against 2.2 found every pin equal and the Liberty port
arcs moved far beyond 10 ps::

   compare_views: FAIL 1528 port arc tables, largest move -123.35 ps in scan_out[3] / clk / rising_edge / cell_fall, over 10.0 ps

The arcs follow the paths between the pins and the port registers, which a
new placement lays out anew. The median move was 20.1 ps at SS and 10.3 ps
at FF, and 1,100 of the 1,528 tables moved by more than 10 ps at SS. The same
netlist laid out again, 2.1 against 2.0, had moved 945 of them by more than
10 ps at SS (largest 75.1 ps).

io-1: the port paths placed as in 2.2 (not kept)
------------------------------------------------

Before detailed placement, 955 port registers and port buffers were put at
their places in the 2.2 final DEF (17 clashed with a spare group or had no
match), and the clock root took the RVT ``BUFx4f`` to bring the port
registers' clock nearer 2.2's. The arcs moved further: 1,214 tables over 10
ps at SS, median 29.4 ps, largest +162.8 ps, because the logic between the
port registers and the rest of the design no longer sat next to them, and the
ECO stage's setup slack fell to +4.4 ps. The attempt was dropped and the bound
on the port arcs stays open.

p30-6: the clock pin counted by the spare step
----------------------------------------------

The spare report of p30-5 failed on two cells::

   reach: worst 47.277 um from clock_root_delay5175 (BUFx4f_ASAP7_75t_L) to group 28, 99th percentile 19.305 um, over 45427 logic cells and 48 complete groups (limit 25 um)
   FAIL: 2 logic cells lie farther than 25 um from a complete group

The tree's root buffers sit at the ``clk`` pin on the north edge, and are
placed after the spare step. The spare step spreads three groups over the
heights of the logic in the spine north of the band, and in 2.1 some of that
logic lay at the edge, so group 28 went to y = 204.8 um. In 3.0 the highest
logic there was at 158.8 um. The spare step now counts the ``clk`` pin as
logic (``SPARE_PORT_POINTS=clk``, 3.0 only), clamped into the core, and group
28 went to y = 204.7 um. The first try took the pin's own place, above the
core, which the column's filter dropped, and changed nothing.

After the tree and before routing, on placement estimates (``make
respin-clocks-placed``), the port registers' mean was 295.8 ps at SS and
172.7 ps at FF (+8.8 and +3.4 ps from 1.1's), every register's +10.4 and
+7.7 ps, skew 20.3 ps, the SRAM clock pins -1.6 to +6.5 ps from the registers'
mean, and the gating checks +144.7 ps setup at SS and +88.2 ps hold at FF.
The routed layout's extraction reads the clock 17 ps earlier at SS than the
estimate (below).

The whole sign-off run with ``--record``::

   goals cell_power_mw 15.715 (at most 16.38)
   goals macro_power_mw 57.934 (at most 59.39)
   figures: ... power_mw=73.649 period_ns=1 setup_slack_ns=0.06682 hold_slack_ns=0.015472 ...
   SIGNOFF PASS olm_slice_3_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +66.8 ps at SS, hold +15.5 ps at FF, static IR drop 0.58% (VDD) and
0.54% (VSS), mutants 30 of 30 and 20 of 20 (one more proved equivalent in
each, one and three set aside). The project's own checks all passed but the
view comparison: clocks (port registers -8.0 ps at SS and -6.0 ps at FF from
1.1's, every register -7.1 and -2.5 ps, skew 29.2 ps, gating setup slack
124.0 ps and hold slack 87.8 ps), scan shift, four-state reset, M7 groups, cell
report (44,810 logic cells, SLVT 4.41%, none removed or banned), floorplan,
SRAM margins (launched +66.8 ps, captured +164.7 ps), the spare report (48 of
48 groups, worst reach 22.8 um from ``hold6146``, 99th percentile 19.3 um) and
the views read back in 13 sessions. The flow's figures: +51.2 ps setup and
+15.5 ps hold at the ECO stage, 36 tracks of global route overflow (tightest
108%), no router violation, 1,131 hold buffers added by the ECO stage.

The view comparison kept every one of the 417 pins and failed the port arcs,
as in p30-5::

   compare_views: FAIL 1528 port arc tables, largest move -131.43 ps in scan_out[3] / clk / rising_edge / cell_fall, over 10.0 ps

1,020 tables moved by more than 10 ps at SS, 837 at TT and 713 at FF, with
median moves of 15.9, 10.9 and 9.1 ps.

DRC draws on the 3.0 layout
---------------------------

Besides the release draw of the sign-off run (63 windows), twelve more draws
ran on the p30-6 layout, each with its own seed and output folder, four at a
time (``make respin-drc-draws``, seeds 2 to 13, beside the release run). Every
draw passed with no judged violation, 1,289 to 1,530 s each. Together they
covered 174 of the die's 315 windows (``make respin-drc-windows``); the 141
never drawn are listed below with their signal wire pieces. The most wired of
them, c00r15, holds 2,692 pieces, where drawn windows hold up to 17,404
(median 7,444). In the map, a number is the first run to cover a window (1 is
the release draw, 2 to 13 the seeds) and '.' a window never drawn::

   drc_windows: first run to cover each window, north up, '.' never
          0 1 2 3 4 5 6 7 8 9 0 1 2 3 4
      r20 9 . . . . . . . . . . . . . 4
      r19 . . . . . . . 6 . . . . . . .
      r18 . . . 1 8 . . . . . . . . 5 .
      r17 1 . . 1 1 . . . . . . . . . 8
      r16 13 11 4 1 2 . . 2 . . 2 3 . 9 .
      r15 . . . 5 1 . . 2 . . 1 3 . . .
      r14 2 . . 4 4 2 . 3 . . 4 1 . 11 3
      r13 2 . 5 2 1 . 8 2 11 9 3 3 . 10 1
      r12 2 4 . 1 3 . . 1 4 . 3 11 . 9 2
      r11 4 1 3 1 3 1 1 3 4 3 1 5 1 1 1
      r10 3 1 1 1 2 1 1 1 1 3 1 1 1 1 2
      r09 4 1 1 1 4 1 3 3 2 3 2 1 1 1 3
      r08 1 8 8 2 1 1 . 7 2 10 3 8 13 6 2
      r07 1 7 . 1 1 . 8 1 8 1 4 7 . 1 1
      r06 5 5 . 5 1 . . 1 13 . 2 1 . . 1
      r05 . . . 1 1 . . 1 . . 1 2 . . .
      r04 2 . 2 1 4 . 7 1 . 12 1 1 . 7 .
      r03 . 8 . . 2 . 12 1 . 7 8 3 . . 12
      r02 . . . 1 2 . 1 2 . 6 . 10 13 . 3
      r01 . . . . 2 . . . . 13 13 . 7 . 7
      r00 . 13 . . . . 3 . . 10 . . . . .
   drc_windows: 141 windows never drawn, with their signal wire pieces
      c00r00     3  c02r00     0  c03r00   128  c04r00   172  c05r00    15  c07r00   124
      c08r00    14  c10r00    91  c11r00   139  c12r00     0  c13r00     4  c14r00    12
      c00r01     0  c01r01     0  c02r01     0  c03r01   220  c05r01   100  c06r01   109
      c07r01   146  c08r01     0  c11r01   170  c13r01     0  c00r02   107  c01r02    11
      c02r02     0  c05r02   164  c08r02     5  c10r02   229  c13r02    31  c00r03     0
      c02r03     0  c03r03   368  c05r03    81  c08r03    50  c12r03    27  c13r03    48
      c01r04    34  c05r04   150  c08r04    32  c12r04    36  c14r04    15  c00r05     0
      c01r05     0  c02r05     8  c05r05   182  c06r05   323  c08r05   151  c09r05   197
      c12r05    47  c13r05    36  c14r05   106  c02r06    23  c05r06   165  c06r06   565
      c09r06   238  c12r06   148  c13r06   762  c02r07    27  c05r07   203  c12r07   141
      c06r08   478  c02r12  1231  c05r12   664  c06r12   968  c09r12  1151  c12r12  1056
      c01r13   547  c05r13   175  c12r13    78  c01r14   561  c02r14    31  c06r14    94
      c08r14   192  c09r14   266  c12r14    55  c00r15  2692  c01r15   125  c02r15    12
      c05r15   265  c06r15   221  c08r15    51  c09r15   182  c12r15     9  c13r15    45
      c14r15     5  c05r16    90  c06r16     4  c08r16     1  c09r16   140  c12r16     0
      c14r16     0  c01r17     0  c02r17     4  c05r17     2  c06r17     0  c07r17     0
      c08r17     0  c09r17    29  c10r17   285  c11r17   231  c12r17     0  c13r17     0
      c00r18     0  c01r18     0  c02r18     8  c05r18     0  c06r18     0  c07r18     0
      c08r18     0  c09r18    39  c10r18   150  c11r18   226  c12r18     0  c14r18     0
      c00r19     0  c01r19     0  c02r19     0  c03r19   200  c04r19    99  c05r19     6
      c06r19     0  c08r19     0  c09r19    35  c10r19   136  c11r19   236  c12r19     0
      c13r19     0  c14r19     0  c01r20     0  c02r20     0  c03r20    82  c04r20   109
      c05r20     0  c06r20     3  c07r20   158  c08r20     0  c09r20    33  c10r20    44
      c11r20    71  c12r20     0  c13r20     0
   drc_windows: the most wired window never drawn is c00r15 with 2692 pieces; drawn windows hold 0 to 17404, median 7444
   drc_windows: 174 of the die's 315 windows covered

release-3.0: make release on a clean checkout
---------------------------------------------

``make release`` on a clean clone of commit 9f80f91 with an empty ``build/``
took 168 minutes, beside CI and the twelve DRC draws. It rebuilt every release
and ran 74 steps. The six final DEFs equal those of the earlier runs (1.0 to
2.2 those of release-2.2, ``38894609...`` for 2.2; 3.0 that of p30-6), and
every sign-off run passed with the release bars, its record compared::

   signoff: the run ended with SIGNOFF PASS olm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_2_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_2_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_3_0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The records compared 19 of 19 figures for each earlier release and 20 of 20
for 3.0. 73 of the 74 steps passed, the own checks of all six layouts among
them, with the figures of p30-6 (power 73.649 mW, standard cells 15.715 mW,
port registers -8.0 and -6.0 ps from 1.1's). The one failure is the open
bound on 3.0's port arcs::

   compare_views: FAIL 1528 port arc tables, largest move -131.43 ps in scan_out[3] / clk / rising_edge / cell_fall, over 10.0 ps
   signoff: 3.0-compare-views FAIL

so the run ended with ``signoff: FAIL`` and exit status 2. The lock check reads
N/A in a clean clone, as in the earlier release runs.

arcs-1: what moves the port arcs
--------------------------------

No new layout. ``make respin-port-arcs`` (commit 2aa07cd) reads the final
layouts of release-2.2 and p30-6 and groups their Liberty port arcs by port
bus and table, at each corner. It then splits each port's worst path at SS
into the clock arrival at the register at its far end and the delay between
that register and the port, under the constraints that the views are written
from (no input drive, 20 ps at every input, 5 fF at every output). The means
of each group moved little, but within one release the ports of a group
spread by two to three times the 10 ps bound. Liberty arcs at SS, in ps, the
mean and standard deviation over the group in each release::

   group                                           n         before          after mean move  largest  over
   gnt*_data / rising_edge / cell_rise           128   433.9   28.2   435.5   29.1      +1.6    +97.9    83
   gnt*_data / rising_edge / rise_transition     128    85.3   29.4    88.9   15.8      +3.6    -79.7    83
   req*_data / hold_rising / rise_constraint     224   132.3   15.3   124.3   12.8      -8.0    -60.4   138
   req*_data / setup_rising / rise_constraint    224   -47.6   19.0   -30.5   14.4     +17.2    +83.2   162
   scan_out / rising_edge / cell_rise              8   437.2   65.7   402.1   47.1     -35.1   -127.0     7
   port_arc_groups: 1528 entries in 36 groups, 1020 moved by more than 10.0 ps (before and after: mean and standard deviation over the group, ps)

and 837 tables at TT, 713 at FF. The worst path of each port at SS::

   group                                           n         before          after mean move  largest  over
   gnt*_data / output / clock                    256   350.4   15.9   351.1   17.9      +0.7    +66.8   154
   gnt*_data / output / path                     256   108.9   21.4   108.6   19.0      -0.3    +62.6   142
   req*_data / input / clock                     448   256.0    2.6   249.8    1.2      -6.2    -12.3    47
   req*_data / input / path                      448   139.1   22.6   145.3   17.2      +6.2    +90.3   316
   port_arc_groups: 1524 entries in 16 groups, 733 moved by more than 10.0 ps (before and after: mean and standard deviation over the group, ps)

A grant output's arc is the clock arrival at its register plus the delay to
the pin. In each release the first spreads by 16 to 18 ps from register to
register, with the leaf of the tree that the register sits on, and the second
by 19 to 21 ps, with the register's distance from the pin and the buffers
that repair put on the way. The means agree within 1 ps. Two layouts placed
and clocked independently therefore agree on a given port only by chance:
the difference of two such spreads has a standard deviation near 28 ps, and
154 of the 256 grant registers moved by more than 10 ps in clock arrival
alone. The request inputs show the same spread in their paths, and on top a
shift of the group: the entry registers now clock 6.2 ps earlier through
their own gates, and their paths are 6.2 ps longer, which moves the setup
arcs by +17 ps and the hold arcs by -8 to -12 ps on average. The 530 ps input
budget that sign-off holds still covers them.

The same netlist laid out twice behaves alike. Release 2.0 against 2.1 (``python3
scripts/port_arc_groups.py --lib build/grade/views/olm_slice_ss.lib
build/spare/views/olm_slice_ss.lib``) moved 945 of the 1,528 tables by more
than 10 ps, with the grant arcs' means 4.8 ps apart and spreads of 20 and 28
ps within each release. Release 2.1 against 2.2, the metal-only fix, moved
none.

So every port arc stays within 10 ps of 2.2's only if the new layout
reproduces 2.2's placement, tree leaves and repair buffers at every port.
A layout built anew from synthesis, as release 3.0 must be, does not: io-1,
which put the port registers and port buffers at 2.2's places, moved the arcs
further, because the tree and the buffers around them were new. Moving the
request entries' clock by 6 ps would shift one group's mean, not the spread.
What a new layout can hold, and 3.0 holds, is the port registers' mean clock
arrival (within 8 ps of 1.1's) and the port budgets. At this run the bound
was still in place, and ``make signoff`` and ``make release`` failed on it;
release-3.0b below runs without it.

The script's refusals were seen once each: ``port_arc_groups.py`` stops on a
path table with a line of five words (``FAIL ... line 6 not parsed``) and on
a path table given as Liberty (``FAIL no port arc or path``), and
``port_paths.tcl`` stops on a missing SPEF (``FAIL no parasitics``).

release-3.0b: make release with the view comparison by port group
-----------------------------------------------------------------

After arcs-1 the plan withdrew the 10 ps bound on every port arc. Commit
a1486b7 compares the whole abstract of 3.0 with 2.2's and reports the port
arcs by port group with no bound per arc (``make compare-views`` for 3.0); it
changes no layout, RTL or constraint. ``make release`` on a clean clone of
a1486b7 with an empty ``build/`` took 168 minutes, beside CI on the same
commit. It rebuilt every release and passed all 75 of its steps, ending with
``signoff: PASS`` and exit status 0. The six final DEFs are those of
release-3.0 (MD5 ``6d253ca6...`` for 1.0, ``3130c0d9...`` 1.1,
``f8a9010d...`` 2.0, ``3c55893c...`` 2.1, ``38894609...`` 2.2 and
``7993d814...`` 3.0), and each sign-off run passed with the release bars and
its record compared (19 of 19 figures, 20 of 20 for 3.0)::

   signoff: the run ended with SIGNOFF PASS olm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_2_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_2_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: the run ended with SIGNOFF PASS olm_slice_3_0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures of 3.0 equal those of p30-6 (setup +66.8 ps at SS, hold +15.5 ps
at FF, power 73.649 mW, standard cells 15.715 mW, IR drop 0.58%), but for the
mutant check below. The view comparison of 3.0 against 2.2 at SS, excerpt
(the rise tables of the clock-to-output and constraint groups)::

   compare_views: abstract of 415 signal and 2 supply pins, 415 pins on 4 edges, 25 open M7 groups, 0 differences
   compare_views: the pin blocks are written in another order in the file, which no LEF reader depends on
   compare_views: group                                       n         before          after               worst before                worst after mean move  over
   compare_views: gnt*_data / rising_edge / cell_rise       128   433.9   28.2   435.5   29.1   508.8      gnt1_data[29]   515.7      gnt1_data[31]      +1.6    83
   compare_views: gnt*_valid / rising_edge / cell_rise        4   412.8   24.3   421.3   25.5   451.9         gnt0_valid   448.3         gnt2_valid      +8.5     4
   compare_views: req*_data / hold_rising / rise_constraint  224   132.3   15.3   124.3   12.8   174.6      req2_data[62]   158.1      req1_data[18]      -8.0   138
   compare_views: req*_data / setup_rising / rise_constraint  224   -47.6   19.0   -30.5   14.4   -13.4      req0_data[46]     6.7      req2_data[41]     +17.2   162
   compare_views: req*_ready / rising_edge / cell_rise        4   484.8   22.3   475.7    2.3   508.9         req0_ready   478.7         req0_ready      -9.1     4
   compare_views: scan_out / rising_edge / cell_rise          8   437.2   65.7   402.1   47.1   518.0        scan_out[3]   491.9        scan_out[1]     -35.1     7
   compare_views: 1528 port arc tables in 36 groups, 1020 moved by more than 10.0 ps (reported, no bound per arc; mean and standard deviation over the group, ps)
   compare_views: PASS

and 837 tables over 10 ps at TT, 713 at FF, both PASS. The faulty copies of
3.0's views (``make respin-compare-views-case``) each failed::

   view faults: unchanged: comparison passed, as expected (no FAIL line)
   view faults: grant_pin_moved: comparison failed, as expected (compare_views: FAIL pin gnt3_data[0] moved from (147.876, 87.408) to (147.876, 87.456))
   view faults: grant_pin_layer: comparison failed, as expected (compare_views: FAIL pin gnt3_data[0] layer M4 -> M6)
   view faults: outline: comparison failed, as expected (compare_views: FAIL outline: 147.96 BY 206.28 -> 148.014 BY 206.28)
   view faults: m7_group_closed: comparison failed, as expected (compare_views: FAIL obstructions on M7 differ: 24 -> 25 rectangles)
   view faults: supply_strap_dropped: comparison failed, as expected (compare_views: FAIL supply pin VDD shape differs)
   view faults: PASS the unchanged copy passed and all 11 faulty copies failed

The mutant check again left the request crossbar's round-robin mutant
(first loop's condition stuck at 1) on five of the six layouts: sign-off
proved it equivalent on 1.0 (30 of 30, 20 of 20) and left it surviving as
mutant 108 on 1.1, 2.0, 2.1 and 2.2 and as mutant 102 of 3.0's draw (30 of
30, 19 of 20 each), where p30-6 had caught 20 of 20 with one more proved
equivalent. Every mutant figure stays above its bar, and the item stays open.

CI on the same commit (``.ci/run`` on a clean clone, empty home) passed 33 of
33 steps in 1,286 s, the release run beside it.
