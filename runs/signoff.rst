Sign-off runs
=============

freeze-0: first whole run
-------------------------

The first whole sign-off run took the frozen RTL (``QUEUE_DEPTH`` 8) through the
flow to GDS and ran every check. It ended with three failures, all in the
configuration rather than the layout::

   FAIL  structure    5 of 6 items passed, 68 s
           fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input": req0_data[51], ...
   FAIL  equiv        4 of 6 items passed, 320 s
           fail outputs: 8 of 144 outputs differ from the synthesised netlist: scan_out[0], ...
           note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
   FAIL  rtl          4 of 6 items passed, 859 s
   SIGNOFF FAIL olm_slice (not signed off): 25 passed; failed: equiv, rtl, structure

The 36 unread inputs are bits 59 to 51 of each request word, which the
specification reserves and the slice ignores. They are now listed under
``[[allow]]`` with that reason. The scan chains are inserted after the floorplan,
so the RTL and the synthesized netlist lack them; ``[[inserted]]`` now holds
``scan_en`` at 0 and takes the scan ports out of the comparison. The same run gave
+54.1 ps of setup slack and +9.1 ps of hold slack.

A four-state simulation of that layout's netlist (``make xcheck``) then showed
``scan_out`` unknown after reset, because three chains ended on data flops that
have no reset. The stitch now ends each chain on one of the four grant-valid or four
ready registers, which reset, and the check passes.

freeze-1: sign-off pass
-----------------------

``make signoff`` rebuilt the layout with the new chain tails, wrote the hand-off
views, ran the whole sign-off and the project's own checks. The sign-off report
reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  corners      11 of 11 items passed, 244 s
   PASS  macros       7 of 7 items passed, 267 s
   PASS  crossings    2 of 2 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  rtl          6 of 6 items passed, 354 s
   PASS  bench        14 of 14 items passed, 491 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  power        3 of 3 items passed, 677 s
   PASS  exceptions   3 of 3 items passed, 711 s
   PASS  constrained  19 of 19 items passed, 712 s
   PASS  clocks       10 of 10 items passed, 712 s
   PASS  sdc          20 of 20 items passed, 713 s
   PASS  routing      6 of 6 items passed, 868 s
   PASS  ir           2 of 2 items passed, 906 s
   PASS  gatesim      22 of 22 items passed, 942 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS olm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's checks::

   scan_shift: chain 0, 845 flops, inverting, 912 bits checked, 0 wrong
   scan_shift: chain 7, 846 flops, not inverting, 911 bits checked, 0 wrong
   xcheck: netlist PASS, RTL PASS
   check_clocks: pass 6775 registers and SRAMs, insertion 312.6 to 329.9 ps, mean 319.7 ps, skew 17.3 ps
   check_m7: pass none of 13448 M7 shapes lies inside a reserved group
   check_m7: pass the groups keep 776 of 2312 M7 tracks (0.336)
   logic cells 41846 (LVT 3031, RVT 37674, SLVT 1141)
   banned cells 0
   SLVT share 2.73% (limit 28%)
   check_floorplan: pass 8 chains of 845 to 846 flops hold all 6767 scan flops

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - freeze-0
     - freeze-1
   * - Verdict
     - FAIL (structure, equiv, rtl)
     - PASS
   * - Setup slack, SS (ps)
     - +54.1
     - +91.5
   * - Hold slack, FF (ps)
     - +9.1
     - +11.2
   * - Static IR drop
     - 0.61%
     - 0.72%
   * - Power (mW)
     - 76.7
     - 76.6
   * - Standard-cell area (um2)
     - 5,391
     - 5,320
   * - ``scan_out`` known after reset
     - no
     - yes

freeze-2: sign-off pass with the model cases
--------------------------------------------

``make signoff`` on commit 5a83fd4 added the twelfth bench run
(``+test=model_cases``) and the arbiter rotation checks, with the layout of
freeze-1 unchanged. The figures equal freeze-1's, and the record check now
compares them with the committed ``runs/signoff.csv``::

   PASS  bench        15 of 15 items passed, 829 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 30 (all): rtl/olm_bank.sv:303: g_bank[6].u_bank.in_flight stuck at 0 in '!in_flight', ...
           note: survivor 107 (control): rtl/olm_req_xbar.sv:32: '!found && requests[p] && 2'(p) > last' stuck at 1 ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS olm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project's own passed again (scan shift, four-state reset,
clocks at SS and FF, M7 reservation, cell report, floorplan).

