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

The DRC deck ran on the 63 windows of sign-off's first draw only, so 252
windows of the 3.1 layout were never drawn.
