Release 3.1 runs
================

Release 3.1 is release 3.0 with the take-over margin (Liger-OLM release 3.1).
Its netlist differs from 3.0's in the modify logic of all eight banks, so it is
laid out anew with 3.0's settings rather than by an ECO on the 3.0 database.
Synthesis of the 3.1 copy at 1000 ps gave 34,693 logic cells (LVT 13,450, RVT
19,774, SLVT 1,469) with the 139 clock gates kept, against 36,474 for 3.0. Each
layout took about five minutes to the final DEF on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold at the flow (ps)
     - Result
   * - t31-1
     - 3.0's settings
     - +65.9, +10.9
     - sign-off's electrical check FAIL: 17 scan-enable pins over the slew
       limit at SS; every other layout, logic, timing and deck check PASS
   * - t31-2
     - the ECO stage lifts the case analysis on ``scan_en`` for repair
     - +65.9, +10.9
     - nothing repaired (RSZ-9430 at rebuffer780/Y), dropped
   * - t31-3
     - the ECO stage sizes up each driver over the limit
     - +65.9, +10.9
     - electrical PASS, spare report FAIL: reach 27.5 um
   * - t31-4
     - the spare step counts each column's end at the core edge
     - +54.5, +16.8
     - spare report FAIL: reach 25.9 um, dropped
   * - t31-5
     - each column's groups spread evenly over the column
     - +52.7, +10.9
     - spare report PASS (22.8 um), clock check FAIL: port registers +17.4 ps
       from 1.1's at SS
   * - t31-6
     - no delay buffer below the ``clk`` port
     - +65.5, +15.7
     - every project check and sign-off check PASS

t31-1: the scan-enable tree's slew
----------------------------------

Sign-off found one inverter of the scan-enable tree, rebuffer780 (INVx1),
driving 16 scan enables of banks 2 and 6 and three buffers, at 330.7 ps of
slew at SS against the limit of 320 ps::

   FAIL  electrical   11 of 13 items passed, 134 s
           fail slew/func/SS: 17 pins over; worst rebuffer781/A 0.3307 ns (at most 0.32), rebuffer795/A 0.3306 ns (at most 0.32)

The flow's ECO stage counted no violation. With sign-off's own SPEF and the
func constraints, the router's timer gave that pin 27 ps of slew, and 330.5 ps
once the case analysis on ``scan_en`` was lifted: a net held constant carries
no transition in the timer, while sign-off still judges its slew. Lifting the
case analysis alone repaired nothing (t31-2), because the tree stage sets the
scan-enable nets dont_touch to keep timing repair off them. The ECO stage
therefore sizes up each driver over the limit by one drive step a round with
the case analysis lifted (``ECO_FREE_PORTS=scan_en``), and reads each mode's
constraints again after::

   eco: scan_en free, round 1: 17 pins over the slew limit
   eco: rebuffer780 INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
   eco: scan_en free, round 2: 0 pins over the slew limit

The setting is 3.1's alone. With the new ECO script, 3.0's final DEF is
unchanged (``7993d814...``).

t31-3 to t31-5: spare reach
---------------------------

The spare report failed on t31-3's placement and final layout::

   reach: worst 33.669 um from rebuffer4889 (BUFx2_ASAP7_75t_SL) to group 12, ... (limit 25 um)
   reach: worst 27.459 um from rebuffer6712 (INVx2_ASAP7_75t_R) to group 29, ... (limit 25 um)

rebuffer6712 is a hold buffer behind ``scan_in[5]`` at (101.0, 13.8) um, in
the south end of bank channel 1. The spare step spreads each column's three
groups over the logic that global placement put there, and the channel's
logic then ended about 26 um above the core edge, so its lowest group stood at
35.9 um. Counting the column's end at the core edge as logic (t31-4) only
moved the hole: the end pulled the top group of channel 1 north to the edge,
48 um from the next, and a buffer added between them lay 25.9 um from both.
From t31-5 each column's groups are spread evenly over the whole column
(``SPARE_FULL_COLUMNS=1``), and the worst reach is 22.8 um, from a gate to
group 4 in bank channel 0. The setting is 3.1's alone. With the new spare script, the
2.1 and 3.0 final DEFs are unchanged (``3c55893c...``, ``7993d814...``).

