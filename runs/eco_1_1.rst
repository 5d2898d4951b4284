Release 1.1 ECO runs
====================

Release 1.1 adds BANK_STATUS as a functional ECO on the routed database of
release 1.0 (Liger-OLM release 1.1). Each run below is ``make eco-final``
followed by ``signoff run signoff/olm_slice_1_1.toml`` at 8 threads, on the
layout that release 1.0's flow rebuilt unchanged. Sign-off's figures come from
its ``frozen`` check, against the 1.0 final DEF, and from its timing at SS
and FF. The flow's figures come from ``make eco-figures``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release-1.0
     - eco11-0
     - eco11-1
   * - Patch: cells of the new cones, swept cells (estimate)
     -
     - 295, 186
     - 184, 176
   * - Cells added (sign-off, goal at most 590)
     -
     - 323
     - 213
   * - Cells removed (goal at most 372)
     -
     - 185
     - 176
   * - Start cells resized, moved
     -
     - 5, 1
     - 23, 5
   * - Nets rerouted (goal at most 1,290)
     -
     - 1,515
     - 1,223
   * - Setup at SS, sign-off (ps)
     - +60.1
     - +58.7
     - +60.1
   * - Setup at SS, the flow's final report (ps)
     - +49.6
     - +19.0
     - +20.2
   * - Hold at FF, sign-off (ps)
     - +14.7
     - +14.7
     - +14.7
   * - Global-route overflow, functional ECO and repair (tracks)
     - 10 (full route)
     - 19, 1
     - 21, 3
   * - Router and DRC violations
     - 0
     - 0
     - 0
   * - Sign-off verdict
     - PASS
     - FAIL (frozen, goals, bench)
     - PASS

eco11-0: first functional ECO
-----------------------------

The patch compared the routed 1.0 netlist with the synthesis of the patched
RTL. Of 8,539 endpoints, 26 changed: the 25 bits of the configuration reply
word that a read of 0x03 changes, and the configuration unit's own protocol
event. No endpoint outside the configuration unit differed in 8,192 random
cycles, and sign-off's equivalence check later proved all 7,291 registers
equal to the new synthesis. The stage added 295 cells, swept 185, and routed
696 nets without a violation. Before repair, setup at SS was -1,466 ps with
218 slew violations, since the new cells were unsized and drive wires from
every bank. The 1.0 timing ECO stage then brought setup to +19.0 ps in the
flow, with 28 buffers and 86 cells sized up.

Sign-off failed three checks::

   FAIL  frozen       5 of 6 items passed, 202 s
           fail placement: 186 changes: _39638_ (removed), _64932_ (removed), _64934_ (removed), ...
   FAIL  bench        10 of 15 items passed, 449 s
           fail run/test=config: BENCH FAIL, after: MISMATCH at cycle 465: unexpected reply CONFIG thread 8 data 0x0000 on grant port 0
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 1515 (at most 1290)

The placement failure lists the swept cells and one register of port 0's read
pointer that the repair sized up, and both are expected: they went under
``[frozen] except``. The bench was still the 1.0 bench, which takes 0x03 as an
unknown register, so it shows the change at the ports. The patched bench came
next.

The goal on rerouted nets was missed. 606 of the 1,515 were existing nets whose
wires alone changed, which the router rips up around the new wires. The cause
of the size was the patch: synthesis of the patched RTL restructured the
configuration unit, so few of its nets matched the routed netlist by structure,
and whole read-data multiplexers were copied where only a leg of each changed.

eco11-1: reuse of nets proved equal
-----------------------------------

``scripts/eco_cones.py`` now looks, for each net of the new cones without a
structural match, for a net of the routed netlist that simulates alike over
the same 8,192 random cycles, and proves the pair equal with the SMT solver
before it reuses the net. 153 pairs simulated alike and 90 were proved. The
patch fell to 184 cells, the stage swept 176 and routed 470 nets, and the
repair added 29 buffers, sized 76 cells and rerouted 243 nets. Sign-off's
count of rerouted nets fell to 1,223, under the goal of 1,290, and the run,
with the patched bench, passed::

   PASS  frozen       7 of 7 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 1005 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals were set at twice the estimate of eco11-0's patch, before any layout
ran, and were left as they were. The eco11-1 patch estimates 184 cells added,
176 removed and 438 nets touched, so its own doubled estimate would be 368, 352
and 876: the layout meets the first two, and its 1,223 rerouted nets would miss
the third, because of the router's collateral reroutes (about 600 nets).

release-1.1: the release run
----------------------------