freeze-3: sign-off pass with the rotation checks
------------------------------------------------

``make signoff`` on commit e6f8acf ran the bench with the two- and three-port
rotation checks and the settle-time wait, again on the layout of freeze-1. The
twelve runs took 36.6 s together. The verdict, figures and survivors equal
freeze-2's::

   PASS  coverage     3 of 3 items passed, 643 s
   PASS  bench        15 of 15 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 1155 s
   PASS  mutants      2 of 2 items passed, 1512 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS olm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project's own passed again, and ``make signoff`` ended with
``signoff: PASS``.

review-0 and review-1: LAST, DONE and the poisoned-bank flag
------------------------------------------------------------

Findings 11 to 13 of the design review changed the RTL (commit b167a30): the
LAST mark, the DONE reply with a grant FIFO of four replies, and the poisoned
flag of each bank. Synthesis gave 36,251 cells, 4.6% more than at the freeze,
inside the frozen outline. The layout flow ran unchanged to GDS, and sign-off's
timing and power checks on that layout (review-0, run alone) failed on slew::

   FAIL  electrical   11 of 13 items passed, 476 s
           fail slew/func/SS: 18 pins over; worst rebuffer5449/A 0.3361 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 482 s

The 18 pins lie on one net of the scan-enable tree that repair builds at
placement, an ``INVx2`` driving 17 inverters and buffers. The flow had repaired
slew against the bare 320 ps limit, and the extracted wires at SS added the
last 16 ps. Repair now keeps margins of 15% on slew and 10% on load
(commit 8bd18b9), and the same netlist then passed the electrical checks.

``make signoff`` on commit e3ea293 (review-1) rebuilt the layout with the
margins, ran the twelve bench runs with the new rounds, and recorded the
figures with ``--record``, since the cell area, wire length and timed
endpoints moved by more than 2%::

   PASS  bench        15 of 15 items passed, 882 s
   PASS  coverage     3 of 3 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 1409 s
   PASS  mutants      2 of 2 items passed, 1465 s
           note: survivor 28 (all): rtl/olm_bank.sv:354: g_bank[6].u_bank.in_flight stuck at 0 in '!in_flight', ...
           note: survivor 108 (control): rtl/olm_req_xbar.sv:32: '!found && requests[p] && 2'(p) > last' stuck at 1 ...
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS olm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the project's own passed, and ``make signoff`` ended with
``signoff: PASS`` after 28 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-3
     - review-1
   * - Cells at synthesis
     - 34,664
     - 36,251
   * - Setup slack, SS (ps)
     - +91.5
     - +95.1
   * - Hold slack, FF (ps)
     - +11.2
     - +12.8
   * - Operations per cycle that took effect, workload
     - 3.15 (every accepted request)
     - 3.13
   * - Operations per cycle with flow turnover
     - not run
     - 3.07
   * - Release to grant (cycles)
     - 5
     - 5
   * - Power, TT, workload (mW)
     - 76.6
     - 77.1
   * - Static IR drop, VDD
     - 0.72%
     - 0.76%
   * - Cell area (um2)
     - 5,320
     - 5,739
   * - Scan flops, longest chain
     - 6,767, 846
     - 7,283, 911
   * - Clock skew at SS, project check (ps)
     - not recorded here
     - 22.4
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The throughput figure now counts only operations that took effect. Run on the
bench of this commit, the RTL before the change gives 3.19, 3.16 and 3.17 for
seeds 1 to 3, and the new RTL 3.13, 3.11 and 3.15. Eight seeds of each put the
new RTL at 3.13 on average, against 3.14 with the read rule of the old FIFO
(room for one reply), so the difference is within the spread between seeds.
The two survivors are those of freeze-3 (Verification, section Coverage and
mutants).

closure-0: ECO stage and hand-off views on the review-1 layout
--------------------------------------------------------------

``make signoff`` on commit ea4d99a rebuilt the review-1 layout with the ECO
stage between routing and the final stage, wrote the new views and read each
one back. The ECO stage found nothing under its margins and saved the routed
database unchanged, so every layout figure equals review-1's. The run passed
29 checks, the die-area goal among the five goals, and compared its figures
with ``runs/signoff.csv``::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS olm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the project's own passed, the LEF check and the read-back of the
views among them.

