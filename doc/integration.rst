Liger-OLM integration notes
===========================

Each cluster of 16 packet engines has its own ``olm_slice``, and a flow's
packets only ever use the slice of the cluster that the flow is pinned to.
The block is one flat, routed macro of 147.96 x 206.28 um on ASAP7, under the
foundry's restricted cell list. It keeps lock order exact only if the
dispatcher and the engines keep the rules in section Dispatcher and engines.
The words, operations and registers are defined in *Liger-OLM interface*.
Figures below come from the run named with them, recorded in the runs table of
the repository.


Pins
----

The signal pins are on M4 (west and east edges) and M5 (north and south
edges), at the die boundary. Positions are in um from the die's lower left
corner, and each pin is 0.084 um long on its edge. Port 0 is northmost on
both side edges, and within a port the pins run from ``valid`` and ``ready``
down through the data bits from 63 (or 31) to 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 8 25 26

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position (um)
     - Budget at 850 MHz
   * - ``req0_valid``, ``req0_ready``, ``req0_data[63:0]``
     - in, out, in
     - west
     - M4
     - x 0.042, y 109.548 to 115.788
     - 530 ps input, 590 ps output (``ready``)
   * - ``req1_*``
     - as port 0
     - west
     - M4
     - x 0.042, y 103.212 to 109.452
     - as port 0
   * - ``req2_*``
     - as port 0
     - west
     - M4
     - x 0.042, y 96.876 to 103.116
     - as port 0
   * - ``req3_*``
     - as port 0
     - west
     - M4
     - x 0.042, y 90.540 to 96.780
     - as port 0
   * - ``gnt0_valid``, ``gnt0_data[31:0]``
     - out
     - east
     - M4
     - x 147.918, y 111.180 to 118.860
     - 590 ps output
   * - ``gnt1_*``
     - out
     - east
     - M4
     - x 147.918, y 103.260 to 110.940
     - 590 ps output
   * - ``gnt2_*``
     - out
     - east
     - M4
     - x 147.918, y 95.340 to 103.020
     - 590 ps output
   * - ``gnt3_*``
     - out
     - east
     - M4
     - x 147.918, y 87.420 to 95.100
     - 590 ps output
   * - ``clk``, ``rst_n``
     - in
     - north
     - M5
     - y 206.238, x 72.972 and 74.940
     - ``rst_n`` 530 ps input
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - south
     - M5
     - y 0.042, x 68.172 to 79.692
     - 530 ps input, 590 ps output in ``func``, 3,000 ps in ``shift``

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers, so it already allows for the block's clock
insertion delay. The minimum delay outside is 0 on every port. The block's
timing assumes that every input is driven by a ``BUFx2_ASAP7_75t_R`` and that
every pin, input or output, is loaded with 5 fF.


Reserved M7 groups
------------------

The block leaves 25 groups of M7 tracks free over its full height for the
cluster buses that cross it, one every 6.144 um (96 tracks of 0.064 um) from
the die's west edge. Each group is 2.048 um wide (32 tracks), and the last
one is cut to 8 tracks by the east edge. The groups hold 776 of the block's
2,312 M7 tracks (0.336). No shape of the block lies inside a group, and the
abstract leaves them open. Route the buses in these groups only, on M7 and
on the preferred (vertical) direction, with the technology's default width
and spacing. Every other M7 track over the block is taken by its signals and
supply straps.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - x range (um)
     - M7 tracks
   * - 0
     - 0.000 to 2.048
     - 32
   * - 1
     - 6.144 to 8.192
     - 32
   * - 2
     - 12.288 to 14.336
     - 32
   * - 3
     - 18.432 to 20.480
     - 32
   * - 4
     - 24.576 to 26.624
     - 32
   * - 5
     - 30.720 to 32.768
     - 32
   * - 6
     - 36.864 to 38.912
     - 32
   * - 7
     - 43.008 to 45.056
     - 32
   * - 8
     - 49.152 to 51.200
     - 32
   * - 9
     - 55.296 to 57.344
     - 32
   * - 10
     - 61.440 to 63.488
     - 32
   * - 11
     - 67.584 to 69.632
     - 32
   * - 12
     - 73.728 to 75.776
     - 32
   * - 13
     - 79.872 to 81.920
     - 32
   * - 14
     - 86.016 to 88.064
     - 32
   * - 15
     - 92.160 to 94.208
     - 32
   * - 16
     - 98.304 to 100.352
     - 32
   * - 17
     - 104.448 to 106.496
     - 32
   * - 18
     - 110.592 to 112.640
     - 32
   * - 19
     - 116.736 to 118.784
     - 32
   * - 20
     - 122.880 to 124.928
     - 32
   * - 21
     - 129.024 to 131.072
     - 32
   * - 22
     - 135.168 to 137.216
     - 32
   * - 23
     - 141.312 to 143.360
     - 32
   * - 24
     - 147.456 to 147.960
     - 8


Supplies and IR drop
--------------------