t31-5: the clock root
---------------------

With 3.0's BUFx4f below the ``clk`` port, the port registers' mean clock
arrival was 17.4 ps after release 1.1's at SS::

   check_clocks: FAIL port register mean 304.4 ps, +17.4 ps from the reference layout's 287.0 ps: over 10 ps

The 3.1 tree was already 17 ps longer at the ``clk`` port than 3.0's in
t31-1's views. t31-6 takes no delay buffer, as 2.1 does::

   check_clocks: pass port register mean 291.2 ps, +4.2 ps from the reference layout's 287.0 ps
   check_clocks: pass port register mean 170.3 ps, +1.0 ps from the reference layout's 169.3 ps

Its ECO stage sized up rebuffer780 again and added 1,430 hold buffers where
endpoints met the 10 ps hold margin narrowly (hold at FF 9.98 ps before, 15.68
ps after), as 3.0's added 1,131.

t31-6: sign-off
---------------

The whole sign-off run on t31-6 (``signoff run signoff/olm_slice_3_1.toml
--record``, sign-off 1.6d, 1,019 s on 8 threads beside another build) passed
every check and wrote 18 figures to ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 157 s
   PASS  bench        15 of 15 items passed, 627 s
   PASS  drc          3 of 3 items passed, 925 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1019 s
   figures: bench_ops_per_cycle=3.13 bench_new_flows_per_cycle=0.588 bench_turnover_ops_per_cycle=3.07
            bench_release_grant_cycles=5 synth_cells=34693 ... power_mw=74.419 period_ns=1
            setup_slack_ns=0.065527 hold_slack_ns=0.015668 ... cell_power_mw=16.363
   SIGNOFF PASS olm_slice_3_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every step of ``make signoff`` for 3.1 passed on the same layout, each run by
hand as ``make signoff-takeover-step-NAME``: the views and their read-back,
the view comparison with 3.0 (abstract of 415 signal and 2 supply pins, 0
differences; 1,528 port arc tables, 967 moved by more than 10 ps) and its
faulty copies, the bench's take-over cases with and without the mend, the
power figures (standard-cell leakage 15.3 uW), the scan shift of the eight
chains, the four-state reset, the clock check, the M7 groups, the cell report,
the floorplan check, the SRAM margins (+65.5 ps launched, +155.2 ps captured)
and the spare report. The round-robin mutant was drawn as 102 and proved
equivalent.

t31-6b: sign-off with the release bars
--------------------------------------

A hand-made mutant with a take-over margin of 16 cycles passed every run of
the bench, because the three cases of the fault meet the entry in the first
cycles of epoch 2 only. The case ``takeover_margin_early`` was added (commit
7dabc18): B's FIRST ACQUIRE at cycle 3,000 of epoch 2 must get RETRY, and the
mutant now fails there. The layout does not depend on the bench, so t31-6's
layout stands. The whole sign-off run on it with the 7dabc18 sources and the
release bars (``--release``, 1,409 s beside the release run) passed, with the
record of t31-6 compared::

   PASS  bench        15 of 15 items passed, 906 s
   PASS  gatesim      24 of 24 items passed, 1265 s
   PASS  mutants      2 of 2 items passed, 1409 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS olm_slice_3_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The round-robin mutant, drawn as 102 again, survived this time (19 of 20 in
control logic, 30 of 30 over all modules).

The DRC deck ran on the 63 windows of sign-off's first draw. Twelve more
draws follow below.

ci-3.1: CI on a clean clone
---------------------------

``.ci/run`` on a clean clone of commit a0895d5 with an empty home, beside the
run release-3.1 on the same machine, passed all 32 steps in 1,059 s::

   === takeover_cases_fault: PASS (3 s)
   === takeover_synthesis: PASS (38 s)
   === takeover_placement: PASS (27 s)
   === takeover_floorplan: PASS (7 s)
   === takeover_floorplan_case: PASS (6 s)
   === takeover_spare_report: PASS (3 s)
   === takeover_spare_report_case: PASS (10 s)
   === takeover_equivalence: PASS (11 s)
   === takeover_equivalence_case: PASS (55 s)
   === takeover_early: PASS (96 s)
   === respin_function: PASS (858 s)
   === takeover_function: PASS (858 s)
   32 passed, 0 failed