``make release`` ran on a clean clone of commit af7ecb4 with an empty ``build/``,
at 8 threads for synthesis, layout and sign-off, and took 40.6 minutes. It rebuilt
release 1.0, whose sign-off with the release bars passed and equalled its record
(19 of 19 figures), then rebuilt the ECO, which gave the figures of eco11-1 again,
and signed off release 1.1 with the release bars::

   PASS  frozen       7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  drc          3 of 3 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 895 s
           note: survivor 108 (control): ...rtl/olm_req_xbar.sv:32: '!found && requests[p] && 2'(p) > last' stuck at 1 ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS olm_slice_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every step of the project's own passed on both layouts::

   signoff: views PASS
   signoff: signoff-run PASS
   signoff: scan-sim PASS
   signoff: xcheck PASS
   signoff: check-clocks PASS
   signoff: check-m7 PASS
   signoff: cell-report PASS
   signoff: check-floorplan PASS
   signoff: run-figures PASS
   signoff: 1.1-views PASS
   signoff: 1.1-compare-views PASS
   signoff: 1.1-signoff-run PASS
   signoff: 1.1-scan-sim PASS
   signoff: 1.1-xcheck PASS
   signoff: 1.1-check-clocks PASS
   signoff: 1.1-check-m7 PASS
   signoff: 1.1-cell-report PASS
   signoff: 1.1-check-floorplan PASS
   signoff: 1.1-eco-figures PASS
   signoff: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0
     - release 1.1
   * - Setup at SS, hold at FF (sign-off)
     - +60.1 ps, +14.7 ps
     - +60.1 ps, +14.7 ps
   * - Shift setup at SS
     - +6,518 ps
     - +6,514 ps
   * - IR drop, power at TT
     - 0.70%, 76.9 mW
     - 0.70%, 76.9 mW
   * - ECO: cells added, removed, resized, moved; nets rerouted
     -
     - 213, 176, 23, 5; 1,223
   * - Clock skew at SS, insertion (own check)
     - 13.6 ps, 280.4 to 294.0 ps
     - 15.0 ps, 280.4 to 295.4 ps
   * - Logic cells of the final netlist, SLVT share
     - 44,362, 1.05%
     - 44,399, 1.15%
   * - Fill, decap and tap cells
     - 73,296
     - 73,309
   * - Scan chains (own check)
     - 8, 910 or 911 flops, 2, 5 and 7 inverting
     - the same
   * - M7: open tracks of the abstract
     - 775 of 2,311
     - 775 of 2,311
   * - DRC: windows, violations, stock markers not judged
     - 63 of 315, 0, 43,243
     - 63 of 315, 0, 43,955
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100% of 379 lines and 159 branches
     - 100% of 382 lines and 160 branches
   * - Views read back
     - 13 sessions
     - 13 sessions, pins equal to 1.0's

Both sign-offs of the run checked the same 63 DRC windows, which are also the
windows of the release-1.0 run (Sign-off runs, section release-1.0 DRC on four
more draws). ``scripts/drc_windows.py --names --markers`` on the folders of 1.1
and then of 1.0 named them::

   drc_windows: build/signoff/olm_slice_1_1: 63 places agree with their markers, 0 windows have none
   drc_windows: build/signoff/olm_slice_1_1: 63 windows, 63 not in an earlier run
   drc_windows: build/signoff/olm_slice_1_1: names
      c00r07 c00r08 c00r17 c01r09 c01r10 c01r11 c02r09 c02r10
      c03r02 c03r04 c03r05 c03r06 c03r07 c03r09 c03r10 c03r11
      c03r12 c03r16 c03r17 c04r05 c04r06 c04r07 c04r08 c04r13
      c04r15 c04r17 c05r08 c05r09 c05r10 c05r11 c06r09 c06r10
      c07r04 c07r05 c07r06 c07r07 c07r10 c07r12 c08r10 c09r07
      c10r03 c10r04 c10r05 c10r07 c10r10 c10r11 c10r15 c11r06
      c11r09 c11r10 c11r14 c12r09 c12r10 c12r11 c13r07 c13r09
      c13r10 c13r11 c14r05 c14r06 c14r07 c14r11 c14r13
   drc_windows: build/signoff/olm_slice: 63 places agree with their markers, 0 windows have none
   drc_windows: build/signoff/olm_slice: 63 windows, 0 not in an earlier run
   drc_windows: 63 of the die's 315 windows covered

The 1.1 layout has therefore had 63 of its 315 windows checked, and the seeded
draws of 1.0 were not run on it. The 184 cells of the functional patch lie in
30 windows, and 162 of them in the 18 of those that were checked (cell origins
in the ECO's final DEF).

Not checked
-----------

* Endpoints outside the configuration unit are compared by random simulation
  only in the patch script. Sign-off's ``equiv`` check proves the whole ECO
  netlist equal to the new synthesis.
* ``tools/eco_figures.sh`` was seen to fail on the 1.0 flow's logs, which have
  no functional ECO stage. ``make eco-functional-case`` runs the functional ECO
  on the 1.0 database with M3 blocked in a 4 um square over routed wires: the
  stage reports 853 DRC violations, fails and saves nothing. ``make
  compare-views`` was seen to fail on an abstract with one pin block changed,
  and ``scripts/drc_windows.py`` on a wrong window grid, an empty window GDS
  and a window beside the report of another (Sign-off runs, section
  release-1.0 DRC on four more draws).
* DRC ran on 63 of the 315 windows of the 1.1 layout. The 22 patch cells in
  the 12 unchecked windows, and the rerouted nets outside the checked windows,
  were checked only by the ECO stages' own DRC.