The supply pins are the block's M9 straps, 1.6 um wide and running from
y 1.07 to 205.21 um: ``VDD`` at x 8.28 to 128.28 um every 20 um (7 straps)
and ``VSS`` at x 5.08 to 145.08 um every 20 um (8 straps). M8 and M9 carry
supplies only. Connect the chip's grid to every strap.

The specification allows 3% of static IR drop per rail. The block's own drop,
fed at its M9 pins with ideal supplies, is 0.70% (4.9 mV, run release-1.0) at
850 MHz and 0.95% (6.6 mV, run g1000-2) in the 1.0 GHz grade of release 2.0.
A chip that may carry either grade must therefore keep its own grid's drop down
to the M9 pins within 3% less the larger of the two, 2.05%. A chip that carries
only release 1.0 or 1.1 keeps the 2.3% that those releases allowed. Release 2.1,
the tape-out base of the grade, drops 0.69% on both rails (run spare-2), so a
chip that carries 2.1 alone may keep 2.31%, and the 2.05% stands for a chip
that may carry 2.0 as well. The block draws
76.9 mW at TT with the workload run's activity. Of that, sign-off puts 58.3 mW
in the eight SRAMs, because it adds the specification's 5 mW for each SRAM to
the power that the SRAM's Liberty gives. The IR figure is therefore taken at
about 7.3 mW for each SRAM, above the specification's 5 mW. Both SRAM figures
are estimates, since the SRAM has only a typical view.


SRAM timing margins
-------------------

Every arc of the SRAM comes from its typical-only Liberty, with the 10% derate
of the constraints on top of the 5% OCV. The worst setup path of the block is
an SRAM read into a bank register, so set a real SRAM model against these
figures, taken at SS from the release 1.0 views with ``make sram-margins``.
They are not a sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - Path
     - Worst in release 1.0
     - Slack
     - Room in the SRAM's figure
   * - Launched at an SRAM
     - ``g_bank[2]`` read data bit 40, through the modify logic, into the
       bank's grant FIFO fill register
     - +60.1 ps
     - Clock-to-output 239.8 ps with the derate (218.0 ps in the Liberty) may
       grow by 60.1 ps, or 25%
   * - Captured at an SRAM
     - ``g_bank[3]`` address bit 1 from the bank's table initialisation
       register
     - +195.3 ps
     - Input setup of 50.0 ps may grow by 195.3 ps, to about 4.9 times its
       value


Clock, modes and scan
---------------------

The block has one clock port, ``clk``, and no asynchronous clock. It carries
the core clock (``core_clk``, 850 MHz, or 1.0 GHz in release 2.0) in the ``func`` mode and the scan shift
clock (``scan_clk``, 100 MHz) in the ``shift`` mode. The two modes are
exclusive and are told apart by ``scan_en``, which the constraints hold by
case analysis (0 in ``func``, 1 in ``shift``). Keep ``scan_en`` low in
functional operation.

Scan is full. The 7,283 flip-flops are muxed scan flops stitched into eight
chains, from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only an
inverted output, so a chain may invert the pattern that is shifted through it.
In run release-1.0 chains 2, 5 and 7 hold 911 flops and invert, and the other
five hold 910 and do not. The stitch follows the placement, so a new layout can
change both. Shift at 100 MHz with ``scan_en`` high. The shift mode has 6.5 ns
of setup slack at SS. ``make scan-sim`` flushes a pattern through every chain
of the final netlist and traces each chain's inversion (Verification, section
Project checks).

In the kit's Liberty, a clock gate whose test enable is held high passes no
clock to the timer, and the shift constraints hold ``scan_en`` at 1. A
chip-level ``shift`` run with the block's shift constraints and the kit's
views therefore leaves every register behind the block's clock gates without
a clock, and it reports no warning. In release 3.0 these are the 6,700 of the
7,283 flip-flops and the eight SRAM clock pins that sit behind its 139 clock
gates, and release 3.1 has the same 139 gates and 7,283 flip-flops. The block's own sign-off times them. At the chip, either time only the
block's boundary in ``shift`` and rely on the block's sign-off inside it, or
use a clock gate view that passes the clock while the test enable is high.


Reset
-----
A reset of the slice alone loses every lock, waiter and pass, and the slice
gives no reply for anything that was in it. The engines must drop or
re-dispatch every packet in flight, including one whose request was taken on
the first edge that samples ``rst_n`` low. A re-dispatched packet is a new
dispatch for the FIRST rule.

Reset is synchronous. ``rst_n`` is sampled on ``clk``, so the chip must
deliver it synchronous to that clock, and a single low edge is a complete
reset. The request ports stay not ready during reset and while the table is
cleared: every bank writes its 256 entries, and ready rises 259 cycles after
the first edge that samples ``rst_n`` high (bench, reset run). Wait for ready
rather than counting cycles.


Dispatcher and engines
----------------------

* Number the packets of each flow consecutively, modulo 4096.
* Keep a count of unfinished packets for each flow.
* Mark a packet FIRST when no earlier packet of its flow was unfinished at
  its dispatch (the count is zero), and send the mark with the packet's
  ACQUIRE or PASS.
