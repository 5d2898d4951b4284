Liger-OLM design
================

The ordered lock manager slice (``olm_slice``) serves one cluster of 16
packet engines (128 threads). The chip carries four slices, one for each
cluster, and every flow is pinned to a cluster. Before a thread touches the
state of a flow it takes a lock on the hashed flow-state address, and the
slice grants that lock to the flow's packets in their dispatch-sequence
order, whatever order their requests arrive in. The time from one packet's
release to the next packet's grant limits the rate of a single flow, so that
path sets most of the structure described here.

The slice is one flat block on ASAP7 under the restricted cell list, closed
at 850 MHz. It contains eight ``fakeram_256x128`` SRAMs and 36,251
standard cells at synthesis (section Size by unit). You talk to it through four request ports and four
grant ports. The words, operations, registers and ordering rules that you see
at those ports are defined in *Liger-OLM interface*, and the rules for
engines and chip integration in *Liger-OLM integration notes*.


How a lock works
----------------

Each lock lives in one entry of one bank. The entry holds the flow's tag, the
thread that holds the lock, the now-serving sequence ``ns`` and a window of
eight waiter slots for the sequences ``ns+1`` to ``ns+8``. An ACQUIRE whose
sequence equals ``ns`` is granted at once, and one that falls inside the
window waits in its slot. A PASS marks a packet that does not need the lock,
so its turn is skipped. When the holder releases, the slice skips the passed
slots, moves ``ns`` to the first sequence that is not passed, and grants that
sequence if its thread is waiting. All of this happens in the one
read-modify-write of the RELEASE, so the next grant needs no second memory
access. A request too far ahead of ``ns`` for the window gets RETRY, and a
request behind ``ns`` gets LATE.

The starting ``ns`` of a flow cannot be taken from whichever request arrives
first, because a later packet may overtake an earlier one between the
engines and the slice. The dispatcher therefore marks a packet FIRST when no
earlier packet of its flow was unfinished at its dispatch. Only a FIRST
request may allocate an entry, and only an invalid entry or one that has been
idle for more than one full epoch of 65,536 cycles and a margin of 4,096
cycles (section `Take-over margin`_). Every other request that
misses gets RETRY until the FIRST request has allocated the entry. Order is
exact as long as every request that is not FIRST reaches the slice within one
epoch, counted from its packet's dispatch and again from each RETRY it gets
(*Liger-OLM integration notes*, section *Dispatcher and engines*).

An entry that is merely idle can be taken over only after an epoch, so a full
table would take at most 2,048 new flows an epoch, one every 32 cycles, while
uniformly hashed traffic at three operations a cycle can bring new flows
faster than one a cycle. The dispatcher therefore also marks a RELEASE LAST
when its packet is the flow's only unfinished packet. Such a RELEASE frees the
entry at once if no later packet of the flow has taken a slot, and the aging
rule remains for entries left idle otherwise. Every PASS is answered DONE once
it has taken effect, so an engine knows when its passing packet is finished
and never has to guess whether a RETRY may still come.

A parity error on an entry leaves it poisoned, and every later request on
that entry gets ERROR, so a lost holder or waiter can never be overtaken.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - ``olm_req_port``
     - 4
     - Two-entry skid buffer with ready from a register, configuration decode
       on port 0, drop of illegal opcodes
   * - ``olm_hash``
     - 4
     - Invertible mix of the address with the seed, bank, index and tag,
       remap to the next enabled bank
   * - ``olm_req_xbar``
     - 1
     - 4-to-8 crossbar with a round-robin arbiter for each bank, one enqueue
       per bank per cycle
   * - ``olm_bank``
     - 8
     - Request queue of ``QUEUE_DEPTH`` entries, SRAM reads and writes,
       forwarding, grant FIFO of four replies, table initialisation, live-entry
       count, poisoned flag, clock gate
   * - ``olm_modify``
     - 8
     - Combinational lock operation: parity check, tag compare, window-slot
       select, next-waiter choice, new entry with parity
   * - ``olm_gnt_xbar``
     - 1
     - 8-to-4 crossbar with a round-robin arbiter for each grant port, plus
       the configuration replies on port 0
   * - ``olm_config``
     - 1
     - Seed, bank enables, error counters, epoch counter, drain and clear
       sequencing
   * - ``olm_sram_256x128``
     - 8
     - Wrapper around ``fakeram_256x128``
   * - ``olm_clock_gate``
     - 8
     - Wrapper around the ASAP7 integrated clock gate

