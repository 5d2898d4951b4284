Liger-OLM release 2.0
=====================

Release 2.0 is a 1.0 GHz speed grade of release 1.1. It has the function,
register map and ports of 1.1, BANK_STATUS included, and keeps the outline,
the pins and their order, the reserved M7 groups and the supply pins, so a
chip can take either grade without a change at the block's boundary. Only
the implementation is new. The grade is synthesized, placed, clocked,
stitched and routed again at a period of 1000 ps.

A timing ECO on the 1.1 layout cannot reach that period. The layout of 1.0,
which 1.1 keeps, met 850 MHz with +60.1 ps of setup slack at SS, so at
1000 ps its worst path would miss by about 116 ps. That path runs from an
SRAM read through the modify step into a bank register, and 94% of the
layout's logic cells are RVT. Closing it needs a threshold-voltage assignment
from synthesis on and a placement built around it.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.1
     - Release 2.0
   * - Core clock (``core_clk``) at SS, 0.63 V, 100 C, with 5% OCV, setup
       slack at least 0
     - 1176.5 ps (850 MHz)
     - 1000 ps (1.0 GHz)
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
     - the same
   * - Hold slack at every corner
     - at least 0
     - the same
   * - Scan shift clock (``scan_clk``)
     - 10 ns
     - the same
   * - Port budgets in ``func``, from the registers' mean clock arrival
     - 530 ps in, 590 ps out
     - the same in ps
   * - Mean clock insertion delay at SS and FF (project clock check)
     - 285.9 ps and 165.4 ps
     - within 10 ps of release 1.1
   * - Sustained operations per cycle, uniform locks
     - at least 3.0
     - the same in cycles
   * - Release to next grant, uncontended
     - at most 9 cycles
     - the same in cycles
   * - Outline, pins and pin order, M7 groups, supply pins
     - those of release 1.0
     - frozen against the final layout of release 1.1
   * - Removed cells, SLVT share of logic cells
     - none, at most 28%
     - the same
   * - Static IR drop per rail, 5 mW for each SRAM
     - at most 3%, 0.70% at 850 MHz
     - at most 3%, taken at 1.0 GHz
   * - Power at TT with the workload run's activity
     - reported at 850 MHz
     - reported at 1.0 GHz

The port budgets stay the same in ps because the wires outside the block do
not change. The engines count release to grant and throughput in cycles, so
the 9 cycles now take 9 ns.


Sources and sign-off
--------------------

The grade is built from the 1.1 copy of the sources, which is the 1.0 RTL
with the BANK_STATUS patch applied (*Liger-OLM release 1.1*, section *The
change*). Its design file differs from that of 1.1 only in the clock period,
and so do its functional constraints. The build writes both from the 1.1
files, so the two grades cannot drift apart.

Sign-off reads ``signoff/olm_slice_1000.toml``, which includes the locked
limits of ``signoff/olm_slice_1000.limits.toml``. Those hold every limit of
``signoff/olm_slice.limits.toml``, with ``core_clk`` at 1.0 ns. The frozen
check compares the grade's final layout with the final layout of 1.1 and
holds the outline, the pins and their order, the M7 groups and the supply
pins. The clock tree and the placement are new, so they are not frozen.


Budgets
-------

Timing
~~~~~~

The period is 176.5 ps shorter than in 1.1, and every path loses that much
before OCV. The derivations follow *Liger-OLM design*, section *Budgets*. An
SRAM figure rests on the SRAM's typical-only Liberty, whose arcs the
constraints derate by 10% (twice the OCV), and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 18

   * - Path
     - Release 1.1, before OCV
     - Derivation at 1000 ps
     - Budget
   * - Register to register
     - 1,141.5 ps
     - 1000 - 35 = 965 ps, less 5% OCV
     - 917 ps
   * - SRAM read into the modify register (estimate)
     - 868.5 ps
     - 1000 - 35 - 240 (clock to output, 218 ps derated by 10%) - 33
       (register setup) = 692 ps, less 5% OCV
     - about 660 ps
   * - Register captured at an SRAM (estimate)
     - 1,091.5 ps
     - 1000 - 35 - 50 (SRAM setup) = 915 ps, less 5% OCV
     - about 870 ps
   * - Request input to port register
     - 611.5 ps
     - 1000 - 530 - 35 = 435 ps, less 5% OCV
     - 413 ps
   * - Port register to grant output
     - 551.5 ps
     - 1000 - 590 - 35 = 375 ps, less 5% OCV
     - 356 ps
   * - Bank clock gate enable
     - about 940 ps
     - 1000 - 140 (gate clocked early) - 35 - 60 (ICGx3 setup, RVT)
       = 765 ps, less 5% OCV
     - about 727 ps

Three of these paths are tight at 1000 ps.

The SRAM read into the modify register had +60.1 ps in 1.1 and would have
-116.4 ps at 1000 ps. Its logic and wires take about 808 ps at SS
(1176.5 - 35 - 33 - 240 - 60.1), so about a seventh of that delay must go.

The worst path captured at an SRAM runs from a bank's table initialisation
register to its SRAM address. It had +195.3 ps in release 1.0 (+195.2 ps on
the 1.1 views), so it keeps about +18.7 ps at 1000 ps. That slack bounds the
SRAM clock offset below.

The clock pin of a bank gate sees the clock about 140 ps before the registers
that drive its enable. The worst enable path had +167 ps at 850 MHz, so with
the RTL's RVT ``ICGx3`` it would miss by about 10 ps at 1000 ps.

