Release 2.0 runs
================

Release 2.0 is release 1.1 laid out again at 1000 ps. Every run below starts from
the patched 1.1 sources that ``make eco-source`` writes, with the design file and
functional constraints that ``make grade-source`` derives from 1.1's by the period
alone. The floorplan, pin, grid and M7 scripts are those of 1.0. Layout slacks are
from the flow's own timer on OpenRCX parasitics (``CORRELATED_RC=1``, Timing
correlation against sign-off), which read within 0.3 ps of sign-off on both layouts
that were signed off.

Synthesis at 1000 ps
--------------------

The 1.0 script ran on the patched sources with the grade's constraints, the same
register policy and the same 5% of extra late derate. Each row is one synthesis
of the same sources. The slack is synthesis's own layout estimate on the worst
path between registers or SRAMs; the estimate misses the clock by 11 to 16 ps in
every row only on the register-to-port paths of the request ready and grant
outputs, whose port budgets it counts without the clock tree.

.. list-table::
   :header-rows: 1

   * - Effort, leakage price
     - Cells
     - LVT, SLVT logic cells
     - SLVT share
     - Estimated slack, internal (ps)
   * - medium, 0.04
     - 36,664
     - 10,039, 3,543
     - 9.67%
     - +18.8
   * - medium, 0.02
     - 36,457
     - 9,943, 4,207
     - 11.54%
     - -13.1
   * - medium, 0.01
     - 35,985
     - 9,163, 4,476
     - 12.44%
     - +2.0
   * - high, 0.04 (kept)
     - 34,468
     - 13,703, 1,348
     - 3.91%
     - +38.0

A lower leakage price bought SLVT cells but no slack, because the worst paths
were already on LVT. Effort high rebuilt the bank logic with fewer, faster cells
and moved it to LVT, so it was kept, with the 1.0 leakage price of 0.04. It took
44 s against 9 s at medium. ``scripts/unit_cells.py`` places the kept netlist's
faster cells by unit::

   unit                                   cells registers   area_um2    LVT   SLVT
   bank request queues                    11731      3560     1837.6   5254    272
   bank grant FIFOs                        3658       792      461.5   1713    229
   bank modify steps                      10261      1568     1200.5   3829    429
   bank SRAM address and write data        1275         0       94.6     72     34
   bank clock gates and enables             110         8       10.0     48     31
   bank clear, live count and events       1775       200      198.3    754    114
   request ports                           1229       468      192.7    545     16
   hash units                              1496       236      204.7    465     29
   grant crossbar                          1660       165      166.9    499    159
   configuration                           1094       277      150.0    442     12
   total                                  34468      7291    15541.0  13703   1348

The bank modify steps hold a third of the SLVT cells, and the grant FIFOs and
crossbar another quarter. The layout's repair later gave most of the LVT back to
RVT where the slack allowed it (g1000-2 below).

g1000-0: first layout
---------------------

The 1.0 flow on the new netlist, with the correlated extraction in the ECO stage
and the final report. Timing met at once: +57.7 ps of setup at SS and +11.8 ps of
hold at FF in the flow, and ``signoff run --only slack,electrical,clocks,sdc,parasitics``
read +58.0 ps and +11.8 ps and passed. The worst path at sign-off ran from the
request input ``req0_valid`` to port 0's ``count`` register.

The clock check failed the grade's bound on the mean register arrival. The tree
on the new placement came out 14.6 ps faster than 1.1's at SS::

   check_clocks: pass 7291 registers and SRAMs, insertion 261.5 to 281.1 ps, mean 271.3 ps, skew 19.6 ps
   check_clocks: FAIL mean 271.3 ps, -14.6 ps from the reference layout's 285.9 ps: over 10 ps
   check_clocks: pass mean 159.5 ps, -5.9 ps from the reference layout's 165.4 ps

The chip balances its clock to 1.1's mean arrival, so the grade's port budgets
would have moved by 15 ps. The fix puts one buffer (``BUFx4f`` in LVT) between
the clk port and the tree's root after the tree is built
(``flow/post_cts_grade.tcl``). It adds the same delay to every sink, about 14 ps
at SS and 8 ps at FF, and leaves skew and reg-to-reg slack alone.

g1000-1: clock root delay
-------------------------

The means moved to -1.2 ps (SS) and +2.2 ps (FF) from 1.1's, and the check
passed. Setup fell to +24.9 ps in the flow. The worst path now ran from a bank's
``modify_op`` register through a chain of RVT ``OR3x1`` cells that repair had
rebuilt::

   Startpoint: g_bank[5].u_bank.modify_op[0]$_DFFE_PP_
   Endpoint: g_bank[5].u_bank.result_entry[123]$_DFFE_PP_
   ... remap6038/Y (OR3x1_ASAP7_75t_R) ... remap6258/Y (OR3x1_ASAP7_75t_R)
                                    24.93   slack (MET)

