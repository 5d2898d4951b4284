Release 2.2 runs
================

Release 2.2 wires REVISION into the routed 2.1 database from spare gates
(Liger-OLM release 2.2). Every run below starts from the same 2.1 final
database and DEF (those of run release-2.1), wires the gate list of
``eco/release_2_2/gates.txt`` as it stood at the run, routes the changed nets on
M2 to M5 with every other net held, splices them back and runs 2.1's final
stage. A layout takes about three minutes. Changed-path slacks come from
``make metal-timing`` on each layout's views, and sign-off slacks are marked.

The goals were written into the sign-off configuration from the first proved
list, after its first layout had been built and before any sign-off check read
a layout: no cell added, removed, resized or moved, and at most 42 nets
rerouted, twice that list's 21 changed nets. They were never raised.

fix22-1: a reset tap that is not the reset
------------------------------------------

The first list had 11 gates. Its reset term came from ``_34475_``, which the
search by random simulation had matched to the reset (``rst_q`` high) over 8,192
cycles. The list was proved equal to the 2.2 synthesis by the solver and by the
equivalence checker, and the layout was built: 11 spares in groups 38, 40, 43
and 44, 27 nets rerouted, no routing violation, and sign-off's frozen check
passed all 16 items with 0 cells added, removed, resized or moved.

The changed paths missed timing::

   metal_timing: worst 2.2 setup slack at SS -93.7 ps, hold slack at FF 36.9 ps

The whole sign-off run on this layout failed the same way and was stopped
after its slack check::

   FAIL  slack        35 of 36 items passed, 291 s
           fail setup/func/SS: -0.093739 ns (at least 0), g_port[0].u_port.read_pointer$_SDFFE_PP0P_/QN to u_config.reply_word_q[10]$_SDFFE_PP0P_/D; 11 of 15678 endpoints miss, by 0.6856 ns in all

``_34475_`` is a decode of port 0's head that is true whenever ``rst_q`` is,
in every cycle that the simulation drew. It arrives at 851 ps at SS, against
577 ps for ``net4424``, a buffer chain from ``rst_q``. The list also took the
reset into the mask of the unknown-register take, which does not need it, since
the reply and event registers are reset anyway. The second list takes reset
from ``net4424`` and only into the branch that sets bits 9 and 1.

fix22-2: bit 1 behind a weak driver
-----------------------------------

The second list had 10 gates and 20 changed nets, and the nets goal was
lowered to 40. Setup was met everywhere but at reply bit 1::

   to u_config.reply_word_q[1]$_SDFFE_PP0P_/D                128.9    -11.4     56.2     97.9

Its OR2 sat in group 41, 18 um from the flop, and the OAI22xp5 that drives the
flop's next state had to drive the detour (slew 171 ps, 98 ps of delay). The
query had also centred each gate on the spares of its input gates, which pulled
the OR2s of bits 9 and 1 toward the decode. No sign-off run was made.