``QUEUE_DEPTH`` is the one parameter of ``olm_slice``. Its default is 8 and
the allowed range is 6 to 8 (see `Throughput and queue depth`_).


Pipeline
--------

A request moves through the slice on six clock edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - E0
     - The port register accepts the request.
   * - E1
     - The hash result (bank, index, tag and operation) is registered.
   * - E2
     - The crossbar writes the winner into the bank's queue.
   * - E3
     - The SRAM captures the read of the entry, or at E4 if the bank's
       previous operation reads the SRAM at E2 or writes it at E3.
   * - E4
     - The modify result, the reply and the counter events are registered in
       the bank, and the reply enters the grant FIFO.
   * - E5
     - The grant crossbar loads the reply into the grant port register.

Each bank has one single-port SRAM. A read is issued at an edge when the
queue holds a request, the bank is not initialising, no write of the bank is
due at that edge, the previous edge was not a read, and the grant FIFO has
room for two more replies, counting a second reply of the operation before it
that is still to come. An idle bank therefore reads as soon as a request
reaches its queue, and under load reads and writes alternate, so a bank
completes one operation every two cycles. A PASS that grants a waiter gives
two replies. The GRANT enters the FIFO with the result, and every DONE enters
it one cycle later from the operation register, so the reply choice on the
modify path and the release-to-grant time are unchanged. The SRAM read data
goes straight into ``olm_modify``, whose result is registered at the next
edge.

The write of an operation is issued two edges after its result is registered
(read at edge c, result at c+1, write at c+3), whether or not another
operation follows. No read is issued at c+1 or c+3, so the next operation
reads at c+2, before that write, or from c+4 on. The modify result register
always holds the latest computed entry and its index, and a read whose index
matches it takes the register instead of the SRAM data. One level of
forwarding is enough, because a write lands before the read of the second
operation after it. The register's valid bit is cleared by reset and at the
start of every table clear, so a read after a clear never forwards an entry
from before it.

An uncontended RELEASE is accepted at E0 and the grant it produces for the
next waiter is set on the grant port at E5. Release to next grant is
therefore 5 cycles on an idle bank, and 6 when the bank's previous operation
reads the SRAM at E2 or writes it at E3, against the specification's limit of
9 cycles from port register to port register. The SRAM read sits inside that
path and cannot be pipelined away, so the modify step is held to one cycle.
Up to three registers may be added on crossbar wires if placement calls for
them. They go on the grant crossbar first, where they cost no throughput, and
every register on the request crossbar's credit loop raises the minimum
``QUEUE_DEPTH`` by one.


Take-over margin
----------------

An entry that goes idle in epoch ``e`` is stamped with ``e`` in the cycle in
which its bank modifies the operation. Another flow's FIRST request can take it
over at age 2 only once the first 4,096 cycles of epoch ``e+2`` have passed,
and at age 3 at any time. The engines' deadlines run from a dispatch, a DONE
or a RETRY to the request's acceptance (*Liger-OLM integration notes*,
section *Dispatcher and engines*), so the slice must leave room for two more
delays. A reply is set on the grant port after the modification that stamped
the entry, and an accepted request is modified later than it is accepted.
The margin must exceed the longest of each together.

A reply is set within 38 cycles of its modification. The grant crossbar
serves each grant port by round robin over the eight banks, and port 0 also
over the configuration reply, so the reply at the head of a bank's grant
FIFO is taken within 9 cycles. The read kept room for two replies, so at
most three replies wait ahead of a DONE, and the DONE is taken within
4 x 9 cycles of entering the FIFO, one cycle after the modification. The
grant port register adds one more.

An accepted lock request is modified within 370 cycles at the default depth
of 8:

* A bank reads at least once every 18 cycles while its queue holds a
  request. Each operation leaves at most two replies, and the two takes that
  make room for the next read come within 2 x 9 cycles.
* A request in the hash register wins a place in its bank's queue within
  four places freed, by the request crossbar's round robin over the four
  ports, so within 4 x 18 + 1 cycles.
