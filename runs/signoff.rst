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

Not judged or estimated
-----------------------

* Every slack and power figure that involves an SRAM rests on its typical-only
  Liberty, derated by 10%, and is an estimate. The SRAM's 5 mW is taken from the
  specification, not measured.
* The IR drop is fed over the block's eight M9 supply pin shapes with ideal
  supplies. The drop of the chip's grid above them is the top level's share.
* The kit has no antenna rules and no LVS deck. Sign-off traced the GDS's metal
  and vias to the cell pins, and took the SRAMs as their LEF pins.
* The DRC deck ran on 63 of the die's 315 windows. 41,719 markers lie in 12
  rules that stock blocks break too, and were not judged.
* Equivalence and the RTL comparison hold ``scan_en`` at 0; shift mode is covered
  by the scan shift simulation only.
