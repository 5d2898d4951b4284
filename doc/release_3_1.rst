Liger-OLM release 3.1
=====================

Release 3.1 is release 3.0 with a take-over margin. An idle entry at age 2
can be taken over by another flow's FIRST request only once the first 4,096
cycles of the epoch have passed, so a flow whose dispatcher and engines keep
every deadline of *Liger-OLM integration notes*, section *Dispatcher and
engines*, never loses its entry. REVISION reads 0x0301. Everything else that
the chip sees is release 3.0's: the abstract, the pins and their order, the
outline, the M7 groups, the supply pins, the clock gates, the spare groups and
the grade's timing targets. The layout is new from synthesis on, with 3.0's
settings and three changes given below.


The fault in releases 1.0 to 3.0
--------------------------------

Up to release 3.0, an entry that went idle in epoch ``e`` can be taken over
from the first cycle of epoch ``e+2``. The engines' deadlines count from a
dispatch, a DONE or a RETRY to the request's acceptance, while the stamp is
set when the bank modifies the operation that left the entry idle, and the
take-over is decided when the bank modifies the FIRST request. Neither delay
is covered, and both cases below lose the flow's entry although the flow
keeps every rule (``b1`` and ``b2`` are the first cycles of epochs 1 and 2):

* A PASS accepted at ``b1-4`` stamps the entry in epoch 0 and its DONE is set
  at ``b1+2``. The next packet, dispatched before that DONE is counted, may
  reach the slice until ``b2+2``. Another flow's FIRST ACQUIRE accepted at
  ``b2-1`` takes the entry over, and the packet accepted at ``b2`` gets RETRY.
* A RELEASE without LAST accepted at ``b1-5`` leaves the entry idle in epoch
  0, and the next packet's deadline is ``b2-6``. Another flow's FIRST ACQUIRE
  accepted at ``b2-8`` behind a full bank queue is modified after ``b2`` and
  takes the entry over, and the packet accepted at ``b2-7`` gets RETRY.

The flow then has no FIRST packet left to allocate the entry again and gets
RETRY for as long as it sends. A chip on release 3.0 or earlier avoids it if
the dispatcher and engines keep each deadline with 410 cycles to spare, the
bound that *Liger-OLM design*, section *Take-over margin*, derives.


The mend
--------