* At most two earlier requests of the same port wait ahead of it, one in the
  hash register and one at the head of the port's buffer. Each leaves the
  hash register within the same 73 cycles.
* In the queue, at most ``QUEUE_DEPTH`` - 1 requests are ahead of it, so its
  own read follows within 18 x ``QUEUE_DEPTH`` cycles, and the modification
  one cycle later.

That gives 3 x 74 + 18 x 8 + 1 = 367 cycles. A configuration request ahead on
port 0 adds a few cycles more, except a SEED_HI or BANK_ENABLE write, whose
table clear ends every flow anyway.

Together the two delays are at most 408 cycles. Every request that keeps its
deadline is therefore modified before the first 408 cycles of epoch ``e+2``
have passed, since the DONE or RETRY that the latest deadline counts from was
set at most 38 cycles after a modification in epoch ``e`` or earlier. The
margin is 4,096 cycles, ten times the bound, and costs one OR of four counter
bits. A take-over comes that much later, which changes no throughput figure.


Lock entries and memories
-------------------------

Each bank is one ``fakeram_256x128`` SRAM with one 128-bit lock entry per
word, so a bank holds 256 entries and the slice 2,048. Every entry carries
eight parity bits, one for each 15-bit group of the other 120 bits. The field
layout is given in *Liger-OLM interface*, section *Lock entry*.

The SRAM is 16.72 by 84 um, with every pin on its left edge on M4 (read data
at the bottom, write data above it, address and controls at the top). It has
no write mask, so every write is a full word. Its Liberty is typical only,
with a clock-to-output delay of 218 ps and 50 ps of setup and hold. Sign-off
derates it by 10%, and every figure below that rests on it is marked as an
estimate. The project writes its own simulation model of the SRAM, in which
read data is undefined after a cycle without ``ce_in``.

After reset, and after an accepted seed or bank-enable write, every enabled
bank writes all 256 entries to zero (invalid, with good parity), one entry
per cycle. While ``scan_en`` is high the SRAM wrapper holds ``ce_in`` low, so
a scan shift never writes the table.


Clocks, reset and modes
-----------------------

The slice has one clock port, ``clk``, and one clock domain, so there is no
clock-domain crossing. The functional clock and the scan shift clock arrive
on the same port and are never active together.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 24 40

   * - Mode
     - Clock
     - Port
     - Period
     - Case analysis
   * - ``func``
     - ``core_clk``
     - ``clk``
     - 1176 ps (850 MHz)
     - ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk``
     - ``clk``
     - 10 ns (100 MHz)
     - ``scan_en`` = 1

Setup is closed at SS, 0.63 V and 100 C, and hold at every corner including
FF. Setup uncertainty is 35 ps, hold uncertainty 8 ps, and OCV is 5%. In
``func`` every input has 530 ps of input delay and every output 590 ps of
output delay. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF. In ``shift`` the tester takes 30% of the period on the inputs and on the
outputs.

``rst_n`` is synchronous and active low. It is registered once, and that
register resets the logic. The request ports' ready registers clear from
``rst_n`` itself, one edge earlier, so that no port accepts a request while
the logic behind it is in reset. The exact behaviour is given in
*Liger-OLM interface*, section *Reset*.

Clock gating
~~~~~~~~~~~~

Each bank has its own clock gate over its queue, pipeline, grant FIFO,
initialisation counter, live-entry count and SRAM clock. The gate is enabled
when any of these holds:

* a hash-stage register holds a request for the bank,
* the queue is not empty, or a read or write is in flight,
* the grant FIFO is not empty,
* the bank is initialising,
* the logic is in reset.

The hash-stage term wakes an idle bank one edge before its queue is written,
and the reset term lets a gated bank see the edges that reset it. A disabled
bank stays gated outside reset. ``scan_en`` drives the test enable of every
gate, so every gate is open in ``shift``.

Scan
~~~~

Scan is full. Muxed scan flops (``SDFHx*``) replace the flops after the
floorplan, and after a first global placement they are stitched by location
into eight chains of equal length, from ``scan_in[i]`` to ``scan_out[i]``.
The RTL ties ``scan_out`` low and leaves ``scan_in`` unread.


Floorplan
---------

Outline
~~~~~~~