* Mark a RELEASE LAST when its packet is the only unfinished packet of its
  flow as the RELEASE is sent (the count is one). The slice then frees the
  flow's entry at once, and a new flow that collides with it can allocate it
  without waiting for the entry to age.
* Send exactly one ACQUIRE or one PASS for each packet and lock, apart from
  the resends after RETRY, and a RELEASE from the thread that was granted.
* Every request that is not FIRST must reach the slice within one epoch
  (65,536 cycles) of its packet's dispatch, and every resend of it within one
  epoch of the cycle in which the slice sets the RETRY on its grant port. The
  time the RETRY takes to reach the engine therefore counts against the
  bound. A request that arrives later can find its flow's entry taken over
  by another flow, and then gets RETRY for as long as it is sent.
* Every DONE must reach the dispatcher within one epoch of the cycle in which
  the slice sets it on its grant port. When a packet is dispatched while a
  DONE of its flow is still on its way, its request must reach the slice
  within one epoch of that DONE's cycle, if that is earlier than its
  dispatch. Otherwise the entry that the PASS left idle can be taken over
  before the request arrives, and the flow has no FIRST packet left to
  allocate it again.
* On releases up to 3.0, keep each of these deadlines with 410 cycles to
  spare. Those releases can give an idle entry away within cycles of the
  deadline, since a request is modified up to 367 cycles after its
  acceptance and a reply set up to 38 cycles after the modification that
  stamped the entry (*Liger-OLM design*, section *Take-over margin*).
  Release 3.1 keeps that margin itself.

A packet is finished, for the FIRST and LAST marks, once its engine has sent
RELEASE, or once its PASS has been answered DONE. A RELEASE can be counted at
once because the entry stays held until it arrives. A PASS must wait for its
DONE, because a PASS that is still on its way can yet get RETRY. If the next
packet were marked FIRST before the DONE, it could overtake the PASS and
allocate the entry at its own sequence, and the PASS would then get LATE.
Never mark a PASS LAST, since the slice ignores the mark there. A flow that
ends with a PASS leaves its entry idle, and the entry ages as before.

Replies leave on the grant port of the thread they name, which for a grant
after a RELEASE or PASS is the waiter's, not the releaser's. The grant ports
have no backpressure, so every engine must take a reply in the cycle it is
presented.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reply
     - What the engine does
   * - GRANT
     - Works on the flow state, then sends RELEASE with the granted sequence.
   * - DONE
     - Counts the packet finished for this lock.
   * - RETRY
     - Sends the same request again after a back-off, with the same FIRST
       mark, sequence and thread. RETRY lasts while the packet's FIRST
       predecessor has not arrived, while the window is full, while another
       flow's entry is live, which has no bound while that flow always has a
       packet unfinished, or for up to two epochs and 4,096 cycles while a
       FIRST take-over waits for an idle entry to age.
   * - LATE
     - Drops the packet or hands it to software.
   * - ERROR
     - Drops the packet and reports it.

While the dispatcher and every engine keep these rules, no engine receives
LATE, and a lock request gets ERROR only after a parity error on its entry.
Any other LATE or ERROR points to a fault of the dispatcher or an engine, and
never to a normal race between requests. A refused configuration write also
replies ERROR, to the thread that sent it.


Configuration
-------------

Configuration goes in on request port 0 and every reply to it comes out on
grant port 0. Change the seed or the bank enables only while no packet is in
flight. The slice refuses the write with ERROR while any lock is live, but it
cannot see a packet whose request has not arrived yet, and such a request
would find its flow's entry cleared. After a parity error, stop the traffic
and write SEED_HI (the seed may keep its value) to clear the poisoned entries.
The slice does not check the live count of a bank that holds a poisoned
entry, so it accepts that write even though the poisoned entry was live. The
error counters can be read and written at any time.

From release 1.1, read BANK_STATUS (0x03) first. Its low byte shows which
banks hold a poisoned entry, and its high byte which banks have a live entry,
a poisoned bank's live bit included. A seed or enable write clears the bits of
every enabled bank.


Release 1.1
-----------

Release 1.1 changes only the register map. BANK_STATUS (0x03) is read-only and
gives the poisoned flag and the live bit of each bank (*Liger-OLM interface*,
section *Bank status*). The release is an ECO on the routed layout of 1.0
(*Liger-OLM release 1.1*), so the outline, the pins, the M7 groups, the supply
straps, the clock tree and the scan chains are those of 1.0. The views of 1.1
are written to ``build/eco/views`` and are read back as 1.0's are.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change from release 1.0
   * - Pins and LEF
     - None. ``make compare-views`` finds all 417 pin shapes of the abstract
       equal, and sign-off's frozen check keeps the pins, their order and the
       outline.
   * - Netlist
     - 213 cells added and 176 removed by the ECO, 23 sized up and 5 of those
       moved by up to 0.54 um, all in and around the configuration unit and
       port 0's request buffer (run eco11-1). The scan chains keep their
       lengths and inversions.
   * - Liberty
     - Every arc stays, and its value moves by a few ps as the clock tree's
       loads and the parasitics change. At 20 ps of transition and 5 fF of load
       at SS, the largest moves are +5.7 ps on the clock-to-output of
       ``gnt0_data[31]``, +4.7 ps on the setup of ``req0_data[14]`` and
       -4.1 ps on its hold (run eco11-1).
   * - Constraints, SPEF, GDS
     - The same constraints. New parasitics and GDS from the ECO layout.
   * - SRAM margins
     - The same worst paths, with +60.1 ps launched at an SRAM and +195.2 ps
       captured at one (``make sram-margins VIEWS_DIR=build/eco/views``).


