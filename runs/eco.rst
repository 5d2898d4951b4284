ECO runs
========

The last violations of a layout are mended by an ECO on the routed database.
``make eco`` reads ``5_route.odb``, extracts the routed wires with the platform's
rules, and times the ``func`` and ``shift`` modes at the slow and the fast corner
(ASAP7 has one set of RC rules, so both corners share it). It repairs slew and
load with the flow's margins (``SLEW_MARGIN`` and ``CAP_MARGIN`` in
``flow/config.mk``), setup to a target of 0 and hold to ``HOLD_SLACK_MARGIN``.
``ECO_HOLD_MARGIN`` in ps overrides the hold margin for this stage alone. The
fillers are removed first. New and changed cells are legalized with every other
cell locked, the wires of their nets are removed and routed again, and the rows
are filled again. The stage then checks placement, the design rules, antennas and
opens, prints a summary and saves ``5_4_eco.odb``, which the final stage reads in
place of the routed database. When nothing misses its margin, the stage says
``eco: nothing to repair`` and saves the routed database unchanged. Any router or
DRC violation, placement fault, antenna violation or open fails the stage, and
nothing is saved.

The log is ``logs/asap7/olm_slice/base/5_4_eco.log`` under ``build/flow``, and
``make eco-case`` shows the stage failing on a routed database with M3 blocked
over some of its wires (325 DRC violations).

Note that the stage's content stamp lies in ``build/stamps``, like every other
stage's. If you run it in another ``FLOW_WORK`` with another ``ECO_HOLD_MARGIN``,
the next ``make`` in ``build/flow`` redoes the stage there too.

eco-0: hold padding
-------------------

The first version of the stage called hold repair unconditionally. The routed
layout met every margin (+13.56 ps of hold at the fast corner against 10 ps), and
the repair found no hold violation, yet it added 1,177 buffers. The router's hold
repair also pads the endpoints that it judges to meet hold too narrowly (1,399 of
them here). Setup and hold repair now run only when an endpoint misses its
target. They swap no pins and remove no buffers, so every changed net touches a
changed cell.

eco-1: the release setting
--------------------------

``make final FLOW_THREADS=4`` ran the stage on the current layout with the flow's
margins (10 ps of hold, 15% of slew, 10% of load). Nothing missed::

   eco: nothing to repair
   eco:   scene         setup was  setup now   hold was   hold now
   eco:   func_slow         85.62      85.62      32.74      32.74
   eco:   func_fast        371.95     371.95      13.56      13.56
   eco:   shift_slow      6539.59    6539.59      32.74      32.74
   eco:   shift_fast      6757.91    6757.91      13.56      13.56
   eco:   slew, load and fanout violations 0 0 0 before, 0 0 0 after
   eco:   placement faults 0, DRC violations 0, antenna violations 0, routed yes

The stage took 13.6 s of wall time on 4 threads. The final database and
``final.def`` that the final stage then wrote are identical to those of the
flow without the stage. Sign-off's timing, routing and drc groups passed on
this layout with +95.1 ps of setup slack and +12.8 ps of hold slack, as in
run review-1 (Sign-off runs, section review-0 and review-1).

eco-2: trial with a hold margin of 20 ps
----------------------------------------

This run is a trial of the stage and not the release setting. A copy of
``build/flow`` was taken through ``make final ECO_HOLD_MARGIN=20 FLOW_THREADS=4``
with ``FLOW_WORK`` set to the copy. Hold repair found 402 endpoints under the
margin and added 2,165 buffers, which grew the cell area by 0.7%. The router closed in
four passes (110, 15, 1 and 0 violations) in 3.6 s::

   eco:   scene         setup was  setup now   hold was   hold now
   eco:   func_slow         85.62      85.62      32.74      48.34
   eco:   func_fast        371.95     371.93      13.56      21.14
   eco:   shift_slow      6539.59    6539.57      32.74      48.34
   eco:   shift_fast      6757.91    6757.95      13.56      21.14
   eco:   slew, load and fanout violations 0 0 0 before, 0 0 0 after
   eco:   cells added 2165, resized 0, moved 0
   eco:   nets rerouted 4322, router violations 0
   eco:   placement faults 0, DRC violations 0, antenna violations 0, routed yes

The stage took 26.4 s and the final stage 22.3 s. For sign-off, the trial's
``final.def`` and ``final.gds`` were put in ``build/flow/results`` for the run
and the release files restored after it. The timing, routing and drc groups
passed (``--only timing,routing,drc``, SIGNOFF PARTIAL with the other checks not
run)::

   PASS  routing      6 of 6 items passed, 357 s
   PASS  electrical   13 of 13 items passed, 419 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  drc          3 of 3 items passed, 1107 s
   figures: wire_length_um=4.4642e+05 period_ns=1.1765 setup_slack_ns=0.095097 hold_slack_ns=0.020853 ...

The project's M7 and floorplan checks passed on the trial's ``final.def``
(16,021 M7 shapes, none inside a reserved group), the cell report found no
removed cell and an SLVT share of 0.31%, and the equivalence checker proved the
trial's final netlist equal to the RTL.

.. list-table:: Sign-off figures before and after the trial
   :header-rows: 1

   * - Figure
     - eco-1 (release setting)
     - eco-2 (trial)
   * - Hold margin of the stage (ps)
     - 10
     - 20
   * - Cells added, resized
     - 0, 0
     - 2,165, 0
   * - Nets routed again
     - 0
     - 4,322
   * - Router and DRC violations after the stage
     - 0, 0
     - 0, 0
   * - Setup slack, func at SS (ps)
     - +95.1
     - +95.1
   * - Hold slack at FF, both modes (ps)
     - +12.8
     - +20.9
   * - Hold slack at SS, both modes (ps)
     - +33.1
     - +50.6
   * - Wire length (um)
     - 445,152
     - 446,418
   * - Logic cells in the final netlist
     - 43,903
     - 46,068
   * - Time of the stage, 4 threads (s)
     - 13.6
     - 26.4
   * - Time of the sign-off groups (min)
     - 19.4
     - 18.5

The stage reads setup 9.5 ps below sign-off (+85.62 against +95.11 ps) and hold
at the fast corner 0.3 to 0.8 ps above it (+21.14 against +20.85, +13.56 against
+12.81). Leave about 1 ps of hold beyond what sign-off must see. Paths that touch
an SRAM rest on its typical-only Liberty, so these figures are estimates.

Unchecked
---------

* Neither run had a whole sign-off run. Placement, LVS, equivalence and
  simulation of the final netlist, power and IR drop were not judged by sign-off,
  and sign-off's drc ran on 63 of the die's 315 windows.
* The scan shift and four-state reset simulations were not run on the trial's
  netlist.
* Only hold repair was exercised. Setup, slew and load repair, resizing, cell
  moves and the antenna repair branch of the stage were not triggered.
* The stage uses OpenROAD's commands only, but it has run only on the router,
  since OpenROAD cannot read the router's database.
