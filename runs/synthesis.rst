First synthesis and queue depth
===============================

The slice is synthesized from the RTL at the SS corner (0.63 V, 100 C) with the
restricted Liberty, which ``make kit`` builds from the installed ASAP7 kit, and with
the functional constraints. Registers keep the names and polarity of the RTL, every
flip-flop is an LVT ``DFFHQN`` that layout can swap for its scan twin, the eight bank
clock gates stay as instantiated, and SLVT is allowed only in combinational cells.
Synthesis times an estimate of the layout with 5% of late derate on top of the
constraints' own, so that layout starts with some room. The commands and settings are
in ``tools/``.

You can repeat each figure below with ``make synth``, ``make synth-depths`` and
``make cell-report``. ``make synth`` writes ``build/synth/olm_slice.v`` and
``build/synth/olm_slice.sdc``, and its cell report must print ``PASS``.

Cell count and area
-------------------

The first synthesis of the whole RTL ran at the planned depth of 4. The RTL changed
afterwards, and its default is now 8, so the table gives both.

================================  ================  ================  ================
Figure                            First, depth 4    Final, depth 4    Final, depth 8
================================  ================  ================  ================
cells (logic, SRAMs excluded)     28,707            27,512            34,664
registers                         5,158             5,031             6,767
area with SRAMs                   14,499 um2        14,378 um2        15,278 um2
area of logic                     3,263 um2         3,142 um2         4,042 um2
banned cells                      0                 0                 0
SLVT share of logic cells         4.48%             5.37%             6.28%
================================  ================  ================  ================

The eight clock gates are the RTL's ``ICGx3`` (RVT), and the eight SRAMs add
11,236 um2. The cell report of the depth-8 netlist reads::

   logic cells 34664 (LVT 8254, RVT 24233, SLVT 2177)
   banned cells 0
   SLVT share 6.28% (limit 28%)
   PASS

Timing at SS
------------

By the synthesis estimate (wires, clock tree and port buffers), every depth meets
1176.5 ps with 0 to 4 ps to spare, because synthesis trades spare time for area. At
depth 8 the latest paths are:

=========================================  =========================================  ============  ==========
Start                                      End                                        Arrival (ps)  Slack (ps)
=========================================  =========================================  ============  ==========
``g_bank[4].u_bank.forward_select``        ``g_bank[4].u_bank.result_entry[122]``     1073          +4.2
``g_bank[4].u_bank.forward_select``        ``g_bank[4].u_bank.result_entry[120]``     1080          +6.8
``g_port[3].u_port.read_pointer``          ``g_hash[3].u_hash.out_bank[0]``           1053          +11.4
``g_port[0].u_port.ready_q``               ``req0_ready`` (590 ps outside)            163           +39.5
=========================================  =========================================  ============  ==========

The forwarding select drives about 260 loads through two inverters into the modify
step and the result register. The hash path runs from the skid buffer's read pointer
through the address mix and the bank remap.

OpenSTA on the same netlist, with the SDC and its derates but ideal clocks and no
wires, finds no path that misses 1176.5 ps at SS. Its worst is the SRAM read through
the modify step, 681 ps of logic after the derated clock-to-output::

   g_bank[4].u_bank.u_sram.u_macro/rd_out[44] (fakeram_256x128)   239.8
   ...
   g_bank[4].u_bank.result_entry[120]$_DFFE_PP_/D                 920.6 data arrival
                                                                  212.9 slack (MET)

No RTL path therefore needs a change for 1176 ps at SS. The forwarding select and the
SRAM read into the modify step are the paths to watch after placement, where the long
wires of the bank channels come in. If the forwarding select misses there, a copy of
its register for each half of the entry halves its load.

Queue depth
-----------

Each depth was synthesized from the final RTL with ``QUEUE_DEPTH`` overridden at
synthesis only, with the same settings.

=====  ======  =========  ===============  ==========
Depth  Cells   Registers  Area, SRAMs too  SLVT share
=====  ======  =========  ===============  ==========
4      27,512  5,031      14,378 um2       5.37%
5      29,326  5,463      14,599 um2       5.80%
6      31,024  5,895      14,826 um2       2.84%
7      32,660  6,327      15,039 um2       3.65%
8      34,664  6,767      15,278 um2       6.28%
=====  ======  =========  ===============  ==========

Each step adds 432 flip-flops (eight queues of one 54-bit operation) and about
1,800 cells.

The request crossbar holds only its round-robin pointers, so its credit loop (queue
full flag to crossbar grant to queue write) has no added register, and the rule puts
the least depth at 4. Depth 8 comes nearest the estimate of 50,000 cells and also
gives the highest throughput of the queueing estimate (3.49 operations per cycle).
**QUEUE_DEPTH is 8**, which the RTL default now holds. No depth reaches 50,000 cells,
and no logic is added to close that gap. The clock tree, hold buffers and repair will
add to the count in layout.

Equivalence
-----------

The depth-8 netlist (the default) and the depth-4 netlist were each proved equal to the
RTL at the same depth, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides
(the equivalence target in ``tools/synth.mk``, about 10 s each). A copy of the depth-8
netlist in which one ``AND2x2`` was changed to ``OR2x2`` was refused as not equivalent,
so the check can fail.

The early sign-off run on the depth-8 netlist passed its constraint checks (sdc,
constrained and exceptions) in both modes, with 16,022 timed endpoints.

Not checked
-----------

Hold is not timed in synthesis. Every slack above rests on an estimate of the layout
and on the typical-only SRAM model, so it is an estimate.