The new buffer changed the tree, and with it where timing repair behind the tree
stopped. That repair aims at zero slack on the placement estimate, which reads up
to 65 ps optimistic against sign-off on this block (Timing correlation against
sign-off, section Estimates), and it sizes non-critical cells down to RVT until
the estimate reaches that aim. Global-route repair and the ECO stage then caught
nothing, since their slack was above zero. The fix repeats setup repair behind the
tree with a margin of 25 ps on the estimate (``SETUP_SLACK_MARGIN``), then
legalizes.

g1000-2: setup margin behind the tree
-------------------------------------

Setup came back to +59.7 ps in the ECO stage and +61.5 ps in the final report, with
nothing left to repair. The layout settings are now part of the stage stamps
(``FLOW_SETTINGS``), and a full rebuild from the floorplan with the margin also at
the floorplan and placement repairs gave the same slacks and cell changes. At
sign-off the worst setup path runs from bank 0's SRAM read data into its
``result_entry`` register, the path that the threshold-voltage plan aimed at. The whole sign-off run
on it (build ``g1000_2``) passed 29 checks and failed only the record, which had
no row for the grade yet::

   PASS  slack        36 of 36 items passed, 170 s
   PASS  frozen       4 of 4 items passed, 147 s
   PASS  drc          3 of 3 items passed, 993 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=83.287 period_ns=1 setup_slack_ns=0.06269 hold_slack_ns=0.01209 ...

The project's own checks all passed on it: views with 13 read-back sessions, pins
equal to 1.1's (417), scan shift through 8 chains of 910 and 911 flops, four-state
reset, clocks (means -0.9 ps and +2.3 ps from 1.1's, SRAM clock pins -3.6 to
+2.5 ps from the registers' mean), M7 groups, cell report (SLVT 1.74%, no removed
cell), floorplan, and SRAM margins (+62.7 ps launched, +154.8 ps captured).

.. list-table::
   :header-rows: 1

   * - Figure
     - g1000-0
     - g1000-1
     - g1000-2
   * - Setup at SS, flow (ps)
     - +57.7
     - +24.9
     - +59.7
   * - Setup at SS, sign-off (ps)
     - +58.0
     - not run
     - +62.7
   * - Hold at FF, flow and sign-off (ps)
     - +11.8, +11.8
     - +12.9, not run
     - +12.1, +12.1
   * - Mean register arrival at SS and FF against 1.1 (ps)
     - -14.6, -5.9 (FAIL)
     - -1.2, +2.2
     - -0.9, +2.3
   * - Logic cells, LVT, SLVT
     - 41,434, 2,865, 463
     - not counted
     - 41,515, 4,091, 721
   * - Hold buffers
     - 2,708
     - not counted
     - 2,666

.. image:: olm_slice_1000_final.png

