Liger-OLM release 1.1
=====================

Release 1.1 adds the read-only register BANK_STATUS at 0x03, which shows each
bank's poisoned flag and whether its live count is above zero (*Liger-OLM
interface*, section *Bank status*). Nothing else at the ports changes. The
change is made as a functional ECO on the routed database of release 1.0, so
the 1.0 RTL, testbench, scripts and layout stay exactly as they are and
``make`` still rebuilds release 1.0 first.


The change
----------

The configuration registers already receive every bank's poisoned flag and
live-count bit for the seed and enable write check. Release 1.1 adds one case
to their read decode, which places the 16 bits on the read data, and makes a
write to 0x03 an unknown register. No register, port or clock is added, so the
scan chains, the clock tree and the pins of 1.0 serve unchanged.

The change lives in ``eco/bank_status.patch``, which holds the RTL, the
testbench, the reference model and the bench list of the design file.
``make eco-source`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/eco/src``, applies every patch in ``eco/`` in name order, and points
the copy's design file at the patched files. ``rtl/`` and ``tb/`` are never
written. A patch is made with ``git diff`` from a work tree in which the change
was tested, and applied with ``patch -p1``.


The ECO flow
------------

Each step is a make target, and each is redone when the content of its inputs
changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Step
   * - ``eco-synth``
     - Synthesis of the patched copy with the 1.0 script and settings, into
       ``build/eco/synth``. This netlist is the reference of sign-off's
       equivalence check.
   * - ``eco-patch``
     - ``scripts/eco_cones.py`` compares the routed 1.0 netlist with the new
       one, endpoint by endpoint (register data pins, clock-gate enables,
       SRAM inputs and output ports). An endpoint whose cone has the same
       structure is kept, buffers and delay cells aside. Every other endpoint of
       the changed module is proved equal or different with an SMT solver (z3),
       and an undecided proof fails the step. Endpoints elsewhere, whose RTL did
       not change, are compared over 8,192 random cycles only, and sign-off's
       equivalence check proves them afterwards. For each changed endpoint the
       script walks the new cone back to nets that the layout already has with
       the same structure, and writes the new cells, the endpoints to move and
       the size estimate to ``build/eco/patch``.
   * - ``eco-layout``
     - ``flow/functional_eco.tcl`` reads the 1.0 database after its timing
       ECO (``5_4_eco.odb``), removes the fillers, creates the new cells and
       nets, moves each changed endpoint onto its new cone, and sweeps the
       gates that then drive nothing, back through their fan-in. Registers,
       macros, clock gates and tie cells are never swept. Each new cell is
       placed at the mean of the cells it connects to and legalized with every
       other cell locked, and the stage fails if a start cell moved. The wires
       of every touched net are removed and routed again, antennas are
       repaired, the rows are filled and the supplies connected. The stage
       checks placement, DRC, antennas and opens, and saves
       ``5_5_functional_eco.odb`` only if all pass. Then the 1.0 timing ECO
       stage (``flow/eco.tcl``, see *ECO runs*) runs unchanged on that
       database: it repairs slew, load, setup and hold with the flow's margins
       in both modes at the slow and the fast corner, routes the changed nets,
       checks again and saves ``5_6_repair.odb``.
   * - ``compare-views``
     - Compares the 1.1 views with 1.0's: no pin of the abstract may change,
       and the Liberty arcs that moved most are listed.
   * - ``eco-final``
     - The 1.0 final stage and GDS on ``5_6_repair.odb``, under
       ``build/eco/flow``, with ``final.def`` and ``final.gds`` beside it.
   * - ``signoff``
     - Signs off 1.0, then 1.1 with ``signoff/olm_slice_1_1.toml``, and runs
       the project's own checks on both layouts. The 1.1 views go to
       ``build/eco/views`` and are read back.

The flow places no cell but the new ones and their repair buffers, builds no
clock tree, and changes no pin, outline or M7 shape. The routing and checking
steps of the functional stage repeat those of the 1.0 timing ECO stage, which
stays as it is. ``make eco-functional-case`` shows the stage refusing a database
with M3 blocked over routed wires.


Size
----

The goals of ``signoff/olm_slice_1_1.toml`` bound the ECO at twice the
estimate of ``make eco-patch``, which is computed from the two netlists
before any layout step runs. The factor of two leaves room for the buffers
and sizing that the timing repair adds and for the nets that the router moves
aside, which the estimate cannot know. The goals were set from the first
version of the patch and have not been changed since. The patch now also
reuses nets that it proves equal, so it estimates less.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Figure
     - Estimate from the patch
     - First patch
     - Goal
     - Patch now
   * - ``cells_added``
     - Cells of the new cones
     - 295
     - 590
     - 184
   * - ``cells_removed``
     - Gates of the routed netlist that the changed endpoints leave without
       a load, swept back through their fan-in
     - 186
     - 372
     - 176
   * - ``nets_rerouted``
     - New nets, reused nets that gain a load, and the changed endpoints'
       old nets
     - 645
     - 1,290
     - 438

*Release 1.1 ECO runs* records the figures of each layout against these goals.


Sign-off
--------

``signoff/olm_slice_1_1.toml`` includes the locked limits unchanged, names the
patched copy as the design and the new synthesis as ``files.synth``, and reads
the ECO layout. Its ``[frozen]`` table compares the final layout with the 1.0
final DEF and keeps the ports, pins, pin order, outline, clock tree and
placement. The placement exceptions are the gates that the ECO swept, and one
register of port 0's read pointer, which the timing repair sized up because
the new cones load it, and which legalization moved by one site.