The third list clears bit 1's select term ahead of ``rebuffer3415`` instead,
on its input net ``_34257_``, which runs on M1 to M4 and passes group 44 (the
buffer's own output net runs on M6 and cannot be tapped). The query now
centres on the 2.1 cells that a gate joins.

fix22-3: the release layout
---------------------------

The third list has 11 gates, 21 changed nets, and the nets goal stays at 40.
The spares are in groups 43 (six), 06 (three) and 44 (two), 27 nets were
rerouted with 314 um of wire, and the layout is the same byte for byte when it
is built again. The changed paths against 2.1, from ``make metal-timing``:

.. list-table::
   :header-rows: 1

   * - Path
     - 2.1 SS
     - 2.2 SS
     - 2.1 FF
     - 2.2 FF
   * - to reply word bit 12 (worst setup)
     - +140.4
     - +47.0
     - +54.8
     - +54.8
   * - to reply word bit 1
     - +128.9
     - +88.5
     - +56.2
     - +56.2
   * - to reply word bit 9
     - +179.7
     - +61.0
     - +59.5
     - +96.7
   * - to the protocol event
     - +255.8
     - +113.7
     - +95.4
     - +95.4
   * - to reply word bit 18 (worst hold)
     - +244.7
     - +190.4
     - +36.9
     - +37.0

The first whole sign-off run on this layout took the patch as it stood, with
the RTL alone. Every check of the layout passed: frozen (16 of 16), goals (10
of 10, 0 cells changed and 27 nets rerouted), equiv, rtl, lvs, slack (+47.0 ps
setup at SS, +11.1 ps hold at FF), IR, power (83.24 mW) and DRC in the release
draw. The bench, coverage, mutants and gate-level runs failed, because the
1.1 bench still expected ERROR from 0x08::

   fail run/test=config: BENCH FAIL, after: MISMATCH at cycle 493: unexpected reply CONFIG thread 9 data 0x0202 on grant port 0

The model and bench then joined the patch, with the unknown-register read moved
to 0x09, and the second whole run, with ``--record``, wrote the release's row
of ``runs/signoff.csv``::

   SIGNOFF PASS olm_slice_2_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It measured 100% of 385 lines and 161 branches, caught 30 of 30 mutants and 20
of 20 in control logic with one more proved equivalent, and passed the
gate-level runs of the 2.2 synthesis and of the fixed layout. Its other figures
equal the first run's. The project's own checks on the same layout all passed
(``make signoff``'s 2.2 steps but the sign-off run): views and their read-back,
the view comparison (417 pins equal, 1,157 of 1,532 arc tables moved, the
largest the minimum clock period by +12.4 ps at SS), scan shift through the
eight chains (7,283 flops), four-state reset, clocks (means 292.0 ps at SS and
171.0 ps at FF, +6.1 and +5.6 ps from 1.1's), M7 groups, cell report (40,849
logic cells, SLVT 1.29%, no removed cell), floorplan, SRAM margins (+56.7 and
+190.0 ps), the spare report on the used-spare list, the mask list and the
changed-path timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (release-2.1)
     - Release 2.2 (fix22-3)
   * - Setup at SS, hold at FF (sign-off)
     - +56.7 ps, +11.1 ps
     - +47.0 ps, +11.1 ps
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 40)
     -
     - 27
   * - Spares used
     - 0 of 768
     - 11 (3 NAND2, 3 NOR2, 2 OR2, 2 AND2, 1 inverter)
   * - Masks changed
     -
     - M1, V1, M2, V2, M3, V3, M4, V4, M5
   * - Power at TT
     - 83.24 mW
     - 83.24 mW
   * - IR drop
     - 0.69%
     - 0.69%
   * - Mean register clock arrival against 1.1's
     - +6.0 ps, +5.6 ps
     - +6.1 ps, +5.6 ps

DRC draws on the 2.2 layout
---------------------------

The release draw of the recorded run covered 6 of the 11 windows that hold
wiring of the 27 changed nets. Four more draws, seeds 2 to 5, each with its own
output folder and four at a time beside no other run but the recorded sign-off
(``make metal-drc-draws``), passed with no judged violation and covered the
other five. Together the five draws covered 129 of the 315 windows, and
``make metal-drc-windows`` lists each changed window with the draw that first
covered it:

.. list-table::
   :header-rows: 1

   * - Window
     - Changed nets in it
     - First drawn in
   * - c01r11, c03r11, c03r12, c02r10, c04r13, c05r10
     - 14, 9, 3, 1, 1, 1
     - the release draw
   * - c05r11
     - 4
     - seed 2
   * - c02r11, c04r11, c04r12
     - 10, 10, 2
     - seed 3
   * - c01r12
     - 1
     - seed 4

No window with a changed shape is left undrawn. On the release draw alone the
same command fails and names the five windows that it lacks. The 186 windows
that none of the five draws covered hold no changed wiring, and they are listed
with their signal wiring by the same command.

release-2.2
-----------

``make release`` on a clean checkout of commit 7cf30e8 with an empty ``build/``
stopped after 10 minutes, at the gate list: its rule took the 2.2 netlist's name
from a make include read later, so it had no prerequisite on synthesis, and the
netlist did not exist yet. Commit 129b02b names the netlist in the 2.2 make
include, and a build of ``build/metal`` from empty gave the final DEF of fix22-3
byte for byte.

``make release`` on a clean checkout of 129b02b with an empty ``build/`` then took
123 minutes. It rebuilt releases 1.0, 1.1, 2.0 and 2.1 to the final DEFs of their
release runs and 2.2 to the final DEF of fix22-3, and every sign-off run ended with
the release bars::

   SIGNOFF PASS olm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_2_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_2_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each record was compared (19 of 19 figures each), and all 60 steps of ``make
signoff`` passed, the 16 of 2.2 among them. The 2.2 figures equal the recorded
run's: +47.0 ps setup at SS, +11.1 ps hold at FF, 83.24 mW, IR 0.69%, goals 10 of
10 with 27 nets rerouted, coverage 100% of 385 lines and 161 branches, mutants 30
of 30. In control logic 19 of 20 were caught, because mutant 108 of the request
crossbar survived on 2.2 this time, as on 1.1, 2.0 and 2.1 in the same run, while
sign-off proved it equivalent on 1.0. The mask list, the spare report on the
used-spare list (11 used as listed, 661 left on their ties) and the changed-path
timing (+47.0 ps, +37.0 ps) read as in fix22-3. The lock is compared by ``signoff
lock`` in the working checkout, where it passes.

CI (``.ci/run`` with an empty home) on a clean clone of 129b02b passed 28 steps in
970 s, beside the release run.

spares-left: what 2.2 leaves for a later fix
---------------------------------------------

With the used-spare list, the spare report also measures, for each kind, the
distance from every logic cell to the nearest group that still holds an unused
spare of that kind (Manhattan distance to the group's centre, as the reach of
release 2.1). ``make spare-used-report`` ran on the 2.2 final DEF that the run
release-2.2 built (MD5 38894609...), with the used-spare list of that build, and
passed as before (11 used as listed, 661 left on their ties)::

   reach: worst 22.086 um from input134 (HB1xp67_ASAP7_75t_R) to group 43, 99th percentile 18.819 um, over 40849 logic cells and 48 complete groups (limit 25 um)
   reach left by kind: from every logic cell to the nearest complete group with an unused spare of the kind
     SDFH   worst  22.086 um, 99th percentile  18.819 um, 48 groups
     INV    worst  22.086 um, 99th percentile  18.819 um, 48 groups
     BUF    worst  22.086 um, 99th percentile  18.819 um, 48 groups
     NAND2  worst  24.273 um, 99th percentile  20.115 um, 47 groups
     NOR2   worst  24.273 um, 99th percentile  20.115 um, 47 groups
     AND2   worst  24.273 um, 99th percentile  20.493 um, 46 groups
     OR2    worst  24.273 um, 99th percentile  20.493 um, 46 groups
     XOR2   worst  22.086 um, 99th percentile  18.819 um, 48 groups
     AOI22  worst  22.086 um, 99th percentile  18.819 um, 48 groups
     OAI22  worst  22.086 um, 99th percentile  18.819 um, 48 groups

Group 43 has no NAND2, NOR2, AND2 or OR2 left and group 44 no AND2 or OR2, so
for those kinds the worst reach grows by 2.2 um, still within the 25 um that
release 2.1 set for the complete groups. The figure is not a limit of its own.

release-2.2b: the release repeated on the final commit
------------------------------------------------------

A CI run on commit 535059f stopped in its first synthesis with a write error,
because the machine's disk was full (``No space left on device``), and every
later step that read that netlist failed. With space freed, CI on a clean clone
of 535059f passed 28 steps in 1037 s. Commit b486fdf makes ``.ci/run`` stop at
once with less than 10 GB free (a CI build takes 2.0 GB); CI on it passed 28
steps in 880 s. Commit 0d939ab adds the reach left by kind (spares-left).

``make release`` on a clean checkout of 0d939ab with an empty ``build/`` took 128
minutes, beside a CI run on the same commit (28 passed, 1090 s). It rebuilt all
five layouts to the same final DEFs as release-2.2 (2.2: MD5 38894609...), and
every sign-off run ended with the release bars::

   SIGNOFF PASS olm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_1000: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_2_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS olm_slice_2_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each record was compared (19 of 19), and all 60 steps of ``make signoff``
passed. The 2.2 figures equal release-2.2's (+47.0 ps setup at SS, +11.1 ps hold
at FF, 83.24 mW, goals 10 of 10, the same mask list and reach left by kind).
Mutant 108 of the request crossbar survived on all five layouts this time, each
with 19 of 20 control mutants caught.