``olm_slice_1000_final.png`` is the routed layout of g1000-2 (``make
layout-picture`` on the grade's final DEF).

The view read-back first failed on g1000-2, in the three SPEF sessions, with a
warning that the script itself raised: the grade's timing netlist has full adders
whose carry output has no net, and a pin without a net reads back as the net
``NULL``, which the load count then queried. The script now skips such a pin as
it did an empty list.

g1000-2 recorded
----------------

A second whole run on g1000-2 with ``--record`` wrote the grade's 17 figures to
``runs/signoff.csv``, equal to those of the first run, but failed drc and lvs::

   fail gds/cells: 65173 cells differ between the GDS and the database: FILLER_0_1256 (DECAPx10_ASAP7_75t_L) is not at its place in the GDS, ...
   SIGNOFF FAIL olm_slice_1000 (not signed off): 27 passed; failed: drc, lvs

A minute after the run had read the DEF, ``make layout-picture`` was called with
the grade's build folder but without the grade's other settings. Its stages
then saw 1.0's stamps, which were newer than the grade's clock tree database,
and redid the clock tree, routing, ECO and final stages there with 1.0's
settings, so the GDS that drc and lvs read later no longer matched the DEF. A
build folder now records the stamps that built it and refuses stages with any
other set::

   flow: FAIL /work/main/build/grade/flow was built by the stages 'grade_flow_ flow/correlated_rc.tcl flow/post_cts_grade.tcl', not 'flow_ '

The grade's folder was removed and rebuilt from synthesis with ``make
grade-final``. The ECO summary (+59.66 ps setup at SS, +12.11 ps hold at FF)
and the 114,258 components of the final DEF came out as in g1000-2. The figures
that the run recorded come from the database that it read at its start, the
g1000-2 layout, and the release run compares them.

release-2.0: the release run
----------------------------

``make release`` ran on a clean checkout of commit 5605706 with an empty
``build/``, in 72 minutes. It built releases 1.0, 1.1 and 2.0 from synthesis,
signed off all three with the release bars, compared each record, and ran every
step of the project's own on the three layouts::

   SIGNOFF PASS olm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=34460 ... cell_area_um2=5640.2 wire_length_um=4.402e+05 power_mw=83.287 period_ns=1 setup_slack_ns=0.06269 hold_slack_ns=0.01209 ...
   SIGNOFF PASS olm_slice_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: 2.0-views PASS
   signoff: 2.0-compare-views PASS
   signoff: 2.0-signoff-run PASS
   signoff: 2.0-scan-sim PASS
   signoff: 2.0-xcheck PASS
   signoff: 2.0-check-clocks PASS
   signoff: 2.0-check-m7 PASS
   signoff: 2.0-cell-report PASS
   signoff: 2.0-check-floorplan PASS
   signoff: 2.0-sram-margins PASS
   signoff: 2.0-run-figures PASS
   signoff: PASS

The grade's layout, figures and own checks came out as in g1000-2: +62.7 ps of
setup at SS and +12.1 ps of hold at FF, 83.3 mW, IR drop 0.95%, clock means
-0.9 ps and +2.3 ps from 1.1's, SLVT 1.74%, SRAM margins +62.7 ps and +154.8 ps,
417 pins equal to 1.1's, 13 read-back sessions passed. Its drc check drew the same
63 windows as in g1000-2. Sign-off's lock check was not applicable in that
checkout, as in the release runs of 1.0 and 1.1; ``signoff lock`` passes in the
working copy. Releases 1.0 and 1.1 gave their recorded
figures again.

DRC draws on the grade
----------------------

Sign-off's drc check ran the deck on its release draw of 63 windows in the whole
run on g1000-2, and ``signoff run signoff/olm_slice_1000.toml --only drc --seed N``
ran it on seeds 2 and 3, each with its own ``--out`` and 2 threads, beside the
release run. Neither found a violation. ``scripts/drc_windows.py --names --map``
placed the windows of the three draws; draw 1 is the release draw, 2 and 3 the
seeds.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows not in an earlier draw
     - DRC violations
     - Markers of the 13 stock rules, not judged
     - Time (s)
   * - g1000-2 (no seed)
     - 63
     - 0
     - 46,012
     - 993
   * - seed 2
     - 27
     - 0
     - 45,527
     - 1,316
   * - seed 3
     - 22
     - 0
     - 46,860
     - 1,369

The three draws covered 112 of the 315 windows together. The release draw on
this layout is not that of 1.0 and 1.1 (it holds ``c04r03``, ``c07r15``,
``c11r07`` and ``c11r11`` in place of ``c05r11``, ``c07r04``, ``c10r03`` and
``c14r05``), since the draw
follows the layout. Its windows::

   c00r07 c00r08 c00r17 c01r09 c01r10 c01r11 c02r09 c02r10
   c03r02 c03r04 c03r05 c03r06 c03r07 c03r09 c03r10 c03r11
   c03r12 c03r16 c03r17 c04r03 c04r05 c04r06 c04r07 c04r08
   c04r13 c04r15 c04r17 c05r08 c05r09 c05r10 c06r09 c06r10
   c07r05 c07r06 c07r07 c07r10 c07r12 c07r15 c08r10 c09r07
   c10r04 c10r05 c10r07 c10r10 c10r11 c10r15 c11r06 c11r07
   c11r09 c11r10 c11r11 c11r14 c12r09 c12r10 c12r11 c13r07
   c13r09 c13r10 c13r11 c14r06 c14r07 c14r11 c14r13

The windows by the first draw that checked them::

   drc_windows: first run to cover each window, north up, '.' never
          0 1 2 3 4 5 6 7 8 9 0 1 2 3 4
      r20 . . . . . . . . . . . . . . .
      r19 . . . . . . . . . . . . . . .
      r18 . . . 2 . . . . . . . . . . .
      r17 1 . . 1 1 . . . . . 2 . . . .
      r16 . . . 1 2 . . 2 . . 2 3 . . .
      r15 . . . . 1 . . 1 . . 1 3 . . .
      r14 2 . . . . 2 . 3 . . 2 1 . . 3
      r13 2 . . 2 1 . . 2 . . 3 3 . . 1
      r12 2 . . 1 3 . . 1 . . 3 . . . 2
      r11 . 1 3 1 3 2 . 3 . 3 1 1 1 1 1
      r10 3 1 1 1 2 1 1 1 1 3 1 1 1 1 2
      r09 . 1 1 1 . 1 1 3 2 . 2 1 1 1 3
      r08 1 . . 2 1 1 . . 2 . 3 . . . 2
      r07 1 . . 1 1 . . 1 . 1 1 1 . 1 1
      r06 3 . . 1 1 . . 1 . . 2 1 . . 1
      r05 . . . 1 1 . . 1 . . 1 2 . . .
      r04 . . 2 1 . . . 3 . . 1 2 . . .
      r03 . . . 3 1 . . . . . . . . . .
      r02 . . . 1 2 . . . . . . . . . 3
      r01 . . . . 2 . . . . . . . . . .
      r00 . . . . . . 3 . . . . . . . .
   drc_windows: 112 of the die's 315 windows covered

Not checked
-----------

* g1000-1 was judged by the flow's timer and the clock check only.
* DRC ran on 112 of the grade's 315 windows over three draws, so 203 were never
  checked.
* The correlation of the flow with sign-off was measured on the release 1.1
  database for 40 endpoints, and on the grade only at the worst setup and hold
  slack.