Hold does not depend on the period. Sign-off keeps the 8 ps hold uncertainty
at every corner, and the flow repairs hold at FF with its 10 ps margin as in
1.1. The new tree and any SRAM clock offset change the hold paths, so the
hold buffers are built again with the layout.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip balances its clock against the block's mean register insertion
delay, and the port budgets count from that mean. In release 1.1 it is
285.9 ps at SS and 165.4 ps at FF (run release-1.1). A new tree moves it. The trees of runs
clock-0 and clock-1 (*Clock tree runs*) differed by 43 ps on one placement,
which in a chip balanced to 1.1 would put the grant outputs at 633 ps
against the engines' 590 ps.

The grade's mean insertion delay must therefore stay within 10 ps of that of
1.1, from 275.9 to 295.9 ps at SS and from 155.4 to 175.4 ps at FF. The
project's clock check holds the bound on the final layout. If you put the
grade into a chip balanced to 1.1, every port budget then moves by at most
10 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, by 1176.5 / 1000 = 1.18, and SLVT cells
add leakage. Sign-off reports power and IR drop at 1.0 GHz with the workload
run's activity and the SRAM power of 1.1. The block's drop was 0.70% at
850 MHz and is expected near 0.76 to 0.82% at 1.0 GHz.

The chip's grid takes the rest of the 3% per rail down to the M9 pins.
Release 1.1 left it 2.3%, and on top of the grade's drop that could reach
3.1%. A chip that may carry either grade therefore gets 3% less the larger
of the two grades' drops (*Liger-OLM integration notes*, section *Supplies
and IR drop*).


Closing the period
------------------

The levers are used in this order.

Threshold voltage
~~~~~~~~~~~~~~~~~

In the kit's SS Liberty an LVT gate is about 20% faster than its RVT twin,
and an SLVT gate about 32% faster. Synthesis targets 1000 ps with the same 5%
of extra late derate as in 1.1 and places:

* LVT on the bank modify and forwarding paths, the hash units and the logic
  of the clock gate enables,
* SLVT on the cells that still miss, within the 28% share of logic cells.

The SRAM clock offset gives at most about 15 ps, so this lever must close
about 100 ps of the SRAM read path alone. That is an eighth of the path's
808 ps. Because LVT takes about a fifth off a gate's delay, most of the
path's cell delay must move to LVT, and SLVT takes what remains.

Synthesis prices SLVT leakage with its leakage price setting, 0.04 in 1.0
and 1.1. A lower price lets it trade more leakage for slack. Release 1.0
leaked 1.04 mW of its 76.9 mW at TT (run release-1.0), and the power check
of the grade reports what the SLVT cells add.

The bank clock gates are the RTL's RVT ``ICGx3``, which synthesis keeps as
instantiated. The LVT ``ICGx3`` is on the restricted list and has about 15 ps
less setup, which covers the 10 ps that the worst enable lacks. Layout may
swap a gate for it, or place the gate nearer its enable logic.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Taking an SRAM's clock pin earlier than its bank's registers gives the read
path that much more time, and takes the same amount from every path captured
at the SRAM. The captured paths keep only about +18.7 ps at 1000 ps, so the
SRAM clock pins may be taken at most about 15 ps earlier than the bank
registers. Closing the read path's -116.4 ps by offset alone would leave the
initialisation path at -97.7 ps. A larger offset needs the paths into the
SRAM made faster by at least the added amount first.

Placement
~~~~~~~~~

The modify logic stays inside each bank channel, next to its SRAM's read
data pins (*Liger-OLM design*, section *Regions*). A register is duplicated
only where the equivalence check proves the copy equal to its original.


What stays the same
-------------------

* The function, register map and ports of release 1.1, with the interface
  and integration rules that go with them
* The outline, the pins and their order, the reserved M7 groups and the
  supply pins
* The restricted cell list, with no removed cell and at most 28% SLVT
* The port budgets in ps, and throughput and release to grant in cycles
* Full scan in eight chains with a 100 MHz shift. The stitch follows the new
  placement, so the chain lengths and inversions may differ from 1.1.
* The SRAM, its 10% derate and its 5 mW power figure


Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Cells at synthesis
     - 36,044
     - 34,460 at effort high
   * - Leakage price setting of synthesis
     - 0.04
     - 0.04
   * - SRAM clock offset against the bank registers
     - none
     - none, the SRAM clock pins lie within -3.6 and +2.5 ps of the
       registers' mean arrival
   * - SLVT share of logic cells, final netlist
     - 1.15%
     - 1.74%
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +60.1 ps, +14.7 ps
     - +62.7 ps, +12.1 ps
   * - Worst bank clock gate enable at SS (sign-off)
     - +198.1 ps
     - +161.4 ps, with the RTL's RVT ``ICGx3``
   * - Mean register clock arrival at SS and FF (clock check)
     - 285.9 ps, 165.4 ps
     - 285.0 ps, 167.7 ps
   * - SRAM margins at SS, launched and captured
     - +60.1 ps, +195.2 ps
     - +62.7 ps, +154.8 ps
   * - Power at TT with the workload's activity, leakage
     - 76.9 mW, 1.04 mW
     - 83.3 mW, 1.04 mW
   * - Static IR drop, VDD and VSS
     - 0.70%, 0.70%
     - 0.95%, 0.93%

The release 1.1 figures are from run release-1.1, and those of release 2.0 from
run release-2.0 (Release 2.0 runs). The plan above held except in two places.
Synthesis at effort high closed the read path by its threshold-voltage choice
with the 1.0 leakage price, so no price was lowered, no SLVT beyond 1.74% was
needed and the SRAM clock offset was left at zero. The paths captured at an
SRAM kept far more than the planned +18.7 ps. The worst of them now starts at
the reset register (``rst_q``) with +154.8 ps, so the table initialisation
paths that the plan expected to bind have at least as much. The bank clock gates kept the
RTL's RVT ``ICGx3`` with +161.4 ps on their enables, since the enable logic
itself moved to LVT and SLVT.
