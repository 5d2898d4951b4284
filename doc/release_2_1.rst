Liger-OLM release 2.1
=====================

Release 2.1 is the layout of the 1.0 GHz grade that the chip tapes out. It is
release 2.0 with groups of spare cells, so that a later fix of a few dozen
gates can be made in the metal layers alone, on masks that leave the base
layers (wells, implants, diffusion, poly and the cells) as they are. The
function, sources, constraints, abstract, pins and their order, outline, M7
groups and supply pins are those of release 2.0, and so are the timing
targets: 1000 ps at SS with 5% OCV, and hold at every corner.

Releases 1.0, 1.1 and 2.0 build and sign off as before. Release 2.0 builds
without the spare step, to the same final DEF as its release run.


Spare groups
------------

A spare group is a small set of cells that drive nothing, placed together.
A metal-only fix wires them into the logic around them. The mix follows the
gates that the changes so far have needed: the BANK_STATUS patch of release
1.1 (a decoded register read, a mux into a reply word, a counter bit) and
the bank modify step.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - Cell
     - Master
     - Count
     - Inputs tied to
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low (D, SE, SI), CLK on ``clk``
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - low
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - low
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - high, low
   * - AND2, OR2, XOR2
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 1 each
     - high, low, low
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - high
   * - tie-low, tie-high
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - (drive the ties)

A group holds 16 cells in 7.506 um of one 0.27 um row, 2.03 um2, most of it
the two flip-flops. The gates are LVT, because the grade's timing-critical
logic is LVT and a metal-only fix cannot change a cell's threshold voltage.
The flip-flops are the design's RVT scan flip-flop. Every spare is on the
restricted list, none is SLVT and none is of a removed family.

The cells of group ``NN`` (00 to 47) are named ``spare_gNN_KIND``, with the
kinds ``dff0``, ``dff1``, ``inv0``, ``inv1``, ``buf0``, ``nand0``, ``nand1``,
``nor0``, ``nor1``, ``and0``, ``or0``, ``xor0``, ``aoi0``, ``oai0``,
``tielo`` and ``tiehi``. The tie nets are ``spare_gNN_lo`` and
``spare_gNN_hi``. The project's checks find the spares by these names.

Connection
~~~~~~~~~~

Every spare input is tied through its group's tie cell, never to a rail,
and every output is left open. The flip-flops' data, scan enable and scan
input and the inputs of the inverters, the buffer, NOR2, OR2 and XOR2 are on
the tie-low cell. The inputs of NAND2, AND2, AOI22 and OAI22 are on the
tie-high cell, so each tie drives about half of the group's 31 inputs.

The spare gates and the tie nets are dont_touch, so that repair leaves them
alone. The spare flip-flops are not, because the tree builder stops on a
dont_touch flip-flop. Their clock pins are on ``clk`` before the clock tree
is built, so the tree balances them with every other register. A fix that
uses one then changes no clock wiring, and the timer sees no unclocked
register. They stay out of the scan chains, since they test nothing.

Placement
~~~~~~~~~

There are 48 groups, 768 cells. They follow the logic of release 2.0's
placement, whose global placement the 2.1 flow repeats exactly up to the
spare step:

* three in each of the four bank channels (12),
* two at each channel's mouth in the middle band (8),
* three in each port column and in the spine, north and south of the band
  (18),
* two rows of five across the middle band, at 30% and 70% of its height and
  about 29 um apart along it (10).

In a channel, a column or a band row the groups are spread so that the
farthest logic cell is as near as it can be. The figure that matters is
reach, the Manhattan distance from a logic cell to the centre of the nearest
complete group. It must be at most 25 um, so that a new net of a fix is no
longer than the nets that the router already closes at 1.0 GHz.


In the flow
-----------

The spare step, ``flow/spare_cells.tcl``, runs after global placement and the
repair that follows it, and before detailed placement. It reads the rows and
the cells that global placement left in them, finds for each group the least
occupied span of a row within two rows and about 8 um of its spot, creates
and ties the group there, joins the supply pins, legalizes the design with
the spares and fixes them. The design is then clocked, repaired, routed and
filled as release 2.0 is, with release 2.0's settings and extraction.

You build the layout with ``make spare-final`` into ``build/spare``, and
sign it off with ``make signoff`` or ``make release`` together with the
three earlier releases.

A fix after tape-out may change only the metal layers and vias. It keeps
every cell and its place, fill and decap included, and it must reach each
spare cell's pins from above. A fix that uses a spare flip-flop stitches it
into the nearest chain in the same change. The chain checks then count it
as a chain flop, and allow one more flop of difference between the chains'
lengths for each spare flip-flop so used.


Clock tree
----------

