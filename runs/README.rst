Runs
====

Each row is one layout run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold at the
fast corner unless noted, and every figure that involves an SRAM path rests on the
typical-only SRAM view, so it is an estimate. Area is the standard-cell area
without the SRAMs. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - QUEUE_DEPTH 4, 27,827 cells
     - global placement
     - -1856.3
     - -785,153
     - +37.9 (SS)
     - placer estimate only
     - not routed
     - 4,223
   * - place-2
     - QUEUE_DEPTH 4
     - final, GDS
     - +71.4 (sign-off)
     - 0
     - +13.2 (sign-off)
     - not recorded
     - 0
     - 4,188
   * - freeze-0
     - QUEUE_DEPTH 8, 34,664 cells
     - final, GDS, whole sign-off run (FAIL)
     - +54.1
     - 0
     - +9.1
     - not recorded
     - 0
     - 5,391
   * - freeze-1
     - QUEUE_DEPTH 8, chain tails on reset registers
     - final, GDS, whole sign-off run (PASS)
     - +91.5
     - 0
     - +11.2
     - 21 tracks over the adjusted capacity, all with free tracks
     - 0
     - 5,320
   * - freeze-2
     - as freeze-1, bench with the model cases
     - whole sign-off run (PASS, record compared)
     - +91.5
     - 0
     - +11.2
     - as freeze-1
     - 0
     - 5,320
   * - freeze-3
     - as freeze-1, bench with the rotation checks
     - whole sign-off run (PASS, record compared)
     - +91.5
     - 0
     - +11.2
     - as freeze-1
     - 0
     - 5,320
   * - review-1
     - LAST, DONE and poisoned flag, 36,251 cells
     - final, GDS, whole sign-off run (PASS, figures recorded)
     - +95.1
     - 0
     - +12.8
     - 23 tracks over the adjusted capacity, all with free tracks
     - 0
     - 5,739
   * - closure-0
     - as review-1, with the ECO stage (nothing to repair) and the new views
     - whole sign-off run (PASS, record compared), views read back
     - +95.1
     - 0
     - +12.8
     - 23 tracks (run figures)
     - 0
     - 5,739
   * - eco-2 (trial)
     - as closure-0, ECO hold margin 20 ps
     - ECO, final, sign-off timing, routing and drc (PASS)
     - +95.1
     - 0
     - +20.9
     - as closure-0
     - 0
     - not recorded
   * - clock-1
     - planned clock tree
     - final, sign-off timing and clocks (electrical FAIL)
     - +69.6
     - 0
     - +9.7
     - 21 tracks (run figures)
     - 0
     - not recorded
   * - clock-2
     - planned clock tree, scan-enable tree kept out of repair, ECO 823 hold buffers
     - final, sign-off timing and clocks (PASS)
     - +60.1
     - 0
     - +14.7
     - 10 tracks (run figures)
     - 0
     - not recorded
   * - release-1.0
     - as clock-2, clean checkout of commit 62c58cd
     - whole sign-off run (PASS, figures recorded), views read back
     - +60.1
     - 0
     - +14.7
     - 10 tracks (run figures)
     - 0
     - 5,696
   * - release-1.0, repeated
     - clean checkout of commit 7f4dd22 (records only added)
     - whole sign-off run (PASS, record compared)
     - +60.1
     - 0
     - +14.7
     - 10 tracks (run figures)
     - 0
     - 5,696

   * - eco11-0
     - release 1.1 ECO on the release-1.0 layout, 295 patch cells
     - release 1.1 sign-off run (FAIL: frozen, goals, bench)
     - +58.7
     - 0
     - +14.7
     - 19 and 1 tracks (ECO stages)
     - 0
     - not recorded
   * - eco11-1
     - release 1.1 ECO, 184 patch cells, nets proved equal reused
     - release 1.1 sign-off run (PASS, figures recorded), own checks
     - +60.1
     - 0
     - +14.7
     - 21 and 3 tracks (ECO stages)
     - 0
     - 5,700
   * - release-1.1
     - as eco11-1 on the rebuilt release-1.0, clean checkout of commit af7ecb4
     - ``make release``: both sign-off runs with the release bars (PASS, records
       compared), own checks on both layouts, views read back
     - +60.1
     - 0
     - +14.7
     - 21 and 3 tracks (ECO stages)
     - 0
     - 5,700
   * - g1000-0
     - release 1.1 sources at 1000 ps, effort high, 34,460 cells
     - final, GDS; sign-off slack, electrical, clocks and constraints only (PASS)
     - +58.0 (sign-off)
     - 0
     - +11.8 (sign-off)
     - not recorded
     - not run
     - not recorded
   * - g1000-1
     - as g1000-0, one buffer below the clk port
     - final, GDS, flow's timer only
     - +24.9
     - 0
     - +12.9
     - not recorded
     - not run
     - not recorded
   * - g1000-2
     - as g1000-1, setup repair behind the tree at a 25 ps margin
     - final, GDS, whole sign-off run (FAIL only on the missing record, then
       recorded) and own checks
     - +62.7 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 22 tracks, tightest 110%
     - 0
     - 5,640
   * - release-2.0
     - as g1000-2, clean checkout of commit 5605706
     - ``make release``: three sign-off runs with the release bars (PASS,
       records compared), own checks on three layouts, views read back
     - +62.7
     - 0
     - +12.1
     - 22 tracks
     - 0
     - 5,640
   * - spare-0
     - the grade's netlist, 48 spare groups spread evenly over each column's logic
     - final, GDS; sign-off stopped at the structure check (96 spare clock pins
       undriven)
     - +50.7
     - 0
     - +9.8
     - 9 tracks
     - not run
     - not recorded
   * - spare-1
     - as spare-0, spare clock pins on ``clk``, groups spread by reach
     - final, GDS, whole sign-off run (FAIL only on the missing record) and own
       checks (clock check FAIL, mean +20.5 ps at SS)
     - +48.5 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 13 tracks, tightest 108%
     - 0
     - 5,710
   * - spare-2
     - as spare-1, no delay buffer below the clk port
     - final, GDS, whole sign-off run with ``--record`` (PASS) and own checks
       (PASS)
     - +56.7 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 11 tracks, tightest 107%
     - 0
     - 5,707
   * - release-2.1
     - as spare-2, clean checkout of commit 61ab22e
     - ``make release``: four sign-off runs with the release bars (PASS, records
       compared), own checks on four layouts, views and spare report read back
     - +56.7
     - 0
     - +11.1
     - 11 tracks
     - 0
     - 5,707
   * - fix22-1
     - release 2.1's final netlist and layout with the first 2.2 gate list (11
       spares, reset from ``_34475_``)
     - fix, routing of 27 nets, final, GDS; frozen check PASS; changed-path
       timing FAIL; sign-off stopped after its slack check
     - -93.7 (sign-off)
     - -685.6 (sign-off, 11 endpoints)
     - +36.9 (changed paths)
     - not run (27 nets routed alone)
     - not run
     - 5,707
   * - fix22-2
     - as fix22-1, second list (10 spares, reset from ``net4424``)
     - fix, routing, final, GDS, views; changed-path timing FAIL at reply bit 1
     - -11.4 (changed paths)
     - not recorded
     - +37.0 (changed paths)
     - not run
     - not run
     - 5,707
   * - fix22-3
     - as fix22-2, third list (11 spares, bit 1 set ahead of ``rebuffer3415``)
     - fix, routing, final, GDS, views; two whole sign-off runs (the first FAIL
       on the 1.1 bench, the second with ``--record`` PASS) and own checks (PASS)
     - +47.0 (sign-off)
     - 0
     - +11.1 (sign-off)
     - not run (27 nets routed alone, 0 violations)
     - 0
     - 5,707
   * - release-2.2
     - as fix22-3, clean checkout of commit 129b02b
     - ``make release``: five sign-off runs with the release bars (PASS, records
       compared), own checks on five layouts, views, spare report, used-spare
       list and mask list read back
     - +47.0
     - 0
     - +11.1
     - 27 nets routed alone, 0 violations
     - 0
     - 5,707
   * - release-2.2b
     - as fix22-3, clean checkout of commit 0d939ab
     - ``make release`` repeated on the commit that adds the CI space check and
       the spare report's reach left by kind: five sign-off runs with the release
       bars (PASS, records compared), all 60 steps, the same five final DEFs
     - +47.0
     - 0
     - +11.1
     - 27 nets routed alone, 0 violations
     - 0
     - 5,707
   * - p30-1
     - release 3.0 with the four planned gate groups (35,866 cells at synthesis,
       128 gates)
     - final, GDS, power check (standard cells 16.739 mW, 0.36 mW over the goal)
     - +54.0 (ECO stage)
     - 0
     - +10.7 (ECO stage)
     - not recorded
     - not run
     - not recorded
   * - p30-1a
     - p30-1 with the entry and SRAM gates only
     - final, GDS, power check (18.691 mW): the FIFO and modify gates save 1.95 mW
     - +51.7 (ECO stage)
     - 0
     - +16.5 (ECO stage, repaired)
     - not recorded
     - not run
     - not recorded
   * - p30-2
     - entries declared in their generate blocks
     - final, GDS, power check (16.510 mW)
     - +57.6 (ECO stage)
     - 0
     - +10.6 (ECO stage)
     - not recorded
     - not run
     - not recorded
   * - p30-3
     - p30-2 with held data (zeros into idle queues and hash units)
     - synthesis gave p30-2's netlist; power check the same to every digit; dropped
     - +57.6
     - 0
     - +10.6
     - not recorded
     - not run
     - not recorded
   * - p30-4
     - p30-2 with the request port entries gated (136 gates)
     - final, GDS, power check (16.339 mW), clock check FAIL (port registers
       -21.0 ps at SS)
     - +63.8 (ECO stage)
     - 0
     - +10.3 (ECO stage)
     - not recorded
     - not run
     - not recorded
   * - p30-5
     - p30-4 with the configuration gates (139 gates), one BUFx4f below clk
     - final, GDS, views, whole sign-off run with ``--record`` (PASS), own checks
       (spare report FAIL at the clock root, view comparison FAIL on port arcs)
     - +50.6 (sign-off)
     - 0
     - +15.8 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - io-1
     - p30-5 with the port paths placed as in 2.2 and an RVT root buffer
     - final, GDS, views; port arcs moved further (1,214 tables over 10 ps); dropped
     - +4.4 (ECO stage)
     - 0
     - +17.2 (ECO stage, repaired)
     - not recorded
     - not run
     - not recorded
   * - p30-6
     - p30-5 with the clk pin counted by the spare step (44,810 logic cells in
       the final netlist)
     - final, GDS, views, whole sign-off run with ``--record`` (PASS), own checks
       (all PASS but the view comparison's port arcs)
     - +66.8 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 36 tracks, tightest 108%
     - 0
     - 5,922
   * - release-3.0
     - as p30-6, clean checkout of commit 9f80f91
     - ``make release``: six sign-off runs with the release bars (PASS, records
       compared), 73 of 74 steps (3.0's port-arc bound FAIL, open), the six final
       DEFs of the earlier runs
     - +66.8
     - 0
     - +15.5
     - 36 tracks
     - 0
     - 5,922
   * - arcs-1
     - the final layouts of release-2.2 and p30-6, no new layout
     - ``make respin-port-arcs``: 1,020 port arc tables over 10 ps at SS with
       group means within 2 ps for the grant outputs and +17 ps for the
       request setup arcs; spread within each release 15 to 30 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release-3.0b
     - as p30-6, clean checkout of commit a1486b7 (view comparison by port group)
     - ``make release``: six sign-off runs with the release bars (PASS, records
       compared), all 75 steps PASS, the six final DEFs of release-3.0
     - +66.8
     - 0
     - +15.5
     - 36 tracks
     - 0
     - 5,922
   * - t31-1
     - release 3.1 with 3.0's settings (34,693 cells at synthesis)
     - final, GDS, views; sign-off's layout, logic, timing and deck checks
       (electrical FAIL: scan-enable slew 330.7 ps at SS)
     - +65.9 (ECO stage)
     - 0
     - +10.9 (ECO stage)
     - 19 tracks, tightest 109%
     - 0
     - 5,893
   * - t31-2, t31-3
     - t31-1 with the ECO stage freeing ``scan_en``, then sizing up its tree
     - t31-3: the same checks all PASS; spare report FAIL (reach 27.5 um)
     - +65.9 (ECO stage)
     - 0
     - +10.9 (ECO stage)
     - 19 tracks
     - 0
     - not recorded
   * - t31-4
     - t31-3 with each spare column's core-edge end counted
     - final; spare report FAIL (reach 25.9 um); dropped
     - +54.5 (ECO stage)
     - 0
     - +16.8 (ECO stage)
     - 43 tracks
     - not run
     - not recorded
   * - t31-5
     - t31-3 with the spare groups spread evenly over each column
     - final, GDS, views; spare report PASS, clock check FAIL (port
       registers +17.4 ps from 1.1's at SS)
     - +52.7 (ECO stage)
     - 0
     - +10.9 (ECO stage)
     - 43 tracks
     - not run
     - not recorded
   * - t31-6
     - t31-5 with no delay buffer below the clk port
     - final, GDS, views, whole sign-off run with ``--record`` (PASS), every
       own check PASS
     - +65.5 (sign-off)
     - 0
     - +15.7 (sign-off)
     - 58 tracks, tightest 109%
     - 0
     - 5,995
   * - t31-6b
     - t31-6's layout with the bench of commit 7dabc18
     - whole sign-off run with ``--release`` (PASS, record compared)
     - +65.5
     - 0
     - +15.7
     - 58 tracks
     - 0
     - 5,995
   * - release-3.1
     - as t31-6, clean checkout of commit 3268882
     - ``make release``: seven layouts to their earlier final DEFs, 89 of 90
       steps; 3.1's record check FAIL (no 3.1 record in that commit)
     - +65.5
     - 0
     - +15.7
     - 58 tracks
     - 0
     - 5,995
   * - release-3.1b
     - the clone of release-3.1 at commit 1a08b50
     - 3.1's whole sign-off run with ``--release`` (PASS, record compared) and
       the bench's fault run
     - +65.5
     - 0
     - +15.7
     - 58 tracks
     - 0
     - 5,995

From closure-0 on, ``make signoff`` prints the overflow and the other columns
of the flow's own reports with ``make run-figures``, and the overflow is the
total of the global router's last congestion table.

Pictures
--------

The pictures in this folder are generated by ``make layout-picture``
(``scripts/layout_picture.tcl``) from the placed or final DEF, 420 pixels wide.
``olm_slice_final.png`` is the routed layout of run release-1.0, and
``olm_slice_overview.png`` (700 pixels wide, since narrower pictures leave the
cells out) is the same layout without wiring or fill: the SRAMs, the standard
cells, marks on the pins (request pins red, grant pins green, the others blue)
and the reserved M7 groups as dark stripes. ``olm_slice_placed_density.png`` and
``olm_slice_placed_congestion.png`` are the placement density and the placer's
routing-congestion estimate of run freeze-1. The density is even over the middle
band and the channel mouths, and falls off deeper in the channels and along the
spine. The congestion estimate peaks in the middle band near the west column,
where the request crossbar meets the port registers.

``olm_slice_1000_final.png`` is the routed layout of run g1000-2, from ``make
layout-picture`` on the grade's final DEF.

``olm_slice_2_1_final.png`` is the routed layout of run release-2.1 (equal to
spare-2's), from ``make spare-layout-picture`` on the 2.1 final DEF.

``olm_slice_2_1_spare_map.png`` is made by ``make spare-picture`` from the final
DEF of run spare-2, with the 768 spare cells marked in red in the same way as the
patch cells below.

``olm_slice_2_2_fix.png`` is made by ``make metal-picture``
(``scripts/metal_picture.tcl``) from the final DEF of run fix22-3. It shows the
area of the fix, 100 by 40 um west of the middle band, with the 11 used spares
boxed on M2 and the 27 changed nets traced on their layers, without other wiring,
fill or the layers above M5.

``olm_slice_1_1_eco_cells.png`` is made by ``make eco-picture``
(``scripts/eco_picture.tcl``) from the final DEF of release 1.1 (run eco11-1),
with the 184 cells of the functional patch marked in red, without wiring, fill
or the layers above M5. Most sit around the configuration unit, west of the
middle band, and a few lie toward the banks whose flags they read.

``olm_slice_3_0_gates.png`` is made by ``make respin-picture`` from the final DEF
of run p30-6, with the 131 new clock gates marked in red in the same way.

``olm_slice_3_0_overview.png`` is the final layout of run p30-6 (equal to
release-3.0's) without wiring or fill, from ``make respin-layout-picture
PICTURE_DEF=build/respin/flow/results/final.def``, 700 pixels wide, with the same
marks as ``olm_slice_overview.png``.

``olm_slice_3_1_overview.png`` is the final layout of run t31-6 in the same way,
from ``make takeover-layout-picture PICTURE_DEF=build/takeover/flow/results/final.def``.
The README shows it.

Records
-------

* Placement and the bank channels (place-1 and place-2): `Placement runs <placement.rst>`_.
* Synthesis and the queue depth: `Synthesis <synthesis.rst>`_.
* The whole sign-off runs (freeze-0 to freeze-3, review-0, review-1, closure-0 and release-1.0, also repeated): `Sign-off runs <signoff.rst>`_.
* The ECO stage and its trial (eco-0 to eco-2): `ECO runs <eco.rst>`_.
* The clock tree (clock-0 to clock-2): `Clock tree runs <clock_tree.rst>`_.
* Release 1.1, the functional ECO (eco11-0, eco11-1) and its release run release-1.1: `Release 1.1 ECO runs <eco_1_1.rst>`_.
* The flow's timer against sign-off's on the release 1.1 database: `Timing correlation against sign-off <correlation.rst>`_.
* Release 2.0, the 1.0 GHz grade (g1000-0 to g1000-2, release-2.0): `Release 2.0 runs <grade_1000.rst>`_.
* Release 2.1, the tape-out base with spare cells (spare-0 to spare-2, the DRC draws, release-2.1): `Release 2.1 runs <spare_2_1.rst>`_.
* Release 2.2, REVISION as a metal-only fix from spare cells (fix22-1 to fix22-3, the DRC draws, release-2.2, spares-left, release-2.2b): `Release 2.2 runs <metal_2_2.rst>`_.
* Release 3.0, the grade's power respin (power-2.2, p30-1 to p30-6, io-1, the DRC draws, release-3.0, arcs-1, release-3.0b): `Release 3.0 runs <respin_3_0.rst>`_.
* Release 3.1, the take-over margin (t31-1 to t31-6, t31-6b, the DRC draws, ci-3.1, release-3.1, ci-3.1b, release-3.1b): `Release 3.1 runs <takeover_3_1.rst>`_.