Release 2.0, the 1.0 GHz grade
------------------------------

Release 2.0 has the function and abstract of release 1.1 and is laid out again
for a 1000 ps core clock (*Liger-OLM release 2.0*). You can put either grade in
the same place: the pins, their order, the outline, the M7 groups and the supply
straps are equal, and both grades clock their registers at the same mean
arrival within 10 ps. Its views are written to ``build/grade/views`` and are read
back as 1.0's are. Figures below are from run g1000-2 (Release 2.0 runs) unless
another run is named.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View or figure
     - Change from release 1.1
   * - Pins and LEF
     - None. ``make compare-views`` with 1.1's views before the grade's finds
       all 417 pin shapes equal, and sign-off's frozen check keeps the pins,
       their order and the outline of the 1.1 layout.
   * - Netlist
     - New. 34,451 logic cells at synthesis and 41,515 placed, against 36,035
       and 44,399 in 1.1. SLVT is 1.74% of the logic cells.
   * - Scan chains
     - The same eight chains with the same lengths and inversions: chains 2,
       5 and 7 hold 911 flops and invert, the other five hold 910 and do not.
   * - Liberty
     - Every arc stays, with new values. At SS, 20 ps of transition and 5 fF of
       load, the largest input setup falls from 166.2 ps (``req2_valid``) to
       73.1 ps (``req3_valid``), the largest clock-to-output from 574.7 ps
       (``scan_out[3]``) to 515.8 ps (``gnt1_data[29]``), and the largest
       input hold rises from 176.6 ps to 206.2 ps (``scan_in[0]``), 126.2 ps
       at FF. Each hold stays below the mean clock arrival, from which the
       inputs' budgets count.
   * - Mean register clock arrival
     - See the table below.
   * - Power at TT, workload activity
     - 83.3 mW at 1.0 GHz against 76.9 mW at 850 MHz: 61.4 mW in the SRAMs
       (58.3 mW), 4.2 mW in the clock tree (3.6 mW) and 1.04 mW of leakage
       (1.04 mW).
   * - Static IR drop
     - VDD 0.95% and VSS 0.93% (6.6 and 6.5 mV), against 0.70% on both rails
       in 1.1. See Supplies and IR drop for the chip's share.
   * - SRAM margins at SS
     - Launched at an SRAM +62.7 ps (``g_bank[0]`` read data bit 40), so the
       SRAM's derated clock-to-output of 239.8 ps may grow by 26%. Captured at
       an SRAM +154.8 ps (``g_bank[6]`` address bit 5). The SRAM clock pins lie
       within -3.6 and +2.5 ps of the registers' mean arrival, with no planned
       offset.