The core area is the standard-cell and SRAM area at 53% utilization, with a
height 1.4 times the width. The plan estimated 5,500 to 7,000 um2 of standard
cells and a core of about 150 x 210 um. The outline was set at RTL freeze from
the synthesized netlist at ``QUEUE_DEPTH`` 8, with the scan flops counted, and
is now held.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Standard cells after synthesis (34,664 cells)
     - 4,042 um2
   * - Scan flops in place of plain flops, 6,767 x (0.3645 - 0.2916) um2
     - 493 um2
   * - SRAMs, 8 x 16.72 x 84 um (from the abstract)
     - 11,236 um2
   * - Core at 53% utilization
     - 29,757 um2
   * - Core at 1.4:1, on the 0.054 um site and the 0.27 um row
     - 145.80 x 204.12 um (2,700 sites, 756 rows)
   * - Die, with a 1.08 um margin on every side
     - 147.96 x 206.28 um, aspect 1.394

The standard cells came in at about two thirds of the plan's estimate, so the
outline is smaller than planned. The bank channels (20 um) and the spine
(15 um) keep their planned widths, so across the width the two side columns
take the difference: 2 x (16.72 + 20 + 16.72) + 15 = 121.9 um, which leaves
11.96 um for each side column. Along the height the middle band is
204.12 - 2 x 84 = 36.12 um. The request and grant pins still fit beside the
band. Later RTL changes keep this outline unless the cell area grows past what
53% allows.

Size by unit
~~~~~~~~~~~~

The plan started from about 50,000 standard cells (5,500 to 7,000 um2). The
frozen netlist at ``QUEUE_DEPTH`` 8, the top of the accepted range, has
36,251, and at the planned depth of 4 synthesis gave 27,827 (run place-1).
The estimate was made for the whole block, not unit by unit, and it was high
in the number of cells, not in their size: the netlist averages 0.125 um2 a
cell, inside the range that the estimate implied. The eight banks hold 85% of
the cells, and their request queues alone hold 39%.

The table is printed by ``make unit-cells`` from the synthesized netlist,
before the scan swap and the layout. Registers, clock gates and SRAMs are
assigned by their names, and every other cell goes to the unit of the nearest
register, SRAM or output port that it drives. Registers include the eight
clock gates. The SRAM area is the Liberty figure, 1% less than the abstract's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit (all copies)
     - Cells
     - Registers
     - Area (um2)
   * - Bank request queues (8 x 8 entries)
     - 14,082
     - 3,560
     - 1,895.5
   * - Bank grant FIFOs (8 x 4 entries)
     - 3,895
     - 792
     - 475.9
   * - Bank modify steps and forwarding
     - 9,338
     - 1,568
     - 1,123.7
   * - Bank SRAM address and write data
     - 1,241
     - 0
     - 91.8
   * - Bank clock gates and enables
     - 127
     - 8
     - 11.1
   * - Bank clear, live counts and events
     - 2,000
     - 200
     - 215.1
   * - Request ports (4)
     - 1,216
     - 468
     - 191.9
   * - Hash units (4)
     - 1,480
     - 236
     - 202.6
   * - Request crossbar
     - 166
     - 16
     - 15.5
   * - Grant crossbar
     - 1,584
     - 165
     - 161.5
   * - Configuration and reset register
     - 1,122
     - 278
     - 151.0
   * - Standard cells
     - 36,251
     - 7,291
     - 4,535.5
   * - SRAMs (8)
     - 8
     - 0
     - 11,007.5

SRAM placement
~~~~~~~~~~~~~~

The SRAMs stand in four facing pairs. Two pairs sit flush with the north core
edge and two with the south, and each pair has a bank channel of about 20 um
between its SRAMs. Every SRAM faces the channel with its pins, and is turned
so that its address and control pins point at the middle band.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Bank
     - Row
     - Position in its pair
     - Orientation
   * - 0, 2
     - north
     - west of the channel
     - R180
   * - 1, 3
     - north
     - east of the channel
     - MX
   * - 4, 6
     - south
     - west of the channel
     - MY
   * - 5, 7
     - south
     - east of the channel
     - R0