The spare flip-flops join ``clk`` before the tree is built, about 1.3% more
sinks. Their number hardly moves the mean register arrival, but their place
does. The groups that cover the port and repair buffers at the die's south
edge put flip-flops farther from the clock root, at the north edge, than any
register of release 2.0, and the tree builder balances every register to
them. With 2.0's delay buffer below the ``clk`` port the mean arrival came to
20.5 ps (SS) and 14.8 ps (FF) above release 1.1's, beyond the 10 ps that the
chip's port budgets allow (*Liger-OLM release 2.0*, section *Clock insertion
delay*). Release 2.1 therefore takes no buffer there, and its means lie
6.0 ps and 5.6 ps above 1.1's.


Sign-off
--------

Sign-off reads ``signoff/olm_slice_2_1.toml``. It includes the locked limits
of the grade, ``signoff/olm_slice_1000.limits.toml``, and takes the grade's
design file, netlist, constraints, inserted scan ports and the allowance for
the reserved request bits. Its frozen check compares the 2.1 final layout with
the final layout of release 2.0 and keeps the ports, pins, pin order and
outline, with no exception. The spares need no ``[[allow]]`` entry: the
structure check looks at the design's ports, and an entry that matches nothing
fails the run.

The project's own checks run on the 2.1 layout as on 2.0's, with three
additions:

* ``make spare-report`` (``scripts/spare_report.py``) reads the final DEF and
  the kit's LEFs. It counts the groups and cells by kind, and fails on a group
  that lacks a cell or has a wrong master, on a spare input that is not on its
  group's tie net of the right polarity (on a rail, open or on a signal net),
  on a connected spare output, on a spare flip-flop whose clock does not reach
  the ``clk`` port through the tree or that lies in a chain, and on a worst
  reach over 25 um. ``make spare-report-case`` shows it failing on a copy of
  the DEF without ``spare_g05_xor0``, with ``spare_g11_nand1`` input B on the
  VSS rail, and with that input open.
* The floorplan check and the scan shift run leave the spare flip-flops out of
  the chain count by name (``SPARE_PREFIX``). ``make
  spare-check-floorplan-case`` and ``make spare-scan-sim-case`` show each of
  them failing on the 2.1 layout with the spares counted, 7,283 chained flops
  against 7,379.
* ``make power-figures`` gives the standard cells' leakage apart from the
  SRAMs', from the power check's figures and the SRAM's Liberty (128.9 uW an
  SRAM at TT).

Sign-off draws 63 of the die's 315 windows for its DRC run, weighted by signal
wiring. Because this is the layout that is taped out, ``make spare-drc-draws``
runs the deck on twelve further draws (seeds 2 to 13, each with its own output
folder, four at a time), and ``make spare-drc-windows`` lists the windows that
no draw covered with the signal wire pieces in each.


What stays the same
-------------------

* The function, sources, constraints, netlist and scan chains of release 2.0
* The abstract, the pins and their order, the outline, the M7 groups and the
  supply pins
* The timing targets, the port budgets in ps and the bound on the mean clock
  arrival against release 1.1
* The restricted cell list, with no removed cell and at most 28% SLVT
* Release 2.0's layout, which builds without the spare step


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +62.7 ps, +12.1 ps
     - +56.7 ps, +11.1 ps
   * - Spare cells, complete groups
     - none
     - 768, 48 of 48
   * - Worst reach from a logic cell to a complete group, 99th percentile
     - none
     - 22.1 um, 18.8 um
   * - Logic cells, SLVT share
     - 41,515, 1.74%
     - 40,849, 1.29%
   * - Mean register clock arrival at SS and FF, against 1.1's
     - -0.9 ps, +2.3 ps
     - +6.0 ps, +5.6 ps
   * - Clock skew at SS (clock check)
     - 20.7 ps
     - 26.1 ps
   * - SRAM margins at SS, launched and captured
     - +62.7 ps, +154.8 ps
     - +56.7 ps, +190.0 ps
   * - Power at TT with the workload's activity, clock tree
     - 83.3 mW, 4.20 mW
     - 83.2 mW, 4.03 mW
   * - Leakage at TT: SRAMs, standard cells
     - 1,031.2 uW, 11.5 uW
     - 1,031.2 uW, 10.4 uW
   * - Static IR drop, VDD and VSS
     - 0.95%, 0.93%
     - 0.69%, 0.69%
   * - Global route overflow
     - 22 tracks
     - 11 tracks
   * - DRC windows checked on the final layout, violations
     - 112 of 315 over three draws, 0
     - 172 of 315 over 13 draws, 0

The release 2.0 figures are from run release-2.0 and those of release 2.1 from
run spare-2, which the release run release-2.1 repeated exactly (Release 2.1
runs). The spares themselves leak about 0.3 uW, but
the standard cells' leakage fell by 1.1 uW, since the new layout's repair left
fewer SLVT and LVT cells (527 and 3,026 against 721 and 4,091). The worst
point of the IR drop moved from a clock buffer in the east column in 2.0 to a
bank register at the east edge, and the 2.1 tree has 366 clock buffers
against 430.
