Clock tree runs
===============

Two layouts of the same netlist (36,251 logic cells) and the same placement
were built with ``make final FLOW_THREADS=6 THREADS=6``. Run clock-0 is commit
95402b8, where the tree builder ran with the flow's defaults. Run clock-1 adds
the clock script (``flow/clock_tree.tcl``) that sets the tree of Liger-OLM
design, section Clock tree. Both layouts were checked with ``make
check-clocks``, ``make check-m7`` and ``make check-floorplan
FLOORPLAN_DEF=build/flow/results/final.def``, and timed by sign-off's timing
and clock checks alone (``signoff run signoff/olm_slice.toml --only
timing,clocks``, and ``--only electrical,clocks,slack`` for clock-0).

clock-0: the stock tree
-----------------------

The tree builder picked RVT buffers and hung all eight gates on one hub in the
band. Skew was small, but the insertion delay at SS came within 7 ps of the
clock check's 350 ps limit, and the trunk ran 1,154 um on M7 between the
reserved groups. The tree builder's double-spacing rule covered the trunk and
the gate outputs. The repair behind the tree needed 1,399 hold buffers, and
global routing 1,911 more. The clock check read, at SS and then at FF::

   check_clocks: pass 7291 registers and SRAMs, insertion 321.0 to 343.4 ps, mean 328.8 ps, skew 22.4 ps
   check_clocks: pass 7291 registers and SRAMs, insertion 167.7 to 190.3 ps, mean 175.9 ps, skew 22.6 ps

clock-1: the planned tree
-------------------------

LVT buffers took about 45 ps off the insertion delay and nearly halved the
spread of arrivals. The hold repair at the tree stage started from -2.1 ps
instead of -9.8 ps and added 809 buffers instead of 1,399, and 11% fewer hold
buffers were left in the final netlist. The trunk kept to M5 and M6, and the clock
wire on M7 fell to 63 um, all on nets into the gates. The gates now hang one
level lower, below the half of the tree that the builder rules, so the script
gives their outputs the same spacing. Overflow and DRC did not get worse. The
clock check read, at SS and then at FF::

   check_clocks: pass 7291 registers and SRAMs, insertion 280.2 to 291.5 ps, mean 285.4 ps, skew 11.2 ps
   check_clocks: pass 7291 registers and SRAMs, insertion 159.0 to 172.3 ps, mean 165.3 ps, skew 13.2 ps

Setup and hold slack at the end came out lower than in clock-0 on this
placement. The worst setup path is the SRAM read into the modify register in
both runs. The clock costs that path 8 ps in clock-1 against 23 ps in clock-0,
but the logic from the SRAM output to the register came out 40 ps slower after
the repair.

.. list-table:: Before and after, same placement
   :header-rows: 1

   * - Figure
     - clock-0
     - clock-1
   * - Clock buffers
     - 401, RVT
     - 424, LVT
   * - Tree builder's own estimate of latency and skew
     - 287.0 to 300.0 ps, 13.1 ps
     - 251.0 to 257.9 ps, 6.9 ps
   * - Worst hold before repair at the tree stage (endpoints)
     - -9.8 ps (894)
     - -2.1 ps (627)
   * - Hold buffers, tree stage and global route
     - 1,399 and 1,911
     - 809 and 2,143
   * - Setup slack after repair at the tree stage
     - +48.0 ps
     - +46.4 ps
   * - Insertion delay at SS, final (``check-clocks``)
     - 321.0 to 343.4 ps
     - 280.2 to 291.5 ps
   * - Spread of arrivals, SS and FF
     - 22.4 and 22.6 ps
     - 11.2 and 13.2 ps
   * - Gated branches against the ungated mean, SS
     - -1.9 to +10.2 ps
     - -3.1 to +0.6 ps
   * - Setup slack, final report (SS)
     - +85.6 ps
     - +57.9 ps
   * - Hold slack, final report (FF)
     - +12.6 ps
     - +9.5 ps
   * - Global route overflow, all edges with free tracks
     - 23 edges, 23 tracks
     - 21 edges, 21 tracks
   * - DRC after detailed routing
     - 0
     - 0
   * - Clock wire on M7
     - 1,277 um
     - 63 um
   * - M7 shapes inside a reserved group
     - 0 of 16,019
     - 0 of 11,516
   * - Sign-off setup and hold slack
     - +95.1 and +12.8 ps
     - +69.6 and +9.7 ps
   * - Sign-off clock latency, skew and port skew
     - 303.2, 21.1 and 9.7 ps
     - 263.8, 13.0 and 6.2 ps
   * - Sign-off clock slew at TT
     - 26.7 ps
     - 26.1 ps
   * - Sign-off electrical check
     - pass
     - fail, see below