release-1.0: the release run
----------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone of commit
62c58cd with an empty ``build/``, at 8 threads for synthesis, layout and
sign-off. It took 24.6 minutes from synthesis to the last check. The layout
carries the planned clock tree with the scan-enable tree kept out of repair
(Clock tree runs, section clock-2), and the ECO stage added 823 hold buffers
where hold at FF was 1.6 ps under its 10 ps margin after routing (ECO runs).
The figures were recorded with ``--record``, because setup slack moved by more
than 2%. The sign-off report reads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    2 of 2 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 311 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  corners      11 of 11 items passed, 313 s
   PASS  macros       7 of 7 items passed, 361 s
   PASS  rtl          6 of 6 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 419 s
   PASS  routing      6 of 6 items passed, 652 s
   PASS  power        3 of 3 items passed, 692 s
   PASS  bench        15 of 15 items passed, 697 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  exceptions   3 of 3 items passed, 856 s
   PASS  constrained  19 of 19 items passed, 857 s
   PASS  clocks       10 of 10 items passed, 857 s
   PASS  sdc          20 of 20 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1064 s
           note: survivor 108 (control): rtl/olm_req_xbar.sv:32: '!found && requests[p] && 2'(p) > last' stuck at 1 ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS olm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own steps of ``make signoff`` all passed::

   signoff: views PASS
   signoff: signoff-run PASS
   signoff: scan-sim PASS
   signoff: xcheck PASS
   signoff: check-clocks PASS
   signoff: check-m7 PASS
   signoff: cell-report PASS
   signoff: check-floorplan PASS
   signoff: run-figures PASS
   signoff: PASS

Their main lines::

   check_lef: pass none of 24 M7 rectangles lies in a reserved group
   check_lef: pass the open groups hold 775 of 2311 M7 tracks (0.335)
   check_lef: pass M1, M2, M3, M4, M5, M6, M8, M9 covered over the whole block
   views-readback: all 13 sessions passed
   scan_shift: 8 chains, 7283 scan flops, longest chain 911
   scan_shift: chain 2, 911 flops, inverting, 976 bits checked, 0 wrong
   xcheck: netlist PASS, RTL PASS
   check_clocks: pass 7291 registers and SRAMs, insertion 280.4 to 294.0 ps, mean 285.4 ps, skew 13.6 ps
   check_clocks: pass 7291 registers and SRAMs, insertion 159.0 to 173.9 ps, mean 165.2 ps, skew 14.9 ps
   check_m7: pass none of 14715 M7 shapes lies inside a reserved group
   check_m7: pass the groups keep 776 of 2312 M7 tracks (0.336)
   global route overflow (tracks)     10
   router violations                  0
   ECO stage                          cells added 823, resized 0, moved 0

Chains 2, 5 and 7 (911 flops) invert, and the other five (910 flops) do not.

The cell report read the final netlist and the final DEF's 117,666 components,
which hold the same logic cells, and found no removed cell among them::

   logic cells 44362 (LVT 2351, RVT 41546, SLVT 465)
   fill, decap and tap cells 73296
   fill 25646
   decap 40734
   tap 6916
     TAPCELL_ASAP7_75t_R: 6916
   hold buffers 3802
     HB1xp67_ASAP7_75t_R: 3762
     HB2xp67_ASAP7_75t_R: 38
     HB3xp67_ASAP7_75t_R: 2
   repair buffers 3692
   port buffers 371
   clock tree buffers 424
   other instance fakeram_256x128: 8
   banned cells 0
   SLVT share 1.05% (limit 28%)
   PASS

The fill cells are ``FILLER`` and ``FILLERxp5`` and the decap cells ``DECAPx1``
to ``DECAPx10``, each in LVT, RVT and SLVT. None of them, and no hold, repair,
port or clock-tree buffer, is on the removed list.

``make views`` wrote these views into ``build/views`` and read each one back:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``olm_slice.gds``
     - 68,392,858
   * - ``olm_slice.lef``
     - 66,339
   * - ``olm_slice_timing.v``
     - 5,364,974
   * - ``olm_slice_lvs.v``
     - 11,551,819
   * - ``olm_slice_ss.spef``, ``olm_slice_tt.spef``, ``olm_slice_ff.spef``
     - 85,470,985 each
   * - ``olm_slice_ss.lib``
     - 1,030,974
   * - ``olm_slice_tt.lib``
     - 1,022,587
   * - ``olm_slice_ff.lib``
     - 1,040,717
   * - ``olm_slice_func.sdc``
     - 209,045
   * - ``olm_slice_shift.sdc``
     - 209,460
   * - ``olm_slice_cells.txt``
     - 2,632

