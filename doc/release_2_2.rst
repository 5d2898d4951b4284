Liger-OLM release 2.2
=====================

Release 2.2 adds the read-only REVISION register (0x08, reads 0x0202) to the
tape-out base of release 2.1 as a fix in the metal layers alone. Eleven of
2.1's spare gates are wired into the configuration unit's reply logic, and
nothing else moves: every cell and its place, the fill, decap and tap cells,
the clock tree, the pins and their order, the outline, the M7 groups and the
supply grid are those of release 2.1. Only M1 to M5 and V1 to V4 change, so
the masks from V5 and M6 up are reused. The timing targets are the grade's:
1000 ps at SS with 5% OCV, and hold at FF.

Software tells the metal revisions apart by reading 0x08. Release 2.2 replies
CONFIG with 0x0202, and releases up to 2.1 reply ERROR (Liger-OLM interface,
section Revision). Releases 1.0 to 2.1 build and sign off as before, to the
same final DEFs as their release runs.


Sources
-------

The change is one patch, ``eco/release_2_2/revision.patch``, that holds the
RTL, the reference model and the testbench. ``make metal-source`` applies it
to a copy of the release 1.1 copy in ``build/metal/src`` and writes the design
file at the grade's period. The patch sits in a folder of its own, because the
1.1 copy, from which releases 1.1, 2.0 and 2.1 are built, takes every
``eco/*.patch``. ``make metal-synth`` synthesizes the copy at 1000 ps with the
grade's script and settings (36,077 logic cells). That netlist is the
reference that sign-off's equivalence check proves the fixed layout against,
and it has the same register names as release 2.1's.

In the RTL, REVISION joins BANK_STATUS as a read-only case of the register
decode: a read gives ``16'h0202``, and a write is taken as one to an unknown
register.


Gate list
---------

No tool computes a metal-only fix, so the gate list in
``eco/release_2_2/gates.txt`` is written by hand against the release 2.1 final
netlist, and checked against the 2.2 synthesis by ``make metal-gates``
(``scripts/metal_gates.py``).

The 2.2 synthesis changes 18 endpoints of 2.1's netlist: reply word bits 31
to 29, 21 to 9 and 1, and the configuration unit's own protocol event. Each
of them is what an ERROR reply to a read of 0x08 sets and a CONFIG reply of
0x0202 does not. All 18 fall back to one net of 2.1, ``_34345_``, the
unknown-register take that drives ``rebuffer2722``. Taking the REVISION read
out of that term turns the ERROR reply into a CONFIG reply with a zero data
field and drops the protocol event, so the list only has to gate that one net
and set data bits 9 and 1.

.. list-table::
   :header-rows: 1
   :widths: 16 8 20 56

   * - Gate
     - Kind
     - Spare
     - Function
   * - ``rev_low``
     - NOR2
     - ``spare_g43_nor1``
     - register bits 1 and 0 low
   * - ``rev_high``
     - NOR2
     - ``spare_g43_nor0``
     - register bit 2 and bits 7 to 4 low
   * - ``rev_field``
     - NAND2
     - ``spare_g43_nand0``
     - not both of the above
   * - ``rev_bit3``
     - NAND2
     - ``spare_g43_nand1``
     - not (register bit 3 and a read)
   * - ``rev_read``
     - OR2
     - ``spare_g43_or0``
     - not a read of 0x08
   * - ``rev_unknown``
     - AND2
     - ``spare_g43_and0``
     - unknown-register take without a read of 0x08, into ``rebuffer2722``
   * - ``rev_armed``
     - NAND2
     - ``spare_g06_nand0``
     - not (unknown-register take out of reset)
   * - ``rev_take``
     - NOR2
     - ``spare_g06_nor0``
     - read of 0x08 taken, out of reset
   * - ``rev_take_inv``
     - INV
     - ``spare_g06_inv0``
     - its complement
   * - ``rev_data9``
     - OR2
     - ``spare_g44_or0``
     - reply bit 9 set by it, into the flop's D
   * - ``rev_data1``
     - AND2
     - ``spare_g44_and0``
     - reply bit 1's select term cleared by it, into ``rebuffer3415``

Before the list was written, the 2.1 sign-off views gave the slack that the fix
may spend. At SS the 18 changed endpoints had +128.9 ps (reply bit 1) to +255.8
ps (the protocol event), and the nets of port 0's register field +107.8 ps (bits
7 to 4 not zero) to +226.3 ps (bit 3), so a few gates of depth fit. At FF the
endpoints had +36.9 ps of hold or more, which added delay can only raise.

The list has no flip-flop. Ten nets of 2.1 are tapped: the register field of
port 0's head (``_17745_``, ``_17748_``, ``_17747_``, ``_12035_`` and
``_17744_`` for bits 7 to 4), the read opcode (``net2015``), a buffered reset
from ``rst_q`` (``net4424``), the unknown-register take (``_34345_``), bit 9's
next state (``_34336_``) and bit 1's select term (``_34257_``). Their wiring
was read from the 2.1 DEF before any layout step, and all lie on M1 to M5
(``net4424`` has one M5 piece, the others stop at M4). Two nets that would
have served were refused for this reason: ``net2714``, the buffered take
itself, and ``net3407``, bit 1's select term behind its buffer, both run on
M6. With the 11 new nets, 21 nets change their pins.

``make metal-gates`` reads every tapped net's layers and fails on one that
reaches M6, compares the edited netlist with the 2.2 synthesis at all 8,539
endpoints over 8,192 random cycles, a third of them a read and a tenth a
write of 0x08 at the head of port 0, and proves the 277 endpoints of the
configuration unit with the SMT solver. ``make metal-equivalence`` then proves
the edited netlist equal to the 2.2 synthesis with the equivalence checker,
scan held off. ``make metal-gates-case`` shows the list refused without the
gate of bit 1 and with a tap on ``net2714``.


Layout
------

The fix runs on the routed 2.1 database in three steps under
``build/metal/flow``, then 2.1's final stage.

1. ``flow/metal_fix.tcl`` chooses each gate's spare by query: the nearest
   unused spare of its kind to the cells of 2.1 that the gate joins, or to the
   spares of its input gates where it joins none. It clears dont_touch on the
   used spares and their tie nets, moves their inputs off the tie nets onto
   the listed nets, connects the outputs and the moved pins, and takes the
   wiring off every net whose pins changed (27 nets: the 21 of the list and
   the six tie nets of groups 06, 43 and 44). It then checks that all 112,884
   cells keep their master, place and orientation.
2. ``flow/metal_route.tcl`` reads the patched DEF in a scratch session. Every
   other net, the clock included, is turned into special wiring with its
   shapes unchanged, because the router moves neighbouring wires on a routed
   database even when they are marked FIXED. The 27 nets are then routed on
   M2 to M5 alone (314 um of wire, no violation).
3. ``scripts/splice_def.py`` copies the routed nets into the patched DEF and
   leaves every other net's text as it was. The database of the final stage
   is read from the spliced DEF.

No timing repair runs, because it could only use spares too. The slack of the
changed paths against 2.1 is checked by ``make metal-timing``.


Masks
-----

``make mask-list`` compares the 2.1 and 2.2 GDS layer by layer and lists the
layers whose shapes or via instances differ. That list is the mask order of
the fix: M1, V1, M2, V2, M3, V3, M4, V4 and M5. M1 appears because vias were
placed and removed at the used spares' pins, although its merged geometry
does not change. No base layer and nothing from V5 up differs. The list
fails on any other layer, and ``make mask-list-case`` shows it refusing a
filler moved by one site.


Sign-off
--------

``signoff/olm_slice_2_2.toml`` includes the locked limits of the grade, takes
the 2.2 design file and synthesis, 2.1's inserted scan, allowed inputs and
modes, and a ``[frozen]`` table against the 2.1 final DEF. It keeps ports,
clock tree, placement, base layers, pins, pin order and outline, and the
layers V5 to V9 with their wires, vias and fill.

The goals are those of a metal-only fix: no cell added, removed, resized or
moved, and at most 40 nets rerouted. The nets goal was set from the first
proved list at twice its 21 changed nets, and lowered to 40 with the second
list (20 nets). The third list, again with 21 nets, kept 40, since a goal is
never raised.

The project's own checks run as on 2.1, with three more. The spare report
reads the used-spare list (``make spare-used-report``): each used spare is
wired as listed, every other spare still sits on its tie nets, and the spares
used and left are counted by kind and group. The mask list is described
above. The changed paths' slack is compared with 2.1 at SS and FF.


Results
-------

Figures are from the layout of run fix22-3 and its recorded sign-off run, and
the release run release-2.2, on a clean checkout, gave the same layout and
figures (Release 2.2 runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at SS, hold at FF (sign-off)
     - +56.7 ps, +11.1 ps
     - +47.0 ps, +11.1 ps
   * - Worst changed path, setup at SS and hold at FF
     - +128.9 ps, +36.9 ps
     - +47.0 ps, +37.0 ps
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (goals 0)
   * - Nets rerouted
     -
     - 27 (goal at most 40)
   * - Spares used
     - 0 of 768
     - 11 gates, no flip-flop
   * - Masks changed
     -
     - M1, V1, M2, V2, M3, V3, M4, V4, M5
   * - Mean register clock arrival against 1.1's
     - +6.0 ps, +5.6 ps
     - +6.1 ps, +5.6 ps
   * - Power at TT, IR drop
     - 83.24 mW, 0.69%
     - 83.24 mW, 0.69%
   * - Pins of the abstract
     -
     - 417 of 417 equal

The worst changed path runs from port 0's read pointer through the register
field, the decode and the gated unknown-register take to reply word bit 12. The
block's worst setup path is now that one, 9.7 ps below 2.1's worst, which is why
the minimum clock period of the Liberty models grows by 12.4 ps.
