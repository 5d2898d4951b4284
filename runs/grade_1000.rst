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

Not checked
-----------

* g1000-1 was judged by the flow's timer and the clock check only.
* The correlation of the flow with sign-off was measured on the release 1.1
  database for 40 endpoints, and on the grade only at the worst setup and hold
  slack.