.. list-table::
   :header-rows: 1

   * - Figure
     - review-1
     - release-1.0
   * - Setup slack, SS (ps)
     - +95.1
     - +60.1
   * - Hold slack, FF (ps)
     - +12.8
     - +14.7
   * - Scan shift setup slack, SS (ps)
     - +6,546
     - +6,518
   * - Clock skew at SS, project check (ps)
     - 22.4
     - 13.6
   * - Clock insertion at SS, project check (ps)
     - 321.0 to 343.4
     - 280.4 to 294.0
   * - Hold buffers in the final netlist
     - 3,310
     - 3,802
   * - Global route overflow (tracks)
     - 23
     - 10
   * - Power, TT, workload (mW)
     - 77.1
     - 76.9
   * - Static IR drop
     - 0.76%
     - 0.70%
   * - Cell area (um2)
     - 5,739
     - 5,696
   * - SLVT share of the final netlist
     - 0.33%
     - 1.05%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Bench time, twelve runs (s)
     - 26.3
     - 15.4

The bench time is sign-off's ``rtl_simulation_s``, measured while the rest of
the run shared the machine.

release-1.0 repeated on the closing records
-------------------------------------------

``make signoff``, without ``--record``, ran once more on a clean clone of commit
7f4dd22, which adds only the records and documents of release-1.0 to 62c58cd,
with an empty ``build/``. It took 23.3 minutes and rebuilt the same layout (823
ECO hold buffers, 10 tracks of overflow), and every figure equalled the record::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS olm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=5696.5 wire_length_um=4.4802e+05 power_mw=76.887 period_ns=1.1765 setup_slack_ns=0.060096 hold_slack_ns=0.014666 ...

Every step of the project's own passed again, the LEF check and the read-back of
all 13 view sessions among them.

release-1.0 with the release bars
---------------------------------

``make release`` on a clean clone of commit af7ecb4 (Release 1.1 ECO runs,
section release-1.1) rebuilt the release-1.0 layout and ran its sign-off with
``--release``, under which nothing may be open and extra benches do not count.
It gave the same figures and passed with the record compared::

   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=5696.5 wire_length_um=4.4802e+05 power_mw=76.887 period_ns=1.1765 setup_slack_ns=0.060096 hold_slack_ns=0.014666 ...
   SIGNOFF PASS olm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

release-1.0 DRC on four more draws
----------------------------------

Sign-off's drc check runs the deck on a draw of 63 of the die's 315 windows, and
``--seed`` draws others. ``signoff run signoff/olm_slice.toml --only drc --seed N``
ran on the release-1.0 layout for seeds 2 to 5, each with its own ``--out`` and
3 threads, two at a time. ``scripts/drc_windows.py`` places each drawn window on
the die's grid of 15 by 21 windows (about 9.9 um square), from the straps and
rails that the window cuts, and counts the windows covered.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not in an earlier draw
     - DRC violations
     - Markers of the 12 stock rules, not judged
     - Time (s)
   * - release-1.0 run (no seed)
     - 63
     - 0
     - 43,243
     - 1,029
   * - seed 2
     - 28
     - 0
     - 44,084
     - 1,011
   * - seed 3
     - 20
     - 0
     - 45,285
     - 1,034
   * - seed 4
     - 11
     - 0
     - 44,045
     - 1,021
   * - seed 5
     - 6
     - 0
     - 42,830
     - 997

The five draws covered 128 of the 315 windows together, and found no
violation. Each new draw added fewer new windows, so the draws are not
uniform over the die, and 187 windows were never checked.