The configuration unit drives ``takeover_open`` to every bank, high once
bits [15:12] of the epoch counter are not all zero. The modify step allows a
take-over of an idle entry at age 3, or at age 2 with ``takeover_open`` high.
The stamp and everything else are unchanged. The margin of 4,096 cycles is ten
times the 408 cycles that a request can still take inside the slice after its
deadline (*Liger-OLM design*, section *Take-over margin*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``1_revision.patch``
     - REVISION reads 0x0301, in the RTL, the reference model and the
       testbench (the value alone)
   * - ``2_takeover_margin.patch``
     - ``takeover_open`` from the epoch counter to every bank, and the
       take-over rule in ``olm_modify``
   * - ``3_takeover_cases.patch``
     - the reference model's take-over rule, the case replay's wait past the
       margin, and the bench's cases of the fault

``make takeover-source`` applies the patches in ``eco/release_3_1`` in name
order to a copy of the release 3.0 copy, in ``build/takeover/src``, never to
the copies that 1.0 to 3.0 are built from.


Testbench
---------

The bench's reference model follows the new rule, and a case step that waits
for an epoch now waits until the margin of the new epoch has passed, so every
case of the case files keeps its meaning. ``+test=model_cases`` also runs the
two cases above, the PASS case at both of its timings, each on an entry of its
own and at the exact acceptance cycles given, and two more on the margin's
ends: a take-over at age 2 refused at cycle 3,000 of the epoch, and one at age 3
allowed ahead of the margin. The bench checks every
acceptance cycle, so a case that misses its timing fails rather than passes
untested, and it checks that the other flow gets RETRY, that the packet is
granted and that both flows finish.

``make takeover-cases-fault`` runs the cases (``+test=takeover_margin``) on
the 3.1 copy with the mend taken out again, where they must fail at the
take-over, and on the 3.1 copy, where they must pass. CI runs it.


Layout
------

The 3.1 netlist has 34,693 logic cells at synthesis against 3.0's 36,474,
with the same 139 clock gates. It is laid out with 3.0's settings, except
for three changes that its first runs needed (Release 3.1 runs):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - No delay buffer below the ``clk`` port
     - With 3.0's BUFx4f, the port registers' mean clock arrival came 17.4 ps
       after 1.1's at SS, over the 10 ps bound.
   * - Spare groups spread evenly over each column (``SPARE_FULL_COLUMNS``)
     - Repair after the spare step placed buffers where no logic stood at the
       step, 27.5 um and then 25.9 um from the nearest group, over the 25 um
       bound.
   * - The routed ECO sizes up the scan-enable tree (``ECO_FREE_PORTS``)
     - One inverter of the tree drove 16 scan enables at 330.7 ps of slew at
       SS, over the 320 ps limit. The case analysis on ``scan_en`` hides that
       slew from the flow's timer, and the tree stage keeps repair off the
       tree, so the ECO lifts the case analysis and sizes up each driver over
       the limit.

Releases 1.0 to 3.0 take none of these settings, and their final DEFs are
unchanged.


Results
-------

The figures come from run t31-6, the layout of commit 3268882 built in a working
tree, its whole sign-off run (SIGNOFF PASS, figures recorded) and the project's
own checks on it, and again from run t31-6b, the same layout signed off with
the release bars on the sources of commit 7dabc18. The 3.0 figures come from run p30-6 (Liger-OLM release 3.0).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 3.0
     - Release 3.1
     - Goal
   * - setup at SS, hold at FF, 1000 ps
     - +66.8 ps, +15.5 ps
     - +65.5 ps, +15.7 ps
     - at least 0
   * - release to next grant, throughput
     - 5 cycles, 3.13
     - 5 cycles, 3.13
     - 5 cycles, at least 3.0
   * - standard cells, SRAMs and total power at TT
     - 15.72, 57.93, 73.65 mW
     - 16.36, 58.06, 74.42 mW
     - at most 16.38 and 59.39 mW
   * - port registers' mean clock arrival against 1.1's, SS and FF
     - -8.0 ps, -6.0 ps
     - +4.2 ps, +1.0 ps
     - within 10 ps
   * - abstract
     - equal to 2.2's
     - equal to 3.0's
     - equal
   * - spare groups, worst reach
     - 48 complete, 22.8 um
     - 48 complete, 22.8 um
     - 48, at most 25 um
   * - static IR drop, SLVT share, removed cells
     - 0.58%, 4.41%, none
     - 0.76%, 1.81%, none
     - at most 3%, at most 28%, none
   * - logic cells at synthesis and in the final netlist
     - 36,474 and 44,810
     - 34,693 and 44,175
     -
   * - coverage, mutants caught (all, control)
     - 100%, 95%; 30 of 30, 20 of 20
     - 100%, 95%; 30 of 30, 20 of 20 (19 of 20 in t31-6b)
     - 90%; 26 of 30, 14 of 20

The standard cells meet their goal by 0.02 mW. They draw 0.64 mW more than
in 3.0, and the power by register group and unit was not compared.


Sign-off
--------

``signoff/olm_slice_3_1.toml`` includes the same locked grade limits as 3.0,
holds the same two power goals, and compares the layout with the 3.0 final DEF
for ports, pins, pin order and outline. ``make signoff`` and ``make release``
build and sign off 3.1 after 3.0, with 3.0's own checks, the view comparison
against 3.0's views and ``make takeover-cases-fault``.

CI places the 3.1 netlist and holds the placed design to the floorplan and
scan targets, the spare report and their failing cases, proves the placed
netlist equal to the 3.1 RTL (and shows the proof refusing 3.0's netlist),
and runs the early sign-off run. The earlier releases' layouts are built and
checked by ``make signoff``.
