Placement runs
==============

.. image:: olm_slice_placed.png
   :width: 400

The slice is placed from the synthesized netlist (27,827 cells, 4,998 registers,
14,393.7 um2 with the eight SRAMs, of which 3,157.8 um2 are standard cells) at 850 MHz,
slow corner, with scan flops swapped in, the bank clock gates at their channel mouths,
5% OCV and the setup uncertainty of 35 ps. You rebuild it with ``make place`` and
check it with ``make check-floorplan``.

Outline
-------

At 53% utilization the cells and SRAMs need 27,158 um2 of core. With a height of 1.4
times the width this gives a core of 139.266 x 194.94 um (2,579 sites by 722 rows) and a
die of 141.426 x 197.1 um, an aspect of 1.394. The standard cells came in at about half
of the planned budget, so the outline is smaller than the expected 150 x 210 um. The
bank channels (20 um) and the spine (15 um) were kept, and the two side columns took
the loss: each is 8.69 um wide instead of 14, and the middle band is 26.94 um high
instead of 42. The 264 request pins still fit beside the band at two M4 tracks apart.

Channel density caps
--------------------

The first run capped each bank channel at 55% density with a partial placement
blockage, to keep the queues and grant FIFOs out of the channels. The placer left
every channel empty, presumably because it counted the cap on top of its own density
target. Each bank's modify logic then sat in the band, away from its SRAM's pins, and
the modify paths missed by up to 1.86 ns::

   g_bank[4].u_bank.forward_select -> g_bank[4].u_bank.result_entry[123]
   2931.5 data arrival time, 1075.1 data required time
   -1856.3 slack (VIOLATED)

The caps were removed. The placer's own density target of 0.55 already bounds every
channel, and the modify result registers now sit in the channels beside their SRAMs.
The second run met timing with room to spare, and the channels hold 28 to 31% cell
area, which leaves the room that the SRAM hold buffers need. Note that some queue
flops still sit in the channels (75 of bank 0's in its own channel, and 47 of bank
4's in the north channel of banks 0 and 1), so placement alone meets the split of the
design review's finding 8 only in part.

.. list-table:: Placed results, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - Channels
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
     - Area with SRAMs (um2)
   * - 1
     - capped at 55%
     - -1856.3
     - -785,152.9
     - +37.9
     - 57.1%
     - 15,459
   * - 2
     - density target only
     - +62.1
     - 0
     - +36.9
     - 57.0%
     - 15,424

.. list-table:: Cell area by region in run 2 (cells whose origin lies in the region)
   :header-rows: 1

   * - Region
     - Cells
     - Density
   * - north channel, banks 0 and 1
     - 3,195
     - 28.5%
   * - north channel, banks 2 and 3
     - 3,538
     - 28.8%
   * - south channel, banks 4 and 5
     - 3,464
     - 31.4%
   * - south channel, banks 6 and 7
     - 3,453
     - 28.1%
   * - middle band
     - 13,227
     - 49.2%

The placer's routing estimate put the worst 5% of its bins at 0.94 of capacity
horizontally and 1.01 vertically, with the hot spots at the channel mouths.

Paths to watch
--------------

Nothing fails at placement. These are the closest paths, each from the RTL's own
registers or SRAM ports.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival (ps)
     - Cells
     - Slack (ps)
   * - ``g_bank[5].u_bank.u_sram.u_macro/rd_out[75]``
     - ``g_bank[5].u_bank.result_entry[122]``
     - 1030.4
     - 17
     - +62.1
   * - ``u_gnt_xbar.last_winner[10]``
     - ``g_bank[5].u_bank.fifo_head[8]``
     - 997.4
     - 22
     - +92.8
   * - ``g_bank[4].u_bank.u_sram.u_macro/rd_out[38]``
     - ``g_bank[4].u_bank.fifo_head[20]``
     - 1043.8 after the tree
     - 20
     - +56.8 after the tree

The first is the modify step (239.8 ps of it is the SRAM's derated clock to output).
The second is the grant port arbiter's choice popping a bank's grant FIFO. The third
is the modify step feeding the grant FIFO, which becomes the worst path once the
clock tree is built. Arrival times count from the launching clock edge.

Later stages, one trial
-----------------------

The same settings were taken through the clock tree, routing and the final report.
Behind the tree the repair added 684 hold buffers and left setup at +56.8 ps. Routing
ended with no violation. The final report shows +56.1 ps of setup slack, no setup or
hold violation, no slew or capacitance violation, and a static drop of 13.5 mV on VDD
and 13.9 mV on VSS (2.1% and 2.2%, the flow's own estimate). The final netlist holds
no removed cell, and SLVT is 2.5% of its logic cells. Sign-off's slack and electrical
checks on this routed trial passed in both modes at both corners, with +71.4 ps of
setup slack and +13.2 ps of hold slack. These figures rest on the typical-only SRAM
model, so they are estimates.

Note that the clock gate enables see 217 ps of setup skew behind the tree, because each
gate is clocked near the root while the registers that drive its enable are clocked at
the leaves.

Unchecked
---------

* Hold at the fast corner was repaired by the flow but is not reported here.
* The shift mode's constraints are not read by the flow.
* The placed netlist was not proved equal to the RTL.
* Routing congestion is judged from the placer's estimate, not from a global route map.
* Sign-off's early run on the placed DEF gave SIGNOFF PARTIAL with lock, placement
  (taps), exceptions, constrained and sdc passed. No full sign-off run was made, so
  the grid, IR drop, DRC and LVS of the trial are not judged.