``scripts/drc_windows.py --names --map`` also names each window by its column
from the west edge and its row from the south edge, both counted from 0, so
``c00r00`` is the south-west corner and ``c14r20`` the north-east. Run on the
five sign-off folders, the release run's first, it drew the grid below. Each
checked window carries the draw that first checked it (1 for the release run,
2 to 5 for the seeds), and the column numbers above the grid show their last
digit only::

          0 1 2 3 4 5 6 7 8 9 0 1 2 3 4
      r20 . . . . . . . . . . . . . . 4
      r19 . . . . . . . . . . . . . . .
      r18 . . . . . . . . . . . . . 5 .
      r17 1 . . 1 1 . . . . . . . . . .
      r16 . . 4 1 2 . . 2 . . 2 3 . . .
      r15 . . . 5 1 . . 2 . . 1 3 . . .
      r14 2 . . 2 4 2 . 3 . . . 1 . . 3
      r13 2 . 5 2 1 . . 2 . . 3 3 . . 1
      r12 2 4 . 1 3 . . 1 4 . 3 . . . 2
      r11 4 1 3 1 3 1 . 3 2 2 1 5 1 1 1
      r10 3 1 1 1 2 1 1 1 1 2 1 1 1 1 2
      r09 4 1 1 1 4 1 1 3 2 4 2 1 1 1 3
      r08 1 . . 2 1 1 . . 2 . 3 . . . 2
      r07 1 . . 1 1 . . 1 . 1 1 5 . 1 1
      r06 3 5 . 1 1 . . 1 . . 2 1 . . 1
      r05 . . . 1 1 . . 1 . . 1 2 . . 1
      r04 . . 2 1 4 . . 1 . . 1 2 . . 3
      r03 . . . 3 2 . . . . . 1 4 . . .
      r02 . . . 1 . . . . . . . . . . 3
      r01 . . . . 2 . . . . . . . . . .
      r00 . . . . . . 3 . . . . . . . .
   drc_windows: 128 of the die's 315 windows covered

The release run checked these 63 windows::

   c00r07 c00r08 c00r17 c01r09 c01r10 c01r11 c02r09 c02r10
   c03r02 c03r04 c03r05 c03r06 c03r07 c03r09 c03r10 c03r11
   c03r12 c03r16 c03r17 c04r05 c04r06 c04r07 c04r08 c04r13
   c04r15 c04r17 c05r08 c05r09 c05r10 c05r11 c06r09 c06r10
   c07r04 c07r05 c07r06 c07r07 c07r10 c07r12 c08r10 c09r07
   c10r03 c10r04 c10r05 c10r07 c10r10 c10r11 c10r15 c11r06
   c11r09 c11r10 c11r14 c12r09 c12r10 c12r11 c13r07 c13r09
   c13r10 c13r11 c14r05 c14r06 c14r07 c14r11 c14r13

The new windows of the draws add up to 63 + 28 + 20 + 11 + 6 = 128, as in the
table. The draws fall mostly on the middle band, the bank channels, the spine
and the side columns. Of the 187 windows never checked, 126 lie more than half
over an SRAM (from the SRAM placements of the final DEF), where the GDS holds
an empty cell, and the other 61 lie mostly over standard cells. With ``--markers`` the script
also places each window from the middle of the stock markers in its DRC report,
and all 315 windows of the five draws fell where the straps and rails put them.

The script stops with exit status 1 when a window cannot be placed. It was run
on a drc folder holding three windows of the release run and an empty
``window3.gds``, and on a folder whose one window had the report of another
window beside it::

   drc_windows: FAIL cannot read bad/drc/window3.gds: Stream has unknown format: bad/drc/window3.gds in Layout.read
   drc_windows: FAIL swap/drc/window0.gds is placed at c03r10, its markers at c08r10

Not judged or estimated
-----------------------

* Every slack and power figure that involves an SRAM rests on its typical-only
  Liberty, derated by 10%, and is an estimate. The SRAM's 5 mW is taken from the
  specification, not measured.
* The IR drop is fed over the block's eight M9 supply pin shapes with ideal
  supplies. The drop of the chip's grid above them is the top level's share.
* The kit has no antenna rules and no LVS deck. Sign-off traced the GDS's metal
  and vias to the cell pins, and took the SRAMs as their LEF pins.
* The DRC deck ran on 63 of the die's 315 windows in the release run, and on
  128 over five draws (section release-1.0 DRC on four more draws), which
  leaves 61 windows that lie mostly over standard cells unchecked. 43,243
  markers of the release run lie in 12 rules that stock blocks break too, and
  were not judged.
* Equivalence and the RTL comparison hold ``scan_en`` at 0; shift mode is covered
  by the scan shift simulation only.
* The three SPEF views of release-1.0 are equal, because the kit has one set of
  RC rules, and sign-off times its slow and fast corners on one extraction too.
* The GDS view holds the SRAMs as empty cells, since the kit has no SRAM layout.
* Flat timing with a chip top, and the block's Liberty against its own layout,
  were not run.