The four function checks (1.1, 2.2, 3.0 and 3.1, side by side after 1.0's)
take most of the time. The placement steps of 1.0, 2.0 and 2.1 left CI.

DRC draws on the 3.1 layout
---------------------------

Besides the draw of the sign-off run (63 windows), twelve more draws ran on
the t31-6 layout, each with its own seed and output folder, four at a time
(``make takeover-drc-draws``, seeds 2 to 13, beside the release run). Every
draw passed with no judged violation, 1,063 to 1,342 s each. Together they
covered 171 of the die's 315 windows (``make takeover-drc-windows``); the 144
never drawn are listed below with their signal wire pieces. The most wired of
them, c10r02, holds 2,596 pieces, where drawn windows hold up to 15,333
(median 7,787). In the map, a number is the first run to cover a window (1 is
the sign-off run's draw, 2 to 13 the seeds) and '.' a window never drawn::

   drc_windows: first run to cover each window, north up, '.' never
          0 1 2 3 4 5 6 7 8 9 0 1 2 3 4
      r20 . . . . . . . . . . . . . . 4
      r19 . . . . . . . 2 . . . . . . .
      r18 . . . . 11 . . . . . . . . 5 .
      r17 1 . . 1 1 . . . . . . . . . 8
      r16 2 11 4 1 2 . . . . . 2 3 . 9 .
      r15 1 . . 5 1 . . 2 . . 1 3 . . .
      r14 2 . . 2 1 . . 4 . . 3 1 . 5 3
      r13 2 7 5 2 1 . . 2 11 9 3 3 . 2 1
      r12 2 4 . 2 3 10 . 1 4 8 3 11 . 9 2
      r11 4 1 3 1 3 1 5 3 4 3 1 4 1 1 1
      r10 3 1 1 1 2 1 1 1 1 3 1 1 1 1 2
      r09 4 1 1 1 4 1 1 3 2 4 2 1 1 1 3
      r08 1 8 8 2 1 1 6 7 2 . 3 8 13 1 2
      r07 1 7 . 1 1 . 8 1 . 1 1 1 . 1 1
      r06 3 5 . 5 1 . 11 1 13 . 2 1 . . 1
      r05 6 . . 1 1 . . 1 . . 1 2 . . 3
      r04 2 . 2 1 4 . . . . 12 1 2 . 7 .
      r03 . 8 . 3 2 . . . . 7 1 4 . . 12
      r02 . . . 1 2 . 7 . . . . 7 13 . 3
      r01 . . . . 2 . . . . 13 13 9 7 . 7
      r00 . 13 . . . . 3 . . 10 . . . . .
   drc_windows: 144 windows never drawn, with their signal wire pieces
      c00r00     3  c02r00     0  c03r00   177  c04r00   107  c05r00     3  c07r00    93
      c08r00     8  c10r00    65  c11r00   164  c12r00     3  c13r00    50  c14r00     6
      c00r01    96  c01r01    16  c02r01     0  c03r01   225  c05r01    42  c06r01    12
      c07r01   170  c08r01    18  c13r01    50  c00r02    23  c01r02     0  c02r02     0
      c05r02     6  c07r02     5  c08r02     0  c09r02    49  c10r02  2596  c13r02    30
      c00r03     0  c02r03    46  c05r03    17  c06r03    39  c07r03    49  c08r03    20
      c12r03    19  c13r03    52  c01r04    66  c05r04   110  c06r04    20  c07r04   179
      c08r04     8  c12r04    45  c14r04   110  c01r05    98  c02r05    18  c05r05   256
      c06r05   649  c08r05    84  c09r05   166  c12r05    67  c13r05   506  c02r06    56
      c05r06   472  c09r06   211  c12r06   185  c13r06  1320  c02r07   177  c05r07   226
      c08r07   299  c12r07   364  c09r08   425  c02r12   801  c06r12   674  c12r12  1213
      c05r13   160  c06r13   191  c12r13   187  c01r14   525  c02r14    14  c05r14   214
      c06r14   681  c08r14   495  c09r14   228  c12r14   164  c01r15   236  c02r15    38
      c05r15   171  c06r15   582  c08r15   102  c09r15   151  c12r15    60  c13r15   117
      c14r15    10  c05r16   108  c06r16     7  c07r16   108  c08r16    18  c09r16   157
      c12r16    33  c14r16   111  c01r17     0  c02r17     0  c05r17     4  c06r17     0
      c07r17     0  c08r17     0  c09r17    36  c10r17  1021  c11r17   254  c12r17    21
      c13r17    77  c00r18     0  c01r18     0  c02r18     0  c03r18   167  c05r18     0
      c06r18     4  c07r18    19  c08r18     0  c09r18    47  c10r18   108  c11r18   200
      c12r18    32  c14r18    23  c00r19   104  c01r19    11  c02r19     0  c03r19   219
      c04r19   268  c05r19    69  c06r19    17  c08r19     5  c09r19    34  c10r19   170
      c11r19   266  c12r19    38  c13r19    53  c14r19   106  c00r20     0  c01r20     0
      c02r20     0  c03r20    80  c04r20   118  c05r20     0  c06r20     0  c07r20    25
      c08r20     0  c09r20    36  c10r20    45  c11r20   176  c12r20    13  c13r20    44
   drc_windows: the most wired window never drawn is c10r02 with 2596 pieces; drawn windows hold 0 to 15333, median 7787
   drc_windows: 171 of the die's 315 windows covered

release-3.1: make release on a clean clone
------------------------------------------

``make release`` on a clean clone of commit 3268882 with an empty ``build/``
took 173 minutes, beside the 3.1 sign-off runs, the DRC draws and CI. It
rebuilt all seven releases, and the seven final DEFs equal those of the
earlier runs: ``6d253ca6...`` (1.0), ``3130c0d9...`` (1.1), ``f8a9010d...``
(2.0), ``3c55893c...`` (2.1), ``38894609...`` (2.2), ``7993d814...`` (3.0) and,
for 3.1, ``510476c3...``, t31-6's. 89 of its 90 steps passed, and the sign-off
runs of releases 1.0 to 3.0 ended with SIGNOFF PASS under the release bars with
their records compared. The 3.1 sign-off run passed 28 checks and failed the
record, because 3268882 does not yet hold the 3.1 rows of ``runs/signoff.csv``,
which came with the next commit::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for olm_slice_3_1: run once with --record, and commit it
   SIGNOFF FAIL olm_slice_3_1 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: 3.1-signoff-run FAIL
   signoff: FAIL

Every other 3.1 step passed there, the bench's take-over cases with and
without the mend among them. The lock check is not applicable in a clone that
has no locked files beside it.

ci-3.1b: CI on the final sources
--------------------------------

``.ci/run`` on a clean clone of commit 1a08b50 (the bench of 7dabc18) with an
empty home passed all 32 steps in 1,245 s, beside the release run and the
t31-6b sign-off run on the same machine.

release-3.1b: the 3.1 sign-off on the clean clone
-------------------------------------------------

In the clone of the run release-3.1, checked out at commit 1a08b50 (the bench
of 7dabc18), ``make takeover-source`` refreshed the 3.1 copy and ``make
signoff-takeover-step-signoff-run SIGNOFF_ARGS="-j 8 --release"`` ran the whole
3.1 sign-off with the release bars on the layout that release-3.1 built from
clean. It passed with the record compared, and the bench's fault run passed
after it::

   PASS  bench        15 of 15 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 1019 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS olm_slice_3_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   takeover-cases-fault: PASS, every case passes on the mended copy and fails at the take-over without the mend

The round-robin mutant was proved equivalent there (20 of 20 in control
logic). The lock check is not applicable in a clone without the locked files
beside it, and passes in the working tree.