Banks 0 to 3 run from west to east along the north edge, and banks 4 to 7
along the south edge. Banks 0, 1, 4 and 5 form the western pairs.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Region
     - Width
     - Contents
   * - West column
     - 12 um
     - Request pins and port registers
   * - Middle band
     - 36 um
     - Hash units, both crossbars, configuration
   * - Channel mouths, in the middle band
     - none
     - Each bank's queue, grant FIFO, initialisation and live count
   * - Bank channels
     - 20 um
     - Each bank's read, modify and write path and its SRAM hold buffers,
       beside the SRAM pins
   * - Spine, between the western and eastern pairs
     - 15 um
     - Clock and reset from the north, scan ports from the south
   * - East column
     - 12 um
     - Grant port registers and pins

Only the read, modify and write path and the hold buffers stay in the
channels. A channel that also held the queues and FIFOs of its two banks
would be far denser than the rest of the block.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Pins
     - Count
   * - North
     - ``clk``, ``rst_n``, on the spine
     - 2
   * - West
     - request ports, beside the middle band, port 0 northmost
     - 264
   * - East
     - grant ports, beside the middle band, port 0 northmost
     - 132
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``, on the spine
     - 17

Routing layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7, with M1 used inside the cells. M8 and M9
carry supplies only. The top level keeps a third of the M7 tracks over the
block for the cluster buses that cross it. These are groups of 32 vertical M7
tracks (2.048 um at the 64 nm pitch), repeated every 96 tracks (6.144 um),
starting at the die's west edge and running its full height. The block draws
nothing on M7 inside a group. A die 150 um wide holds 25 groups.
Long crossbar nets that lose M7 drop onto M5 and M6, where SRAM pin access
already crowds the channels, so congestion in the channel mouths is watched
from the first global route.

Supply grid
~~~~~~~~~~~

The grid uses M1 and M2 rails along the rows, M5 and M6 straps, M7 straps
only between the reserved groups, and M8 and M9 straps. The M9 straps are the
block's supply pins (``VDD`` and ``VSS``). Each SRAM joins the grid through M5
straps laid over its M4 supply rails.


Clock tree
----------

The tree carries ``clk`` from its pin on the north edge to 7,291 sinks: the
7,283 registers and the eight SRAM clocks. It follows the floorplan. A trunk
runs down the spine from the pin to the middle band, where the ports, hash
units, crossbars and configuration are placed, and branches run along the
band to the two channel mouths, where the bank gates stand. Each gate then
clocks its own bank. The gates are placed by the floorplan scripts and the
buffers by the tree builder, whose cells, leaf size, layers and spacing rules
are set in ``flow/clock_tree.tcl``.

Structure
~~~~~~~~~

The stages below are those of the run clock-1 (*Clock tree runs*), with the
delay of each at SS on the path to a bank 0 register.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 20 10

   * - Stage
     - Cell
     - Place
     - Drives
     - Delay at SS (ps)
   * - Port
     - none
     - ``clk`` on the north edge, over the spine
     - the root
     - 27
   * - Root
     - BUFx16f, LVT
     - under the pin, at the top of the spine
     - the trunk, 86 um of M5 down the spine
     - 33
   * - Hub
     - BUFx16f, LVT
     - in the spine, at the north edge of the band
     - the branches, 34 um of M6 to each channel mouth
     - 45
   * - Mouth buffers
     - BUFx6f to BUFx16f, LVT
     - at the channel mouths
     - the bank gates and the ungated registers
     - 43
   * - Bank gate
     - ICGx3, RVT
     - at its channel mouth, 3 um into the band
     - its bank's subtree
     - 33
   * - Subtree
     - BUFx12f and BUFx16f, LVT
     - among the bank's registers
     - the leaves, in two levels
     - 65
   * - Leaf
     - BUFx4 to BUFx16f, LVT
     - among its sinks
     - up to 32 sinks within 30 um
     - 41

The tree builder may hang a gate on the hub itself where that is shorter, as
it did with bank 5's in clock-1, and balances the rest of that branch below
the gate.

.. list-table:: Branches
   :header-rows: 1
   :widths: 25 15 60

   * - Branch
     - Sinks
     - Contents
   * - Each bank gate
     - 766
     - the bank's queue, pipeline, grant FIFO, initialisation counter and
       live count (765 registers) and its SRAM clock
   * - Ungated
     - 1,163
     - port registers (468), configuration (277), hash units (236), grant
       crossbar (165), request crossbar (16) and the reset register