Four placements
---------------

One placement cannot tell the two trees apart on setup and hold, so each tree
was also built on three more placements, drawn with ``GLOBAL_PLACEMENT_ARGS =
-random_seed N`` (N from 2 to 4) in a work folder of its own. The planned tree
came out ahead on setup and on hold buffers, and level on hold and overflow.

.. list-table:: Means over four placements, ranges in brackets
   :header-rows: 1

   * - Tree
     - Setup slack, final (ps)
     - Hold slack, final (ps)
     - Hold buffers
     - Overflow (edges)
   * - stock
     - +65.5 (+34.9 to +85.6)
     - +10.4 (+8.6 to +12.6)
     - 3,524
     - 23
   * - planned
     - +97.1 (+57.9 to +129.3)
     - +10.5 (+9.1 to +12.0)
     - 2,534
     - 21

On clock-0's placement an RVT tree of the same cells needed 3,384 hold
buffers, more than the stock tree, and was dropped. Over the four placements
the trunk layers, the leaf size and the choice between ruling only the gate
outputs and ruling every level above the leaves each moved the means by less
than the spread between placements, so they were kept as the plan sets them.
The clock wire resistance (``set_wire_rc -clock``) changed no figure at all,
because the router prices clock wires by the layers that they are routed on.
It is kept for OpenROAD's own estimates.

Scan-enable slew
----------------

Sign-off's electrical check fails clock-1 on one net of the scan-enable tree::

   FAIL  electrical   9 of 13 items passed, 161 s
           fail slew/func/SS: 42 pins over; worst rebuffer674/A 0.522 ns (at most 0.32), rebuffer677/A 0.5218 ns (at most 0.32)

The constraints hold ``scan_en`` at 0 in ``func``, so the flow's timer sees no
edge on that tree and never checks its slew. The repair behind the clock tree
removes buffers (688 in clock-1) without seeing that tree's slew, and in
clock-1 it left one ``INVx2`` driving 24 inverters over 35 x 51 um. The stock
tree is exposed in the same way. With the case analysis lifted, the flow's own
timing shows slew misses on the scan-enable tree in two of the four stock
placements (13 and 174 pins) and in two of the four planned ones (clock-1 and
one other). clock-0 had 4 pins over by less than 1 ps, which sign-off passed.

A trial on clock-1's placement kept the scan-enable tree (448 nets) out of the
repair with ``set_dont_touch`` in the repair step behind the tree. Sign-off's
electrical, slack and clock checks then passed, with +60.1 ps of setup and
+8.7 ps of hold slack. That change is not part of this run.

clock-2: the planned tree with the scan-enable tree kept
---------------------------------------------------------

The repair step behind the tree (``flow/post_cts.tcl``) now walks the
scan-enable tree from the ``scan_en`` port through its buffers and inverters,
448 nets on this placement, and sets them dont-touch for every later repair.
The walk fails the stage if it finds fewer than 100 nets, because it first
missed the ``CKINVDCx16`` inverters that placement had put into the tree and
kept only 2 nets. With the tree kept, the layout of clock-1's placement went
through the ECO stage, which found hold at FF 1.6 ps under the 10 ps margin
after routing and added 823 hold buffers (the stage is described in ECO
runs). The flow's run figures then read::

   setup WNS, slow corner (ps)        49.58
   hold slack, fast corner (ps)       15.50
   global route overflow (tracks)     10
   router violations                  0
   ECO stage                          cells added 823, resized 0, moved 0

Sign-off's timing and clock groups passed (``signoff run
signoff/olm_slice.toml --only timing,clocks``, SIGNOFF PARTIAL with the rest not
run)::

   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  clocks       10 of 10 items passed, 542 s
   figures: period_ns=1.1765 setup_slack_ns=0.060096 hold_slack_ns=0.014666 ...

``make check-clocks`` read an insertion delay of 280.4 to 294.0 ps at SS, a
spread of 13.6 ps, and every gated branch within 2.1 ps of the ungated
registers. The planned tree is kept: it halves the spread, takes 40 ps off the
insertion delay, starts hold repair from a smaller miss with fewer buffers, and
leaves setup inside the range that placement alone moves it by. On this
placement setup slack is 35 ps lower than with the stock tree and hold slack
1.9 ps higher.

Not checked
-----------

* The whole sign-off run, the hand-off views, the scan shift and four-state
  reset simulations and the equivalence proof were not run on clock-1 or
  clock-2. The release run covers the planned tree.
* The three extra placements per tree went through the layout stages only, not
  through the project's checks or sign-off.
* No tree of SLVT buffers and no trunk of buffers placed by script were tried.
* Every setup figure rests on the SRAM's typical-only Liberty and is an
  estimate.