The chip balances its clock against the block's mean register arrival. The
project's clock check measures it on the final layout of each grade at SS and
FF (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1 (run release-1.1)
     - Release 2.0 (run g1000-2)
     - Difference
   * - SS
     - 285.9 ps
     - 285.0 ps
     - -0.9 ps
   * - FF
     - 165.4 ps
     - 167.7 ps
     - +2.3 ps

The grade reaches this through one LVT buffer between the ``clk`` port and the
root of its tree. A chip balanced to release 1.1 therefore sees each port budget
of the grade move by under 3 ps.


Release 2.1, the tape-out base
------------------------------

Release 2.1 is release 2.0 laid out again with 48 groups of spare cells, so
that a later fix of a few dozen gates can be made in the metal layers alone
(*Liger-OLM release 2.1*). It has 2.0's function, netlist, abstract, pins and
their order, outline, M7 groups and supply pins, and its mean register clock
arrival lies within 10 ps of release 1.1's, so you can put it in the place of
either grade. Its views are written to ``build/spare/views`` and read back as
2.0's are, and the spare report (``olm_slice_spares.txt``) joins them there.
Figures below are from run spare-2, and the release run release-2.1 gave the
same (Release 2.1 runs).

.. image:: ../runs/olm_slice_2_1_spare_map.png
   :width: 400

The spare map marks each of the 768 spare cells in red on the 2.1 layout,
without wiring, fill or the layers above M5. Each group is one row of 16
cells, about 7.5 um long.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View or figure
     - Change from release 2.0
   * - Pins and LEF
     - None. ``make compare-views`` with 2.0's views before 2.1's finds all
       417 pin shapes equal, and sign-off's frozen check keeps the ports,
       pins, their order and the outline of the 2.0 layout.
   * - Netlist
     - The grade's netlist with 48 spare groups. 40,849 logic cells and 768
       spare cells, which drive nothing. The cell report lists the spares by
       kind apart from the logic cells.
   * - Scan chains
     - The same eight chains as 2.0's, stitched before the spares are placed.
       The 96 spare flip-flops are in no chain.
   * - Liberty
     - Every arc stays, with new values. At SS the largest moves are on the
       scan inputs' setup and hold (up to 75.1 ps, ``scan_in[4]``) and the
       grant outputs' transition (up to 58.6 ps, ``gnt1_data[23]``).
   * - Mean register clock arrival
     - 291.9 ps at SS and 171.0 ps at FF, +6.0 and +5.6 ps from release
       1.1's (2.0: -0.9 and +2.3 ps). The 2.1 tree has no delay buffer below
       the ``clk`` port, because its spare flip-flops at the die's south edge
       make it longer.
   * - Power at TT, workload activity
     - 83.2 mW against 83.3 mW: 61.4 mW in the SRAMs, 4.03 mW in the clock
       tree (4.20 mW), and 1.042 mW of leakage, of which the standard cells
       take 10.4 uW (11.5 uW) and the SRAMs 1,031.2 uW.
   * - Static IR drop
     - VDD 0.69% and VSS 0.69%, against 0.95% and 0.93% in 2.0. The chip's
       share stays 3% less the larger drop of the grades it may carry
       (Supplies and IR drop), 2.05% with 2.0.
   * - SRAM margins at SS
     - Launched at an SRAM +56.7 ps (``g_bank[3]`` read data bit 76),
       captured +190.0 ps (``g_bank[2]`` address bit 2). The SRAM clock pins
       lie within -11.1 and +7.7 ps of the registers' mean arrival.

Spare cells
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - A group
     - Block
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 96
   * - inverter, buffer
     - ``INVx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 2, 1
     - 96, 48
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 96 each
   * - AND2, OR2, XOR2
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 1 each
     - 48 each
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - 48 each
   * - tie-low, tie-high
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - 48 each

Every logic cell has a complete group within 22.1 um (Manhattan, to the
group's centre), and 99% have one within 18.8 um (``make spare-report``).

A metal-only fix
~~~~~~~~~~~~~~~~

A fix after tape-out changes only the routing layers and vias. It must keep
every cell and its place, fill, decap and tap cells included, and the supply
grid. To use a spare, you cut its input from the tie net, wire it into the
logic and wire its output to the load, and you leave the unused spares of the
group on their ties. A fix that uses a spare flip-flop also stitches it into
the nearest scan chain. The chain checks then count it as used and allow one
more flop of difference between the chains' lengths for each one. The spare
flip-flops are already on the clock tree, so a fix changes no clock wiring.


Release 2.2, REVISION by a metal-only fix
-----------------------------------------

Release 2.2 is release 2.1 with REVISION (0x08, reads 0x0202) wired from 11 of
its spare gates in M1 to M5 and V1 to V4 (*Liger-OLM release 2.2*). Every cell
and its place, the clock tree, the pins and their order, the outline, the M7
groups and the supply grid are 2.1's, so you can put it in the place of 2.1
and order only the masks below. Its views are written to ``build/metal/views``
and read back as 2.1's are, with the spare report (``olm_slice_spares.txt``),
the used-spare list (``olm_slice_used_spares.txt``) and the mask list
(``olm_slice_masks.txt``). Figures below are from the layout of run fix22-3
and its sign-off runs, and the release run release-2.2 gave the same (Release
2.2 runs).

.. image:: ../runs/olm_slice_2_2_fix.png
   :width: 600

The picture shows the area of the fix, west of the middle band: the used
spares as boxes and the changed nets traced on their layers, without other
wiring, fill or the layers above M5.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View or figure
     - Change from release 2.1
   * - Function
     - A read of 0x08 replies CONFIG 0x0202 where 2.1 replies ERROR, and no
       longer counts a protocol error. Nothing else changes.
   * - Masks
     - M1, V1, M2, V2, M3, V3, M4, V4 and M5 (``make mask-list``). M1 differs
       only in via pads at the used spares' pins and has the same merged
       geometry. No base layer, and nothing from V5 up, changes.
   * - Pins and LEF
     - None. ``make compare-views`` finds all 417 pin shapes equal to 2.1's.
   * - Netlist
     - 2.1's, with 11 spares wired in: 3 NAND2, 3 NOR2, 2 OR2, 2 AND2 and one
       inverter, in groups 43, 06 and 44. 661 spares are left, tie cells aside, and
       every group but those three is complete (``make spare-used-report``).
   * - Scan chains
     - 2.1's. The fix uses no flip-flop.
   * - Liberty
     - Every arc stays. At SS the minimum clock period grows by 12.4 ps, since
       the changed reply paths now set the block's worst internal slack
       (+47.0 ps against 2.1's +56.7 ps). No other arc moves by more than 1.4
       ps.
   * - Mean register clock arrival
     - 292.0 ps at SS and 171.0 ps at FF, +6.1 and +5.6 ps from release 1.1's,
       as 2.1's.
   * - Power at TT, workload activity
     - 83.24 mW, the clock tree 4.03 mW and the standard cells' leakage
       10.35 uW, as 2.1's.
   * - Static IR drop
     - 0.69%, as 2.1's. The chip's share is unchanged.
   * - SRAM margins at SS
     - Launched +56.7 ps, captured +190.0 ps, as 2.1's.

The used spares are listed below. A later fix takes the nearest unused spares
of its kinds, and the spare report of 2.2 lists what is left by kind and group.

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left, of 14 cells without the ties
   * - 43
     - NOR2 (2), NAND2 (2), OR2, AND2
     - 8
   * - 06
     - NAND2, NOR2, inverter
     - 11
   * - 44
     - OR2, AND2
     - 12

What is left reaches every logic cell within these distances, to the centre of
the nearest group with an unused spare of the kind (run spares-left, Release 2.2
runs):

.. list-table::
   :header-rows: 1

   * - Kinds
     - Groups with one left
     - Worst reach
     - 99th percentile
   * - NAND2, NOR2
     - 47 of 48
     - 24.3 um
     - 20.1 um
   * - AND2, OR2
     - 46 of 48
     - 24.3 um
     - 20.5 um
   * - SDFH, INV, BUF, XOR2, AOI22, OAI22
     - 48 of 48
     - 22.1 um
     - 18.8 um

Release 3.0, the grade's power respin
-------------------------------------

Release 3.0 is a new layout of the grade with clock gates in the RTL
(*Liger-OLM release 3.0*). It keeps the function of release 2.2 but for the
REVISION value, which reads 0x0300, and it keeps the abstract: the pins, their
order, the outline, the M7 groups and the supply pins are 2.2's, so you can
put it in the place of 2.2 without a change at the block's boundary. Its views
are written to ``build/respin/views`` and read back as 2.2's are, with the
spare report (``olm_slice_spares.txt``). Figures below are from the layout of
run p30-6 and its sign-off run (Release 3.0 runs).

.. image:: ../runs/olm_slice_3_0_gates.png
   :width: 600

The picture marks the 131 new clock gates in red on the 3.0 layout, each
beside the registers or the SRAM that it clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View or figure
     - Change from release 2.2
   * - Function
     - A read of 0x08 replies CONFIG 0x0300 where 2.2 replies 0x0202. Nothing
       else changes: release to grant stays 5 cycles and the sustained rate
       3.13 operations a cycle.
   * - Pins and LEF
     - None. The view comparison finds the whole abstract equal to 2.2's:
       the outline, all 417 pins with their layers, shapes, places and order
       along each edge, the supply pins and the 25 open M7 groups.
   * - Netlist
     - New: 44,810 logic cells, 139 clock gates (8 bank gates and 131 new
       ones), 48 complete spare groups with 768 cells.
   * - Scan chains
     - Eight chains of 910 or 911 flip-flops as before, restitched by
       location. Every gate opens with ``scan_en``.
   * - Liberty
     - Every arc moved, since the paths between the pins and the port
       registers are laid out anew. Time the chip with 3.0's own views. The
       moves by port group are in the table below.
   * - Mean register clock arrival
     - Port registers 279.0 ps at SS and 163.3 ps at FF, -8.0 and -6.0 ps
       from release 1.1's. Every register 278.8 and 162.9 ps, -7.1 and -2.5
       ps from 1.1's. A chip balanced to 1.1 or 2.2 takes 3.0 within 10 ps
       at the port registers.
   * - Power at TT, workload activity
     - 73.65 mW against 83.24 mW: standard cells 15.72 mW (21.84 mW in
       2.2), SRAMs 57.93 mW (61.40 mW), clock tree 2.84 mW (4.03 mW),
       standard cells' leakage 23.3 uW. Four slices save 38.4 mW.
   * - Static IR drop
     - 0.58% (VDD) and 0.54% (VSS), against 0.69%.
   * - SRAM margins at SS
     - Launched +66.8 ps, captured +164.7 ps (2.2: +56.7 and +190.0 ps).
   * - Spare groups
     - 48 complete, worst reach 22.8 um from any logic cell, 99th percentile
       19.3 um. None is used yet.

You must re-time the chip with release 3.0's Liberty views. A layout built
anew from synthesis moves each port's arcs with the clock arrival at its
register and the path between pin and register, and within a port group
these spread by 15 to 30 ps in either release, so 2.2's arcs do not stand for
3.0's port by port. The group means moved little, and sign-off times every
port path against the budgets of the Pins section at SS, TT and FF: the worst
output setup slack is +78.3 ps at SS (``gnt3_data[26]``), the worst output
hold slack +57.6 ps at FF (``gnt3_data[3]``), and no input path has less
than +66.8 ps of setup slack at SS or +15.5 ps of hold slack at FF. The port
registers' mean clock arrival, from which the budgets count, is in the table
above.

The table gives the port arcs by group at SS, at 20 ps of transition and 5 fF
of load, from the view comparison of run release-3.0b (``make compare-views``
for release 3.0, which also writes the TT and FF tables and the transition
arcs into ``build/respin/checks/compare_views``). Each row is the rise table
of the group's arcs: the clock-to-output delay of an output, the setup or
hold constraint of an input. The worst arc is the largest value.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 10 18 18

   * - Group and arc
     - Tables
     - Mean 2.2 (ps)
     - Mean 3.0 (ps)
     - Move (ps)
     - Worst 2.2 (ps)
     - Worst 3.0 (ps)
   * - ``gnt*_data`` clock to output
     - 128
     - 433.9
     - 435.5
     - +1.6
     - 508.8 ``gnt1_data[29]``
     - 515.7 ``gnt1_data[31]``
   * - ``gnt*_valid`` clock to output
     - 4
     - 412.8
     - 421.3
     - +8.5
     - 451.9 ``gnt0_valid``
     - 448.3 ``gnt2_valid``
   * - ``req*_ready`` clock to output
     - 4
     - 484.8
     - 475.7
     - -9.1
     - 508.9 ``req0_ready``
     - 478.7 ``req0_ready``
   * - ``scan_out`` clock to output
     - 8
     - 437.2
     - 402.1
     - -35.1
     - 518.0 ``scan_out[3]``
     - 491.9 ``scan_out[1]``
   * - ``req*_data`` setup
     - 224
     - -47.6
     - -30.5
     - +17.2
     - -13.4 ``req0_data[46]``
     - 6.7 ``req2_data[41]``
   * - ``req*_data`` hold
     - 224
     - 132.3
     - 124.3
     - -8.0
     - 174.6 ``req2_data[62]``
     - 158.1 ``req1_data[18]``
   * - ``req*_valid`` setup
     - 4
     - 47.5
     - 30.9
     - -16.6
     - 66.2 ``req3_valid``
     - 45.2 ``req0_valid``
   * - ``req*_valid`` hold
     - 4
     - 155.1
     - 150.6
     - -4.4
     - 174.1 ``req1_valid``
     - 171.2 ``req3_valid``
   * - ``rst_n`` setup
     - 1
     - 30.0
     - 11.2
     - -18.8
     - 30.0
     - 11.2
   * - ``rst_n`` hold
     - 1
     - 149.1
     - 145.0
     - -4.1
     - 149.1
     - 145.0
   * - ``scan_in`` setup
     - 8
     - -75.8
     - -66.5
     - +9.4
     - -45.4 ``scan_in[5]``
     - -43.4 ``scan_in[3]``
   * - ``scan_in`` hold
     - 8
     - 145.6
     - 139.4
     - -6.2
     - 167.6 ``scan_in[1]``
     - 160.3 ``scan_in[5]``
   * - ``clk`` clock tree, longest path
     - 1
     - 255.8
     - 256.1
     - +0.3
     - 255.8
     - 256.1

Of the 1,528 port arc tables, 1,020 moved by more than 10 ps at SS, 837 at TT
and 713 at FF. The grant data arcs spread by 28 to 29 ps (standard deviation)
in both releases, and the request data setup arcs by 19 ps in 2.2 and 14 ps in
3.0.

Hand-off views
--------------

``make views`` writes every view of the routed block into ``build/views`` from
the final database, and then reads each one back in a fresh session as the
chip's integration will. All views rest on the same database, so rebuild them
together after any change to the layout. ``make views`` runs the layout stages
first where their inputs changed, and ``make signoff`` runs it as one of its
steps.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - View
     - Files
     - How it is made
     - What it rests on
   * - GDS
     - ``olm_slice.gds``
     - The layout stream that the final stage merges from the block's DEF
       and the cells' GDS
     - The kit has no layout of ``fakeram_256x128``, so the eight SRAMs are
       instances of an empty cell of that name. Your merge must replace it
       with the SRAM's own layout.
   * - LEF
     - ``olm_slice.lef``
     - Abstract of the final database with the pins as placed and an
       obstruction over the whole block on every layer that holds a shape.
       On M7 the cover is split around the reserved groups, which stay open.
     - The group geometry of the layout. M6 and M8 are covered over the whole
       block, so the buses cross it on M7 alone, without vias inside it.
   * - Liberty
     - ``olm_slice_ss.lib``, ``olm_slice_tt.lib``, ``olm_slice_ff.lib``
     - Timing model of the ``func`` mode at each corner, one session per
       corner, from that corner's SPEF and the ``func`` constraints without
       the input drive
     - Arcs through an SRAM rest on its typical-only Liberty and are
       estimates. The ``shift`` mode has no model. Your own driver takes the
       place of the input drive.
   * - Netlist for timing
     - ``olm_slice_timing.v``
     - Final netlist with the scan chains, without fill, decap and tap cells
     - The database's instances and nets, for timing and simulation
   * - Netlist for LVS
     - ``olm_slice_lvs.v``
     - Final netlist with the scan chains, the fill, decap and tap cells and
       the ``VDD`` and ``VSS`` connections
     - Every placed instance of the database
   * - SPEF
     - ``olm_slice_ss.spef`` (maximum RC), ``olm_slice_tt.spef``,
       ``olm_slice_ff.spef`` (minimum RC)
     - OpenRCX in OpenROAD on the final DEF, one extraction per corner, with
       the platform's rules and via resistance, as sign-off extracts
     - The ASAP7 rules hold a single model, so the three files carry the same
       values.
   * - SDC
     - ``olm_slice_func.sdc``, ``olm_slice_shift.sdc``
     - Each mode's constraints as the timer holds them behind the clock tree,
       with the port budgets resolved against the tree
     - The timing netlist's pin names. With the kit's clock gate view, the
       ``shift`` constraints clock no register behind a clock gate, so use
       them for the block's boundary only (section Clock, modes and scan).
   * - Cell report
     - ``olm_slice_cells.txt``
     - The cell report of the LVS netlist and the final DEF's components
     - Counts of removed cells, of which none may appear, the SLVT share of
       the logic cells, and the fill, decap and tap cells and the hold,
       repair, port and clock tree buffers by master

The read-back fails on a view that is missing, empty or unreadable, and on
any warning while a view is read. You can run it alone with ``make
views-readback``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Read back as
   * - LEF with each Liberty
     - The block as a macro at the origin of an empty die of its own size,
       linked to the Liberty cell, whose pins must be the LEF's signal pins
   * - Both netlists
     - Linked against the restricted kit and the SRAM's LEF and Liberty. Both
       must hold the scan flops and the 16 scan ports. The timing netlist must
       hold no fill, decap or tap cell and the LVS netlist must hold them.
   * - Each SPEF
     - Annotated onto the timing netlist with its corner's Liberty. Every
       driver with a load must carry parasitics. Unconnected cell outputs and
       the reserved request bits drive nothing and are only counted.
   * - Each SDC
     - Read onto the timing netlist, and it must define a clock
   * - GDS
     - Read in KLayout, with one top cell of the abstract's size, and no empty
       cell but the SRAM's
   * - Cell report
     - Its last line must be PASS

``make check-lef`` checks the abstract alone. It fails when an M7 obstruction
or pin overlaps a reserved group, when the open groups hold fewer than a third
of the M7 tracks over the block, or when another routing layer lacks a full
cover. ``make check-lef-case`` shows it refusing an abstract with one M7
obstruction over the whole block, and ``make views-readback-case`` shows the
read-back refusing a copy of the views whose SS SPEF is cut in half.


Release 3.1, the take-over margin
---------------------------------

Release 3.1 is release 3.0 with the take-over margin of *Liger-OLM
interface*, section *Ordering*, laid out anew (*Liger-OLM release 3.1*). It
keeps the abstract of 3.0, and so of 2.2, in full: you can put it in the place
of either without a change at the block's boundary. Its views are written to
``build/takeover/views`` and read back as 3.0's are. Figures below are from
run t31-6 and its sign-off run (Release 3.1 runs).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View or figure
     - Change from release 3.0
   * - Function
     - An idle entry at age 2 is taken over only once the first 4,096 cycles
       of the epoch have passed, and a read of 0x08 replies CONFIG 0x0301.
       The dispatcher and engines keep the rules of section *Dispatcher and
       engines* without the 410 cycles that 3.0 needs. Release to grant stays
       5 cycles and the sustained rate 3.13 operations a cycle.
   * - Pins and LEF
     - None. The view comparison finds the whole abstract equal to 3.0's:
       the outline, all 417 pins with their layers, shapes, places and order,
       the supply pins and the 25 open M7 groups.
   * - Netlist
     - New: 44,175 logic cells, the same 139 clock gates, 48 complete spare
       groups with 768 cells.
   * - Scan chains
     - Eight chains of 910 or 911 flip-flops, restitched by location.
   * - Liberty
     - Every arc moved, since the layout is new. Time the chip with 3.1's own
       views. At SS the group means of the delay and constraint arcs moved
       from -37.6 ps (``req*_ready``) to +53.5 ps (``scan_out``) against
       3.0's, and the view comparison writes the tables for SS, TT and FF to
       ``build/takeover/checks/compare_views``.
   * - Mean register clock arrival
     - Port registers 291.2 ps at SS and 170.3 ps at FF, +4.2 and +1.0 ps from
       release 1.1's. Every register 290.8 and 170.9 ps, +4.9 and +5.5 ps
       from 1.1's. The root has no delay buffer below ``clk``.
   * - Power at TT, workload activity
     - 74.42 mW: standard cells 16.36 mW, 0.02 mW under the goal of 16.38 mW
       (15.72 mW in 3.0), SRAMs 58.06 mW (57.93 mW).
   * - Static IR drop
     - 0.76% against 0.58%.
   * - SRAM margins at SS
     - Launched +65.5 ps, captured +155.2 ps (3.0: +66.8 and +164.7 ps).
   * - Spare groups
     - 48 complete, worst reach 22.8 um. None is used yet.

The port budgets hold as for 3.0: sign-off times every port path against them
at SS, TT and FF, and the port registers' mean clock arrival, from which they
count, is within 5 ps of 1.1's.