Cells
~~~~~

The buffers are LVT, from BUFx4 to BUFx16f, and the root is a BUFx16f. LVT
takes about 45 ps off the insertion delay at SS against RVT buffers, which
lowers the cost of the derate and the hold repair behind the tree. SLVT is
not used in the tree, since LVT already meets the targets below. The gates are
the RTL's ``ICGx3`` in RVT, because the restricted list removes the SLVT
gates and the RTL fixes the cell.

A leaf drives at most 32 sinks within 30 um. At 0.45 fF for each register
clock pin and about 90 um of wire at 0.17 fF/um, such a leaf carries about
30 fF, which a BUFx12f drives with an edge of about 37 ps at SS. The 30 um
keep a leaf inside one region, since a channel is 20 um wide and the band
36 um high.

Layers and spacing
~~~~~~~~~~~~~~~~~~

The trunk is routed on M5 down the spine and on M6 along the band. M7 is left
to the long crossbar nets, which already lose a third of its tracks to the
reservation, and M4 to the SRAM pins. A net that ends at a gate's clock pin is
routed on the signal layers like a leaf, so a few of them use M7 between the
reserved groups (63 um in clock-1). No clock wire enters a reserved group,
because the reservation's obstructions hold through routing, and ``make
check-m7`` confirms it on the final layout.

The upper half of the tree's levels and the eight gate outputs are routed with
twice the layer's spacing at the normal width. In clock-1 these are 16 nets,
the trunk, the branches to the channel mouths and the gate outputs, so the
rule costs few tracks at the mouths.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - Figure
     - Target
     - Derivation
   * - Insertion delay at SS
     - at most 300 ps
     - The 5% derate on each side costs 10% of the clock path below the point
       where launch and capture part. For paths that part near the root this
       must stay inside the 35 ps setup uncertainty, with 5 ps left for
       routing.
   * - Spread of arrivals over all sinks, at every corner
     - at most 30 ps
     - Sign-off allows each port register 5% of the period (59 ps) from the
       mean arrival. A spread of half of that keeps every register inside it
       with room for routing.
   * - Mean of each gated branch against the ungated registers
     - within 15 ps
     - An offset moves every path between the bank and the crossbars by the
       same amount, so it gets half of the spread.
   * - Clock slew at register pins
     - at most 45 ps at SS
     - The leaves aim at 38 ps, the libraries' pace. Sign-off's limit is
       60 ps at TT.

The project's clock check (``make check-clocks``) enforces the looser limits
of 118 ps of skew, 350 ps of insertion delay and 54 ps of branch offset. Read
its figures against this table after every layout change.

Each gate's clock pin sees the clock about 145 ps into the tree at SS, while
the registers that drive its enable are clocked at the leaves, about 285 ps in.
The enable path therefore loses about 140 ps of the period. It is a few gates
of logic, and the worst gate enable had 167 ps of setup slack in clock-1.


Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Path
     - Derivation
     - Budget
   * - Register to register
     - 1176 - 35 uncertainty, less 5% OCV
     - about 1,085 ps
   * - SRAM read into the modify register (estimate)
     - 1176 - 35 - 240 (218 ps clock to output, derated 10%) - 33 (register
       setup) = 868 ps, less 5% OCV
     - about 825 ps
   * - Request input to port register
     - 1176 - 530 - 35 = 611 ps, less 5% OCV
     - about 580 ps
   * - Port register to grant output
     - 1176 - 590 - 35 = 551 ps, less 5% OCV
     - about 525 ps

The 825 ps cover the whole modify step: parity check, tag compare,
window-slot select, next-waiter choice and the forwarding mux, all without
the complex gates that the restricted list removes. The grant outputs and the
request ready outputs come straight from registers, and the request inputs
reach the port registers through little more than the skid buffer's input
mux.

Throughput and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight banks at one operation every two cycles give a peak of 4.0 operations
per cycle. The sustained workload on uniformly hashed locks must reach 3.0,
and what it loses to bank collisions depends on ``QUEUE_DEPTH``. The
estimates below come from a queueing model with all four ports saturated and
uniform banks.

