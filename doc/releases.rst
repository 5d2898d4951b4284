Liger-OLM release history
=========================

Release 1.0 is the block at the specification's 850 MHz. Release 1.1 adds the
read-only register BANK_STATUS, which shows the poisoned and live banks, as a
functional ECO on the routed layout of release 1.0. Release 2.0 is a 1.0 GHz speed
grade of release 1.1, laid out again from synthesis on with the same function,
abstract and pins. Release 2.1 is the grade's tape-out base: release 2.0 laid out
again with 48 groups of spare cells, so that a later fix can be made in the metal
layers alone. Release 2.2 is the first such fix: the read-only register REVISION
(0x08, reads 0x0202), wired from 11 of release 2.1's spare gates in M1 to M5 and V1
to V4, with every cell, the clock tree and the upper masks of 2.1 kept. Release 3.0
is the grade's power respin: clock gates in the RTL, a new layout from synthesis on
with 2.1's spare step, REVISION reading 0x0300, and the abstract, pins and timing
targets of 2.2, at 73.6 mW against 83.2 mW. Release 3.1 is release 3.0 with the
take-over margin, laid out anew: an idle entry at age 2 is taken over only once the
first 4,096 cycles of the epoch have passed, so a flow that keeps the engines'
deadlines never loses its entry as it can on every earlier release, and REVISION
reads 0x0301.

Every release is rebuilt and signed off by ``make release`` beside the later
ones, so each release's layout and figures stay reproducible from the
repository.


Targets and results by release
------------------------------