.. list-table::
   :header-rows: 1
   :widths: 20 35 25 20

   * - ``QUEUE_DEPTH``
     - Credit loop
     - Read-slot start modelled
     - Operations per cycle
   * - 2
     - no added delay
     - no
     - 2.90
   * - 3
     - no added delay
     - no
     - 3.08
   * - 4
     - no added delay
     - no
     - 3.20
   * - 8
     - no added delay
     - no
     - 3.49
   * - 4
     - no added register
     - yes
     - 3.17
   * - 4
     - one added register
     - yes
     - 2.94
   * - 4
     - three added registers
     - yes
     - 2.71

Each register on the request crossbar's credit loop costs about 0.2
operations per cycle at depth 4, and a deeper queue wins it back. The model
is optimistic, so the least depth is taken from the RTL. The workload run
measures the figure there (``FIGURE ops_per_cycle``). Repeated with the RTL's
default depth set to 4, 6 and 8, the ``+test=workload`` run gave 2.83, 3.03
and 3.15 operations per cycle. Depth 4 misses the target, 6 reaches it and 5
was not run. The rule is therefore that ``QUEUE_DEPTH`` is at least 6 plus
one for each register on the request crossbar's credit loop. The request
crossbar has no register on its credit loop, so the allowed range is 6 to 8,
and ``QUEUE_DEPTH`` is set to 8: it has the most margin on the throughput
target, and it comes nearest the cell estimate (34,664 cells at synthesis).

Power and IR drop
~~~~~~~~~~~~~~~~~

Each SRAM is taken at 5 mW (estimate), 40 mW for the eight, plus the logic
power from the workload run's activity. The static drop on each supply net
must stay within 3% of the supply, about 21 mV at the typical 0.7 V corner on
which power is computed. The SRAMs alone then draw about 57 mA (estimate).
The drop is measured from the M9 supply pins, so whatever the chip's grid
loses above them counts against the chip's own share of the drop.


Restricted cell list
--------------------

A project script builds the restricted Liberty and LEF under ``build/`` from
the installed kit. Synthesis, placement, the clock tree, repair and fill see
only that list. It removes:

* every cell of 0.25 or 0.33 drive (``xp25``, ``xp33``),
* the AO33, AOI33, OA33, OAI33, AO333, AOI333, OA333 and OAI333 families at
  every drive,
* NAND4 and NOR4 at every drive,
* every SLVT flip-flop, scan flip-flop and clock gate.

This takes 41 of the 202 cells in each threshold voltage's standard
libraries, and in SLVT also every sequential cell except the latches. SLVT
combinational
cells remain, capped at 28% of the logic cells, where fill, decap and tap
cells count in neither share. The final netlist report counts removed cells,
of which none may appear anywhere (fill and hold buffers included), and the
SLVT share.


Verification
------------

The lock protocol (FIRST, the window, passes, allocation and the epoch rule)
and the bank pipeline (alternating slots and forwarding) are each checked in
a small Murphi model for ownership, data, order and deadlock (``make
model``). Each counterexample becomes a testbench case.

The self-checking testbench drives the four request ports against a
reference model written from *Liger-OLM interface*. Functional runs hold
``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained uniform workload on every port, prints
       ``FIGURE ops_per_cycle`` (at least 3.0) and gives the activity for power
   * - ``+test=latency``
     - Uncontended release to grant on an idle, gated bank, prints
       ``FIGURE release_grant_cycles`` (at most 9)
   * - ``+test=ordering``
     - Out-of-order arrival after reset and after a take-over, FIRST and
       non-FIRST misses, two ports on one lock, waiters on other grant ports
       than their releasers
   * - ``+test=window``
     - Window slots, passes, wrap at 4096, RETRY and LATE
   * - ``+test=config``
     - Every register, seed write with a lock held and a waiter, enable masks
       0x00 and 0xFE, counter saturation
   * - ``+test=errors``
     - Protocol errors, dropped opcodes, parity error injected through the
       SRAM model, poisoned entries
   * - ``+test=grant_saturation``
     - Replies from every bank to one grant port
   * - ``+test=reset``
     - Reset with valid high on every port, in mid-traffic, and a request in
       the first cycle after reset ends

A four-state simulation checks that no control output is unknown after
reset, and a scan shift simulation passes a pattern through every chain.