The figures of release 1.0 come from the run release-1.0, ``make signoff`` from a
clean checkout of commit 62c58cd with an empty ``build/`` (Sign-off runs, section
release-1.0). Those of release 1.1 come from the run release-1.1, ``make release``
from a clean checkout of commit af7ecb4 with an empty ``build/``, which rebuilt
release 1.0 unchanged and signed off both layouts with the release bars (Release 1.1
ECO runs, section release-1.1). Those of release 2.0 come from the run release-2.0,
``make release`` from a clean checkout of commit 5605706 with an empty ``build/``,
which rebuilt and signed off releases 1.0, 1.1 and 2.0 (Release 2.0 runs, section
release-2.0). Those of release 2.1 come from the run release-2.1, ``make release``
from a clean checkout of commit 61ab22e with an empty ``build/``, which rebuilt and
signed off releases 1.0, 1.1, 2.0 and 2.1 with their records compared (Release 2.1
runs, section release-2.1), and its DRC coverage from twelve further draws on the
same layout. Those of release 2.2 come from the run release-2.2, ``make release``
from a clean checkout of commit 129b02b with an empty ``build/``, which rebuilt and
signed off releases 1.0, 1.1, 2.0, 2.1 and 2.2 with their records compared, the
first four to their earlier final DEFs (Release 2.2 runs, section release-2.2), and
its DRC coverage from four further draws on the same layout. The run release-2.2b
repeated ``make release`` on a clean checkout of commit 0d939ab, the last commit
that changes a script, and rebuilt the same five final DEFs with the same figures
(Release 2.2 runs, section release-2.2b). Each run ended with SIGNOFF PASS for every
release that it signed off, and every check of the project's own passed. The figures
of release 3.0 come from the run p30-6 on commit 9f80f91: its layout, its whole
sign-off run with ``--record`` (SIGNOFF PASS) and the project's own checks on it
(Release 3.0 runs). The run release-3.0b, ``make release`` from a clean checkout of
commit a1486b7, which changes the view comparison and no layout, rebuilt all six
releases to the same final DEFs and figures, ended with SIGNOFF PASS and its record
compared for each of them, and passed every one of its 75 steps. The port arcs by
port group come from its view comparison, and the split of each port's path (run
arcs-1) from ``make respin-port-arcs`` on the same layouts. The 2.2 power figures in
the 3.0 rows come from the run power-2.2 on the release-2.2 layout. The figures of
release 3.1 come from the run t31-6, built in a working tree from commit 3268882:
its layout, its whole sign-off run with ``--record`` (SIGNOFF PASS) and the
project's own checks on it, signed off again with the release bars and the
record compared by the run t31-6b on commit 7dabc18's sources (Release 3.1
runs). The run release-3.1, ``make release`` on a clean checkout of 3268882,
rebuilt all seven releases to their earlier final DEFs and signed off 1.0 to 3.0
with the release bars, but failed 3.1's record check, which that commit could
not yet meet. Figures that involve an SRAM rest on
its typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 11 11 10

   * - Target
     - Limit or goal
     - release-1.0
     - release-1.1
     - release-2.0
     - release-2.1
     - release-2.2
     - release-3.0b (p30-6)
     - t31-6
   * - Core clock at SS, 0.63 V, 100 C, with 5% OCV and 35 ps uncertainty
     - 850 MHz (1176.5 ps), setup slack at least 0
     - +60.1 ps
     - +60.1 ps
     - 1.0 GHz (1000 ps): +62.7 ps
     - 1.0 GHz: +56.7 ps
     - 1.0 GHz: +47.0 ps
     - 1.0 GHz: +66.8 ps
     - 1.0 GHz: +65.5 ps
   * - Hold at every corner, 8 ps uncertainty
     - slack at least 0
     - +14.7 ps (FF)
     - +14.7 ps (FF)
     - +12.1 ps (FF)
     - +11.1 ps (FF)
     - +11.1 ps (FF)
     - +15.5 ps (FF)
     - +15.7 ps (FF)
   * - Scan shift clock
     - 100 MHz
     - +6,518 ps setup at SS
     - +6,514 ps setup at SS
     - +6,604 ps setup at SS
     - +6,602 ps setup at SS
     - +6,602 ps setup at SS
     - +6,632 ps setup at SS
     - +6,615 ps setup at SS
   * - Sustained operations per cycle, uniform locks
     - at least 3.0
     - 3.13 that took effect, 3.07 with flow turnover
     - 3.13, 3.07
     - 3.13, 3.07
     - 3.13, 3.07
     - 3.13, 3.07
     - 3.13, 3.07
     - 3.13, 3.07
   * - Release to next grant, uncontended
     - at most 9 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
   * - Outline
     - 1.4:1 (1.386 to 1.414), from 53% utilization
     - 147.96 x 206.28 um die, 1.394
     - the same outline
     - the same outline
     - the same outline
     - the same outline
     - the same outline
     - the same outline
   * - Die area (goal ``die_area_um2``, the outline held from RTL freeze)
     - at most 30,522 um2
     - 30,521 um2
     - 30,521 um2
     - 30,521 um2
     - 30,521 um2
     - 30,521 um2
     - 30,521 um2
     - 30,521 um2
   * - Routing layers
     - signals M1 to M7, M8 and M9 for supplies
     - signals M2 to M7
     - signals M2 to M7
     - signals M2 to M7
     - signals M2 to M7
     - signals M2 to M7, the fix on M2 to M5
     - signals M2 to M7
     - signals M2 to M7
   * - M7 reservation
     - a third of the M7 tracks in groups, nothing of the block inside
     - 776 of 2,312 tracks (0.336), no shape inside, open in the abstract
     - the same
     - the same
     - the same
     - the same
     - the same
     - the same
   * - Static IR drop per rail, 5 mW per SRAM
     - at most 3%
     - 0.70% (block share, fed at its M9 pins)
     - 0.70%
     - 0.95% (VDD), 0.93% (VSS)
     - 0.69% (VDD), 0.69% (VSS)
     - 0.69%
     - 0.58% (VDD), 0.54% (VSS)
     - 0.76% (VDD), 0.64% (VSS)
   * - Removed cells in the final netlist, fill and hold buffers included
     - none
     - 0 of 117,666 placed instances
     - 0 of 117,716 placed instances
     - 0 of 114,258 placed instances
     - 0 of 112,884 placed instances
     - 0 of 112,884 placed instances
     - 0 of 117,599 placed instances
     - 0 of 116,898 placed instances
   * - SLVT share of logic cells
     - at most 28%
     - 1.05%
     - 1.15%
     - 1.74%
     - 1.29%
     - 1.29%
     - 4.41%
     - 1.81%
   * - Clock skew at SS (project check)
     - no limit in the specification
     - 13.6 ps
     - 15.0 ps
     - 20.7 ps
     - 26.1 ps
     - 26.0 ps
     - 29.2 ps
     - 35.2 ps
   * - Cells at synthesis
     - about 50,000 (estimate)
     - 36,251 (section Size)
     - 36,044
     - 34,460 at 1000 ps
     - 34,460 (the grade's netlist)
     - 36,077 at 1000 ps (the fix's reference)
     - 36,474 at 1000 ps, 139 clock gates
     - 34,693 at 1000 ps, 139 clock gates
   * - DRC, LVS, routing
     - clean
     - 0 violations in 63 of 315 DRC windows (128 over five draws), LVS by
       tracing, the kit has no deck
     - 0 violations in 63 windows
     - 0 violations in 63 windows (112 over three draws)
     - 0 violations in 63 windows (172 over 13 draws)
     - 0 violations in 63 windows (129 over five draws, every window with changed wiring)
     - 0 violations in 63 windows (174 over 13 draws)
     - 0 violations in 63 windows (171 over 13 draws)
   * - Coverage, lines and branches
     - at least 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 95% (the no-load arms of gated registers)
     - 100%, 95%
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20 (108 proved equivalent in this run)
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20 (19 of 20 in release-3.0b, the round-robin mutant
       as 102)
     - 30 of 30, 20 of 20 (19 of 20 in t31-6b, the round-robin mutant as 102)
   * - ECO cells added (goal ``cells_added``)
     - at most 590, twice the first patch's estimate
     -
     - 213
     -
     -
     -
     -
     -
   * - ECO cells removed (goal ``cells_removed``)
     - at most 372
     -
     - 176
     -
     -
     -
     -
     -
   * - ECO nets rerouted (goal ``nets_rerouted``)
     - at most 1,290
     -
     - 1,223
     -
     -
     -
     -
     -
   * - Pins, outline, clock tree and placement against 1.0 (frozen)
     - kept, exceptions listed
     -
     - kept, with 181 listed exceptions (176 swept cells, 5 cells sized up and moved)
     - pins, pin order and outline kept against 1.1
     - pins, pin order and outline kept against 2.0
     - ports, clock tree, placement, base layers, pins, pin order, outline and
       V5 to V9 kept against 2.1
     - ports, pins, pin order and outline kept against 2.2
     - ports, pins, pin order and outline kept against 3.0
   * - Mean register clock arrival at SS and FF against 1.1's (project check)
     - within 10 ps
     -
     - 285.9 ps, 165.4 ps
     - -0.9 ps, +2.3 ps
     - +6.0 ps, +5.6 ps
     - +6.1 ps, +5.6 ps
     - -7.1 ps, -2.5 ps (reported)
     - +4.9 ps, +5.5 ps (reported)
   * - Power at TT, workload activity
     - reported
     - 76.9 mW
     - 76.9 mW
     - 83.3 mW at 1.0 GHz (leakage 1.04 mW)
     - 83.2 mW (standard-cell leakage 10.4 uW)
     - 83.2 mW (standard-cell leakage 10.4 uW)
     - 73.6 mW (standard-cell leakage 23.3 uW)
     - 74.4 mW (standard-cell leakage 15.3 uW)
   * - Spare cells, complete groups (project check)
     - about 770, every group complete
     -
     -
     -
     - 768, 48 of 48
     - 768, 11 used, 661 still tied
     - 768, 48 of 48
     - 768, 48 of 48
   * - Reach from a logic cell to a complete group (project check)
     - at most about 25 um
     -
     -
     -
     - 22.1 um (99th percentile 18.8 um)
     - 22.1 um, as 2.1
     - 22.8 um (99th percentile 19.3 um)
     - 22.8 um (99th percentile 19.9 um)
   * - Metal-only fix: cells added, removed, resized, moved (goals)
     - 0 each
     -
     -
     -
     -
     - 0, 0, 0, 0
     -
     -
   * - Metal-only fix: nets rerouted (goal ``nets_rerouted``)
     - at most 40, twice the 20 nets of the second proved gate list
     -
     -
     -
     -
     - 27
     -
     -
   * - Metal-only fix: spares used, masks changed
     - about 20 to 40 gates, no flip-flop; M1 to M5 and V1 to V4 at most
     -
     -
     -
     -
     - 11 gates; M1 to M5, V1 to V4 (M1 in via pads only)
     -
     -
   * - Metal-only fix: changed paths at SS and FF (project check)
     - setup and hold at least 0
     -
     -
     -
     -
     - +47.0 ps, +37.0 ps
     -
     -
   * - Standard-cell power at TT, ``power_mw - macro_power_mw`` (goal ``cell_power_mw``)
     - at most 16.38 mW, 75% of 2.2's
     -
     -
     -
     -
     - 21.84 mW (power-2.2)
     - 15.72 mW (p30-6)
     - 16.36 mW (t31-6)
   * - SRAM power at TT (goal ``macro_power_mw``)
     - at most 59.39 mW, 2.0 mW below 2.2's
     -
     -
     -
     -
     - 61.40 mW (power-2.2)
     - 57.93 mW (p30-6)
     - 58.06 mW (t31-6)
   * - Total power at TT (``power_mw``)
     - reported
     -
     -
     -
     -
     - 83.24 mW (power-2.2)
     - 73.65 mW (p30-6)
     - 74.42 mW (t31-6)
   * - Clock gates added in the RTL
     - each kept only for a gain in sign-off's power
     -
     -
     -
     -
     -
     - 131 (139 with the bank gates)
     - none (139 with the bank gates)
   * - Port registers' mean clock arrival at SS and FF against 1.1's (project check)
     - within 10 ps
     -
     -
     -
     -
     - +3.1 ps, +3.2 ps
     - -8.0 ps, -6.0 ps (p30-6)
     - +4.2 ps, +1.0 ps (t31-6)
   * - Abstract against 2.2's (project check)
     - equal
     -
     -
     -
     -
     -
     - equal: outline, 417 pins, their order, supply pins, 25 open M7 groups
     - equal (held against 3.0's, which equals 2.2's)
   * - Liberty port arcs against 2.2's (project check)
     - reported by port group
     -
     -
     -
     -
     -
     - group means -35.1 to +17.2 ps at SS, every port path within its budget

     - against 3.0's: group means -37.6 to +53.5 ps at SS, every port path within its budget

Sign-off of each release
------------------------

* Release 1.0 is signed off by the run release-1.0 at the specification's targets,
  on the restricted cell list, with the M7 reservation intact and the die-area goal
  met. Its DRC was also run on four more draws of windows, all clean.
* Release 1.1 (BANK_STATUS) is signed off by the run release-1.1 with the release
  bars, on its ECO layout and on the rebuilt layout of 1.0. The ECO met its three
  size goals, kept the pins, outline, clock tree and placement of 1.0 with every
  exception listed, and changed no pin of the abstract. Its views are written and
  read back.
* Release 2.0, the 1.0 GHz grade, is signed off by the run release-2.0 with the
  release bars on a new layout of the 1.1 sources at 1000 ps. It keeps the pins,
  their order and the outline of 1.1, its mean register clock arrival lies within
  3 ps of 1.1's at SS and FF, and its views are written and read back. The flow's
  timer was first correlated with sign-off (Timing correlation against sign-off).
* Release 2.1, the tape-out base, is signed off by the run release-2.1 with the
  release bars, beside releases 1.0, 1.1 and 2.0, on a new layout of the grade with
  768 spare cells in 48 complete groups, every logic cell within 22.1 um of one. It
  keeps the pins, their order and the outline of 2.0, its mean register clock
  arrival lies within 6 ps of 1.1's, and its views and spare report are written and
  read back. Its DRC was run on 13 draws, 172 of the 315 windows, all clean.
* Release 2.2, REVISION as a metal-only fix on the tape-out base, is signed off by
  the run release-2.2 with the release bars, beside releases 1.0, 1.1, 2.0 and 2.1,
  whose final DEFs are those of their release runs. Eleven spare gates of 2.1 are
  wired in, proved equal to the 2.2 synthesis before layout, and only M1 to M5 and
  V1 to V4 change: no cell is added, removed, resized or moved, 27 nets are
  rerouted against a goal of 40, and the frozen check keeps the ports, clock tree,
  placement, base layers, pins, pin order, outline and every layer from V5 up of
  2.1. The changed paths keep +47.0 ps of setup and +37.0 ps of hold, every window
  with changed wiring was drawn by DRC and clean, and the views, spare report,
  used-spare list and mask list are written and read back.
* Release 3.0, the power respin, is built and signed off at the grade's targets
  by the run p30-6 (SIGNOFF PASS, figures recorded), with both power goals met:
  standard cells 15.72 mW against at most 16.38, SRAMs 57.93 mW against at most
  59.39, 73.65 mW in all. Its 131 new clock gates hang from the ungated clock,
  every register keeps its load condition, the bench of 2.2 passes with only the
  REVISION value changed, and the port registers' clock lies within 8 ps of 1.1's.
  The whole abstract is 2.2's, and the chip re-times with 3.0's own views, whose
  port arcs are reported by port group. The run release-3.0b (``make release``,
  clean checkout of a1486b7) signed off all six releases with the release bars and
  compared records, the five earlier ones to their earlier final DEFs, and passed
  all 75 steps. CI passes with the 3.0 function check, synthesis and the view
  comparison's failing cases.
* Release 3.1, the take-over margin, is built and signed off at the grade's
  targets by the run t31-6 (SIGNOFF PASS, figures recorded) and again with the
  release bars by the run t31-6b, with both power goals
  met: standard cells 16.36 mW against at most 16.38, SRAMs 58.06 mW against at
  most 59.39. Its abstract is 3.0's in full, its port registers' clock lies within
  5 ps of 1.1's, and its bench runs the cases of the take-over fault, which fail
  without the mend. CI synthesizes and places it, proves the placed netlist equal
  to the 3.1 RTL and runs the early sign-off.
* No sign-off item is pending, and no locked limit was found to misstate the
  requirements.


Open items in detail
--------------------

Release 3.0's first plan held every Liberty port arc within 10 ps of 2.2's. No
layout built anew can hold that bound (Liger-OLM design review, finding 46), so it
was withdrawn: the view comparison now holds the whole abstract and reports the
port arcs by port group. These items stay open:

* The request crossbar's round-robin mutant (108) is not reliably settled. In the
  run release-3.0b sign-off proved it equivalent on 1.0 and left it surviving on
  1.1, 2.0, 2.1, 2.2 and 3.0 (as mutant 102 of 3.0's draw, where p30-6 caught
  20 of 20). In the run release-2.2b it survived on all five layouts, in the run
  release-2.2 sign-off proved it equivalent on 1.0 and left it surviving on 1.1,
  2.0, 2.1 and 2.2, in release-2.1 it was proved on 1.0, 1.1 and 2.1, and the earlier release
  runs left it surviving on every layout. On release 3.1, as mutant 102, sign-off
  proved it equivalent in run t31-6 and left it surviving in run t31-6b. An
  exhaustive comparison over its 64
  inputs (``make round-robin``) shows that, forced at port 0 or 1, it changes the
  choice only where no port requests, so no output can show it, but that is no
  proof of the mutated netlist, so it stays listed (Verification, section
  Coverage and mutants).
* Verification, section Known weaknesses, lists what is known and not fixed. A seed
  or enable write cannot see a live entry in a bank that holds a poisoned one, and
  from release 1.1 BANK_STATUS shows such a bank but cannot tell a real live entry
  from the poisoned one. An entry left idle without LAST takes one to two epochs
  (and 4,096 cycles from release 3.1) before another flow can take it over, and
  the two-bit idle stamp looks young
  again after 4k epochs. Some queue flops sit in the bank channels. The
  ``+test=config`` round that catches the ``in_flight`` mutant times a reply that the
  interface leaves open. The bench's window for BANK_STATUS reads during traffic is
  wider than the interface's. From release 2.2: software on 2.1 or earlier can only
  learn the release by a read of 0x08, which counts a protocol error; the random
  runs seldom read 0x08; the spare report's limit of 25 um judges complete groups,
  not what is left (it now reports the reach left by kind, 24.3 um at worst for
  NAND2, NOR2, AND2 and OR2 in run spares-left); and
  the mask list counts M1, where only via pads moved.
* The gate list of 2.2 and its cases (``make metal-gates-case``), the DRC windows
  with changed wiring and ``make spare-scan-sim-case`` need the routed 2.1 layout,
  so they run in ``make signoff`` or by hand, not in CI.
* Sign-off's DRC checks a draw of 63 of the die's 315 windows a run. Five draws on
  the release-1.0 layout covered 128, so 187 windows were never checked. The 1.1
  layout was checked in the same 63 windows only, and the 2.0 layout in
  112 windows over three draws. The 2.1 layout, which is taped out, was checked
  in 172 windows over 13 draws, all clean; the 143 never drawn are listed with
  their signal wiring in Release 2.1 runs, section DRC draws on the 2.1 layout.
  The 2.2 layout was checked in 129 windows over five draws, every window with
  changed wiring among them, and 186 were never drawn. The 3.0 layout, the next
  tape-out base, was checked in 174 windows over 13 draws, all clean; the 141
  never drawn are listed in Release 3.0 runs, section DRC draws on the 3.0 layout.
  The 3.1 layout was checked in 171 windows over 13 draws, all clean; the 144
  never drawn are listed in Release 3.1 runs, section DRC draws on the 3.1 layout.
* Every slack, power and IR figure that involves an SRAM rests on its typical-only
  Liberty and is an estimate. Sign-off adds the specification's 5 mW to each SRAM's
  Liberty power, so IR is taken at about 7.3 mW an SRAM at 850 MHz and 7.7 mW at
  1.0 GHz. Liger-OLM integration notes, section SRAM timing margins, gives the
  room in the SRAM's timing. The three SPEF views are equal, because the kit has
  one set of RC rules, and the GDS holds the SRAMs as empty cells.

Release 1.0
-----------

Release 1.0 is commit 62c58cd, signed off by the run release-1.0. The repository
carries no release tag, so each release goes by its commit.
``make views`` (part of ``make signoff``) writes the hand-off views under
``build/views`` from the final database, which rests on the ECO stage, and reads each
one back. Liger-OLM integration notes, section Hand-off views, says how each is made
and what it rests on.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views``
   * - GDS
     - ``olm_slice.gds`` (SRAMs as empty cells, for the chip's merge)
   * - LEF
     - ``olm_slice.lef``, with the reserved M7 groups open
   * - Liberty, ``func`` mode
     - ``olm_slice_ss.lib``, ``olm_slice_tt.lib``, ``olm_slice_ff.lib``
   * - Netlist with the scan chains
     - ``olm_slice_timing.v`` (without physical cells) and ``olm_slice_lvs.v``
       (with fill, decap and tap cells and supplies)
   * - SPEF
     - ``olm_slice_ss.spef``, ``olm_slice_tt.spef``, ``olm_slice_ff.spef``
   * - SDC
     - ``olm_slice_func.sdc``, ``olm_slice_shift.sdc``
   * - Cell report
     - ``olm_slice_cells.txt``: removed cells, SLVT share and physical cells

The sign-off run itself is recorded in Sign-off runs, section release-1.0, with
the report's lines, the project's own checks and the views' sizes.

.. image:: ../runs/olm_slice_overview.png
   :width: 300

The picture shows the final layout of the run release-1.0 without its wiring: the
eight SRAMs in their four facing pairs, the standard cells in the middle band and
the bank channels, the request pins (red, west), the grant pins (green, east), clock,
reset and scan pins (north and south), and the 25 reserved M7 groups as dark stripes
over the whole block. ``runs/olm_slice_final.png`` shows the same layout routed.

Release 1.1
-----------

Release 1.1 is commit af7ecb4, signed off by the run release-1.1. The commits
after it add the run's records and documents, a failing case for the functional ECO
(``make eco-functional-case``), and a Liberty reader shared by two scripts, which
writes the same patch as before. It adds
BANK_STATUS at 0x03 (Liger-OLM interface, section Bank status) and changes nothing
else at the ports. The change is a patch in ``eco/`` that make applies to a copy of
the sources under ``build/eco/src``, and a functional ECO on the routed 1.0 database,
so ``rtl/``, ``tb/`` and the 1.0 scripts are unchanged and ``make`` still rebuilds
release 1.0 first. Liger-OLM release 1.1 describes the flow and how the ECO's goals
were set, and Release 1.1 ECO runs records each ECO run.

The views of release 1.1 are the same set as 1.0's, written from the ECO database to
``build/eco/views`` and read back in 13 sessions. Liger-OLM integration notes,
section Release 1.1, lists what changed from 1.0: the register, 213 cells added and
176 removed, Liberty arcs that moved by up to 5.7 ps, and no pin.

.. image:: ../runs/olm_slice_1_1_eco_cells.png
   :width: 300

The picture marks in red the 184 cells of the functional patch on the release 1.1
layout, most of them around the configuration unit.

Release 2.0
-----------

Release 2.0 is commit 5605706, signed off by the run release-2.0. The commits after
it add the run's records and documents only. It is release 1.1
at 1.0 GHz: the same patched sources, with a design file and functional
constraints that make writes from 1.1's by changing the period alone
(``make grade-source``), synthesized again at 1000 ps and laid out by the 1.0 flow
and scripts under ``build/grade``. Liger-OLM release 2.0 gives its targets,
budgets and clock plan, and Release 2.0 runs records each layout run. Before the
grade's first placement, the flow's timer was correlated with sign-off on the 1.1
database, and the grade's closure steps now extract as sign-off does.

The grade's views are the same set as 1.0's, written to ``build/grade/views`` and
read back in 13 sessions. Liger-OLM integration notes, section Release 2.0, lists
what changes for the chip: Liberty, power, IR drop and the chip's share of it,
SRAM margins and the mean clock arrival against 1.1's.

.. image:: ../runs/olm_slice_1000_final.png
   :width: 300

The picture shows the routed layout of the grade.

Release 2.1
-----------

Release 2.1 is commit 61ab22e, signed off by the run release-2.1. The commits after
it add the run's records and documents only. It is the tape-out base of the 1.0 GHz
grade: the grade's netlist, laid
out by the grade's flow under ``build/spare`` with a spare step before detailed
placement (``flow/spare_cells.tcl``). The step places 48 groups of 16 spare cells
where release 2.0's global placement put the logic, ties every spare input through
its group's tie cells, puts the spare flip-flops on ``clk`` before the clock tree
and fixes the groups. Release 2.0 builds without it. Liger-OLM release 2.1 gives
the groups, their ties and places, and what a metal-only fix may change, and
Release 2.1 runs records each layout run. Sign-off reads
``signoff/olm_slice_2_1.toml``, frozen against 2.0's final layout.

The views are the same set as 2.0's, written to ``build/spare/views`` and read back
in 13 sessions, and the spare report joins them there as ``olm_slice_spares.txt``. Liger-OLM
integration notes, section Release 2.1, gives the spare map, the spare kinds and
counts, and what changes for the chip against 2.0.

.. image:: ../runs/olm_slice_2_1_spare_map.png
   :width: 300

The picture marks the 768 spare cells in red on the 2.1 layout.

Release 2.2
-----------

Release 2.2 is commit 129b02b, signed off by the run release-2.2. The commits after
it add the run's records and documents, a free-space check in CI and the spare
report's reach left by kind; the run release-2.2b on commit 0d939ab signed off the
same layouts again. It adds REVISION to the tape-out base
without a new base layer. The
2.2 patch (``eco/release_2_2/revision.patch``: RTL, reference model and bench) is
applied to a copy of its own in ``build/metal/src`` and synthesized at 1000 ps as
the reference netlist. The gate list in ``eco/release_2_2/gates.txt`` is written
against the 2.1 final netlist, checked endpoint by endpoint against that reference
(``make metal-gates``) and proved equal to it by the equivalence checker (``make
metal-equivalence``). The fix then wires each gate into the nearest unused spare of
its kind on the routed 2.1 database (``flow/metal_fix.tcl``), routes the changed
nets on M2 to M5 in a scratch session with every other net held
(``flow/metal_route.tcl``), splices them back (``scripts/splice_def.py``) and runs
2.1's final stage under ``build/metal/flow``. Liger-OLM release 2.2 gives the gate
list, the flow and the masks, and Release 2.2 runs records each run. Sign-off reads
``signoff/olm_slice_2_2.toml``, frozen against 2.1's final layout with the layers
from V5 up.

The views are written to ``build/metal/views`` and read back, with the spare report
(``olm_slice_spares.txt``), the used-spare list (``olm_slice_used_spares.txt``) and
the mask list (``olm_slice_masks.txt``). Liger-OLM integration notes, section
Release 2.2, gives the masks, the spares used and left, and what changes for the
chip against 2.1.

.. image:: ../runs/olm_slice_2_2_fix.png
   :width: 500

The picture shows the area of the fix with the 11 used spares boxed and the 27
changed nets traced on their layers.

Release 3.0
-----------

Release 3.0 is commit a1486b7, signed off by the run release-3.0b from a clean
checkout. Its layout was first built and signed off by the run p30-6 on commit
9f80f91, and again by the run release-3.0 from a clean checkout of that commit.
The later commits add the port-arc report (``make respin-port-arcs``, run arcs-1)
and the view comparison that holds the whole abstract and reports the port arcs
by group, and change no layout. Its patches
in ``eco/release_3_0`` (REVISION 0x0300, and gates for the request queue entries,
the SRAMs, the grant FIFO entries, the modify and result registers, the request
port entries and the configuration unit's pending write, reply word and counters)
are applied to a copy of the 2.2 copy in ``build/respin/src`` (``make
respin-source``), synthesized at 1000 ps with the grade's script (``make
respin-synth``) and laid out with the grade's flow, 2.1's spare step and one
delay buffer below the clk port (``make respin-final``). The power breakdown of
2.2 that set the goals, and every run that decided a gate group, are in Release
3.0 runs; Liger-OLM release 3.0 gives the gates, their enables and the power by
group before and after. Sign-off reads ``signoff/olm_slice_3_0.toml``, with the
two power goals and frozen against 2.2's final layout for ports, pins, pin order
and outline. ``make respin-power`` repeats the power check in a folder of its
own, ``make respin-clocks-placed`` reads the clock arrivals after the tree and
before routing, ``make respin-power-table`` prints 2.2 against 3.0, and ``make
respin-port-arcs`` groups the port arcs of 3.0 and 2.2 by port and splits each
port's path into clock arrival and delay. ``make compare-views`` for 3.0 writes
the comparison with 2.2 at each corner into ``build/respin/checks/compare_views``,
and ``make respin-compare-views-case`` shows it failing on eleven faulty copies of
the 3.0 views.

The views are written to ``build/respin/views`` and read back, with the spare
report (``olm_slice_spares.txt``). Liger-OLM integration notes, section Release
3.0, gives what changes for the chip against 2.2.

.. image:: ../runs/olm_slice_3_0_gates.png
   :width: 500

The picture marks the 131 new clock gates in red on the 3.0 layout.


Release 3.1
-----------

Release 3.1 is commit 7dabc18, signed off by the run t31-6b with the release
bars on the layout of the run t31-6 (commit 3268882), which the later commit's
bench case does not change. The run release-3.1, ``make release`` on a clean
checkout of 3268882, rebuilt all seven releases to the same final DEFs and
failed only 3.1's record check, since the record came with the next commit.
In the same clone at commit 1a08b50, the run release-3.1b signed 3.1 off with
the release bars and the record compared. Its patches in
``eco/release_3_1`` (REVISION 0x0301, the take-over margin in the configuration
unit and the modify step, and the testbench's rule and cases) are applied to a
copy of the 3.0 copy in ``build/takeover/src`` (``make takeover-source``),
synthesized at 1000 ps with the grade's script (``make takeover-synth``) and laid
out with 3.0's settings but three (``make takeover-final``): no delay buffer below
the clk port, the spare groups spread evenly over each column, and the ECO stage
sizing up the scan-enable tree. Liger-OLM release 3.1 gives the fault, the mend
and why each setting changed, and Release 3.1 runs the runs that decided them.
Sign-off reads ``signoff/olm_slice_3_1.toml``, with 3.0's limits and power goals,
frozen against 3.0's final layout for ports, pins, pin order and outline. ``make
takeover-cases-fault`` runs the bench's take-over cases with and without the mend,
``make takeover-compare-views`` compares the views with 3.0's at each corner, and
``make takeover-drc-draws`` and ``takeover-drc-windows`` draw more DRC windows and
list those never drawn.

The views are written to ``build/takeover/views`` and read back, with the spare
report. Liger-OLM integration notes, section Release 3.1, gives what changes for
the chip against 3.0.

.. image:: ../runs/olm_slice_3_1_overview.png
   :width: 300

The picture shows the 3.1 layout without its wiring, the spare groups among the
cells.


Size
----

The specification expected about 50,000 standard cells. The frozen netlist at
``QUEUE_DEPTH`` 8, the top of the accepted range, has 36,251. The estimate was high
in the count of cells, not in their size, and it was made for the whole block rather
than unit by unit. Liger-OLM design, section Size by unit, derives the table below
(``make unit-cells``, synthesized netlist, before scan and layout).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Bank request queues
     - 14,082
     - 1,895.5
   * - Bank grant FIFOs
     - 3,895
     - 475.9
   * - Bank modify steps and forwarding
     - 9,338
     - 1,123.7
   * - Bank SRAM inputs, clock gates, clear and live counts
     - 3,368
     - 318.0
   * - Request ports and hash units
     - 2,696
     - 394.5
   * - Request and grant crossbars
     - 1,750
     - 177.0
   * - Configuration and reset
     - 1,122
     - 151.0
   * - Standard cells
     - 36,251
     - 4,535.5


Make targets
------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - the landing checks that CI runs: sign-off's lock, design, bench, coverage and
       mutants checks on release 1.0 and on the patched 1.1, 2.2, 3.0 and 3.1
       copies, the 2.2 bench's failing case on the 2.1 RTL and the 3.1 bench's
       take-over cases without the mend, synthesis with the cell report and its
       failing cases, the LEF check's failing case, the round-robin comparison,
       the release 2.0 sources and their failing case, synthesis of 2.0, 2.2 and
       3.0 at 1000 ps with the count of 3.0's clock gates, the failing cases of
       the 3.0 port-arc grouping and of the view comparison, and for release 3.1
       synthesis, layout through global placement, the floorplan and chain check
       and the spare report with their failing cases, the equivalence proof of
       the placed netlist with its failing case on 3.0's netlist, and sign-off's
       early check on the placed DEF
   * - ``make synth``
     - synthesis on the restricted slow corner, with the cell report
   * - ``make place``, ``cts``, ``route``, ``eco``, ``final``
     - the layout stages, each saved and redone only when its inputs change; the
       ECO stage repairs the routed database with the flow's margins
   * - ``make views``
     - the hand-off views under ``build/views`` (section Release 1.0), the LEF
       check and the read-back of every view
   * - ``make run-figures``, ``unit-cells``, ``layout-picture``
     - the runs table's figures, the cells by unit, and the layout pictures
   * - ``make signoff``
     - every stage to GDS with the ECO, the views, the whole sign-off run and the
       project's own checks (scan shift, four-state reset, clocks, M7 reservation,
       cell report with the physical cells, floorplan, run figures), first for
       release 1.0, then for release 1.1 on its ECO layout, then for release 2.0,
       then for release 2.1 with its spare report, release 2.2 with its mask and
       spare lists, and release 3.0 with its power table against 2.2
   * - ``make release``
     - ``make signoff`` with the release bars, under which nothing may be open
   * - ``make eco-source``, ``eco-synth``, ``eco-patch``
     - release 1.1: the patched copy of the sources, its synthesis, and the patch
       for the layout with its size estimate
   * - ``make eco-layout``, ``eco-final``
     - release 1.1: the functional ECO and the timing repair on the routed 1.0
       database, then the final stage and GDS under ``build/eco/flow``
   * - ``make compare-views``, ``eco-picture``, ``sram-margins``
     - the 1.1 views against 1.0's (pins and Liberty arcs; for 3.0 against 2.2
       the whole abstract and the port arcs by group), the picture of the patch
       cells, and the SRAM path margins at SS
   * - ``make grade-source``, ``grade-synth``, ``grade-place``, ``grade-final``
     - release 2.0: the design file and constraints at 1000 ps, synthesis, and
       the layout stages under ``build/grade/flow``
   * - ``make spare-place``, ``spare-final``, ``spare-report``
     - release 2.1: the grade's layout with the spare step under
       ``build/spare/flow``, and the spare report of a DEF
   * - ``make metal-source``, ``metal-synth``, ``metal-gates``, ``metal-equivalence``
     - release 2.2: the patched copy, its synthesis at 1000 ps, the gate list
       checked against it, and its proof
   * - ``make metal-final``, ``metal-views``, ``metal-timing``, ``metal-picture``
     - release 2.2: the fix on the routed 2.1 database under ``build/metal/flow``,
       its views, the changed paths' slack against 2.1, and the picture of the fix
   * - ``make spare-used-report``, ``mask-list``
     - release 2.2: the spare report with the list of spares that the fix used,
       and the masks that differ from 2.1
   * - ``make metal-drc-draws``, ``metal-drc-windows``
     - release 2.2: DRC on further draws, and every window with changed wiring
       drawn
   * - ``make spare-drc-draws``, ``spare-drc-windows``
     - release 2.1: sign-off's DRC on further draws of windows, four at a time,
       and the windows covered and never drawn
   * - ``make respin-source``, ``respin-synth``, ``respin-final``, ``respin-views``
     - release 3.0: the patched copy of the 2.2 copy, its synthesis at 1000 ps,
       and the layout with the spare step under ``build/respin/flow``
   * - ``make respin-power``, ``metal-power``, ``respin-power-table``
     - power of 3.0 or 2.2 by register group and unit, each in a sign-off folder of
       its own, and 3.0 against 2.2 from the two whole sign-off runs
   * - ``make respin-clocks-placed``, ``respin-picture``, ``respin-drc-draws``
     - release 3.0: the clock arrivals after the tree on placement estimates, the
       picture with the new gates, and DRC on further draws
   * - ``make respin-port-arcs``, ``respin-port-arcs-case``
     - release 3.0: the port arcs of 2.2 and 3.0 by port group at each corner,
       each port's worst path split into clock arrival and delay, and the
       grouping failing on a path table with a short line
   * - ``make compare-views-case``, ``respin-compare-views-case``
     - the view comparison with the whole abstract and port groups, failing on
       eleven faulty copies of a small case pair or of the 3.0 views
   * - ``make takeover-source``, ``takeover-synth``, ``takeover-final``, ``takeover-views``
     - release 3.1: the patched copy of the 3.0 copy, its synthesis at 1000 ps,
       and the layout under ``build/takeover/flow``
   * - ``make takeover-place``, ``takeover-check-floorplan``, ``takeover-place-report``,
       ``takeover-equivalence``, ``takeover-early`` and their ``-case`` targets
     - release 3.1 through global placement with the checks that CI runs
   * - ``make takeover-cases-fault``, ``takeover-compare-views``,
       ``takeover-compare-views-case``, ``takeover-drc-draws``, ``takeover-drc-windows``
     - release 3.1: the bench's take-over cases with and without the mend, the
       view comparison with 3.0 and its faulty copies, and DRC on further draws
   * - ``make check-clocks-port-case``
     - the clock check failing on a port-register mean 12 ps from its reference
   * - ``make power-figures``
     - power of the last sign-off run, with the standard cells' leakage apart
       from the SRAMs'
   * - ``make correlation``
     - the flow's timer against sign-off on the 1.1 database, one factor a run
   * - ``make model``
     - the two protocol model checks, outside CI

``build/`` holds every result. It is never committed, and each result is rebuilt
from the committed files.
