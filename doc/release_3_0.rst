Liger-OLM release 3.0
=====================

Release 3.0 is the next base-layer tape-out of the 1.0 GHz grade. It lowers
the slice's own power by clock gating in the RTL and keeps everything that
the chip sees at the block's boundary: the function of release 2.2, the
abstract, the pins and their order, the outline, the M7 groups, the supply
pins, the grade's timing targets and 2.1's spare step with 48 complete spare
groups. REVISION reads 0x0300 (Liger-OLM interface, section Revision). The
layout is new from synthesis on. Releases 1.0 to 2.2 build and sign off as
before, to the same final DEFs as their release runs.


Where the power goes
--------------------

Sign-off's power check runs the bench's workload (``+test=workload``, 13,845
ns at 1000 ps) on the final netlist at TT. On release 2.2 it gives 83.24 mW,
of which 61.40 mW is the eight SRAMs (40 mW of that is the 5 mW a SRAM that
the limits add) and 21.84 mW the standard cells. The request queue entries
(3,520 of 7,283 flip-flops) draw 4.23 mW and the clock tree 4.00 mW. Each
entry is a register with an enable on its bank's clock, so its clock pin
toggles in every cycle in which the bank is busy, about 0.91 of the cycles,
although an entry loads in few of them. Each SRAM's clock runs whenever its
bank gate is open (0.90 to 0.93 of the cycles), while its chip enable is high
in 0.72 to 0.81, and the SRAM view charges the clock pin on every edge. The
breakdown by group and by unit is in Release 3.0 runs, run power-2.2.

The two power goals of the release were written from those figures before
the first 3.0 layout, and are never raised:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure, TT, the bench's workload at 1000 ps
     - Release 2.2
     - Goal
     - Release 3.0
   * - standard-cell power, ``power_mw - macro_power_mw``
     - 21.842 mW
     - at most 16.38 mW (75%)
     - 15.715 mW (72%)
   * - SRAM power, ``macro_power_mw``
     - 61.398 mW
     - at most 59.39 mW (2.0 mW less)
     - 57.934 mW (3.464 mW less)
   * - ``power_mw``
     - 83.24 mW
     - reported
     - 73.649 mW (9.591 mW less)


Clock gates
-----------

Every gate is an instance of the clock gate wrapper (``olm_clock_gate``, an
RVT ICGx3) whose clock is the ungated ``clk``, beside the bank gate and never
below it, so every gated flip-flop keeps one gate stage between the clock
tree and its clock pin, as in release 2.2. Every gate takes ``scan_en`` as its
test enable, so scan shift clocks every flip-flop and the chains are those of
2.2. Each enable comes from registers and a short decode, never from the
request crossbar's arbitration. The gated registers keep their own load
condition under the gate, so a gate held open changes no value and a gate
held shut loses a load that the testbench sees at the ports. None of them
needs its synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 30 24 10 36

   * - Gate, in each bank ``g_bank[b].u_bank``
     - Registers
     - Flops
     - Enable
   * - ``g_queue[i].u_entry_gate`` (8)
     - request queue entry i (``g_queue[i].entry``)
     - 55
     - ``bank_request`` and a write slot of i, or ``read_issue`` with more
       than i + 1 operations queued
   * - ``u_sram_gate``
     - the SRAM's clock pin
     - macro
     - the SRAM's chip enable (``read_issue | write_due | init_write``)
   * - ``g_fifo[i].u_fifo_gate`` (4)
     - grant FIFO entry i (``g_fifo[i].entry``)
     - 22
     - write pointer at i, and ``done_due | modify_valid``
   * - ``u_modify_gate``
     - ``modify_op``, ``forward_select``
     - 56
     - ``read_issue``
   * - ``u_result_gate``
     - ``result_entry``, ``result_index``
     - 136
     - ``modify_valid``
   * - ``u_clock_gate`` (the bank gate, from release 1.0)
     - the rest of the bank
     - 45
     - as in release 2.2
   * - ``g_port[p].u_port.g_entry[i].u_entry_gate`` (2 a port)
     - request port entry i (``g_entry[i].data``)
     - 56
     - ``ready_q`` with the write pointer at i
   * - ``u_config.u_pending_gate``
     - the write that waits for the drain
     - 36
     - the drain write
   * - ``u_config.u_reply_gate``
     - the reply word
     - 32
     - reset or a load of the reply
   * - ``u_config.u_count_gate``
     - the four error counters
     - 64
     - reset, a counter write, or an increment that waits

That is 131 new gates, 120 in the banks, 8 in the ports and 3 in the
configuration unit, and 6,340 of the 7,283 flip-flops are gated by more than
the bank gates. The reply gate leaves out the grant crossbar's take, which
settles late and only clears the valid flag, so the flag stays on the
ungated clock.
The enqueue term of an entry gate takes the hash stage's ``bank_request``,
which every enqueue implies, because the crossbar's ``enqueue_valid`` settles
after the arbitration. The head of the queue stays at entry 0, so nothing is
added ahead of the SRAM address and release to grant stays 5 cycles.

The port entries are port registers, so their gates hang from the ungated
clock like the others, and the clock check holds the port registers' mean
arrival. Data was not held still where unused: zeros into an idle bank's
queue and an idle hash unit gave a netlist identical to the one without
them, since synthesis takes such masks as don't-cares (Release 3.0 runs,
p30-3).


Sources
-------

The change is a set of patches in ``eco/release_3_0`` that ``make
respin-source`` applies in name order to a copy of the release 2.2 copy, in
``build/respin/src``, never to the copies that 1.1 to 2.2 are built from:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``1_revision.patch``
     - REVISION reads 0x0300, in the RTL, the reference model and the
       testbench (the value alone)
   * - ``2_entry_gates.patch``
     - a gate for each request queue entry
   * - ``3_sram_gates.patch``
     - a gate for each SRAM
   * - ``4_fifo_gates.patch``
     - a gate for each grant FIFO entry
   * - ``5_modify_gates.patch``
     - gates for the modify and result registers
   * - ``6_port_gates.patch``
     - a gate for each request port entry
   * - ``7_config_gates.patch``
     - gates for the pending write, the reply word and the error counters

The queue, FIFO and port entry registers are declared inside their generate
blocks and drive the old arrays. Written from differently gated processes, the arrays
would be read as memories with several write clocks, which the sign-off
mutant check's prover cannot model.


Sign-off
--------

``signoff/olm_slice_3_0.toml`` includes the locked grade limits, names the
3.0 design file, synthesis and layout, keeps 2.1's inserted scan ports, the
reserved request bits and the two modes, holds the two power goals, and
compares the layout with the 2.2 final DEF for ports, pins, pin order and
outline. ``make signoff`` and ``make release`` build and sign off every
release, 3.0 with these project checks on top of sign-off:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bound
   * - clock arrivals (``check-clocks``)
     - the port registers' mean (the 596 registers behind the request inputs
       and ahead of the outputs) within 10 ps of release 1.1's at SS and FF,
       every register's mean reported, every gate's branch within 48 ps of
       the ungated registers, clock gating setup slack at SS and hold slack
       at FF at every gate enable at least 0
   * - view comparison (``compare-views``)
     - the whole abstract equal to release 2.2's: the outline, every pin's
       name, direction, layer, shape and place, the pins' order along each
       edge, the supply pins and the obstructions with the open M7 groups.
       The Liberty port arcs at SS, TT and FF are reported by port group,
       with no bound on a single arc. A missing view, a statement or timing
       group that is not parsed, or a port group without arcs fails.
   * - view comparison case (``respin-compare-views-case``)
     - eleven faulty copies of the 3.0 abstract and SS view must each fail
       the comparison and an unchanged copy must pass
   * - power table (``respin-power-table``)
     - 2.2 against 3.0 by sign-off figure, register group, gate kind and
       unit, from the power checks of the two sign-off runs
   * - scan shift, four-state reset, M7 groups, cell report, floorplan,
       SRAM margins, spare report, LEF check and views read back
     - as for release 2.1


Results
-------

The figures come from run p30-6, the layout of commit 9f80f91 and its whole
sign-off run (SIGNOFF PASS, Release 3.0 runs), the 2.2 power figures from run
power-2.2, and the port arcs from the view comparison of run release-3.0b on
the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.2
     - Release 3.0
     - Goal
   * - setup at SS, hold at FF, 1000 ps
     - +47.0 ps, +11.1 ps
     - +66.8 ps, +15.5 ps
     - at least 0
   * - release to next grant, throughput
     - 5 cycles, 3.13
     - 5 cycles, 3.13
     - 5 cycles, at least 3.0
   * - port registers' mean clock arrival against 1.1's, SS and FF
     - +3.1 ps, +3.2 ps
     - -8.0 ps, -6.0 ps
     - within 10 ps
   * - every register's mean clock arrival against 1.1's, SS and FF
     - +6.1 ps, +5.6 ps
     - -7.1 ps, -2.5 ps
     - reported
   * - Liberty port arcs against 2.2's
     -
     - reported by port group, group means from -35.1 ps (``scan_out``) to
       +17.2 ps (request data setup) at SS
     - reported, every port path within its budget
   * - spare groups, worst reach
     - 45 complete, 22.1 um
     - 48 complete, 22.8 um
     - 48, at most 25 um
   * - static IR drop, SLVT share, removed cells
     - 0.69%, 1.29%, none
     - 0.58%, 4.41%, none
     - at most 3%, at most 28%, none
   * - logic cells in the final netlist
     - 40,849
     - 44,810
     -

Power by register group, at TT on the bench's workload, from the same power
check on both layouts (``make respin-power-table``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 2.2 (mW)
     - Release 3.0 (mW)
     - Change (mW)
   * - request queue entries and their gates
     - 4.231
     - 1.487
     - -2.744
   * - SRAMs and their gates
     - 61.398
     - 57.953
     - -3.444
   * - grant FIFO entries and their gates
     - 0.780
     - 0.189
     - -0.591
   * - modify and result registers and their gates
     - 2.119
     - 1.268
     - -0.851
   * - request port entries and their gates
     - 0.698
     - 0.459
     - -0.239
   * - configuration registers and their gates
     - 0.338
     - 0.183
     - -0.155
   * - other registers, bank gates included
     - 1.367
     - 1.506
     - +0.139
   * - clock tree buffers
     - 4.001
     - 2.479
     - -1.523
   * - logic and repair buffers
     - 8.191
     - 8.007
     - -0.183
   * - spare cells
     - 0.118
     - 0.118
     - 0
   * - total
     - 83.240
     - 73.649
     - -9.591

The clock tree lost 1.52 mW although it now reaches 139 gates: the buffers
below the gates run only with their enables, while the part that runs in
every cycle grew. Each SRAM's clock now runs exactly in the cycles of its
chip enable (0.72 to 0.81), against 0.90 to 0.93 in 2.2. Each group was kept
because the power check showed its gain (runs p30-1, p30-1a, p30-4 and
p30-5).

Time the chip with release 3.0's own Liberty views, not with 2.2's. The
pins and the abstract are unchanged, but every port arc moved, because the
arcs follow the paths between the pins and the port registers, which the new
placement lays out anew. Within a port group the ports spread by 15 to 30 ps
in either release, with the clock arrival at each port register and its
distance from the pin, so any new layout matches 2.2 port by port only by
chance. The same netlist laid out twice, release 2.1 against 2.0, moved 945
of the 1,528 tables by more than 10 ps, and placing the port registers and
buffers at 2.2's places moved the arcs further (run io-1). The plan's first
bound of 10 ps on each arc against 2.2's was therefore withdrawn (Liger-OLM
design review, finding 46).

What the chip keeps at this respin is the abstract, which the view
comparison holds equal to 2.2's in full, the port budgets and the port
registers' mean clock arrival. Sign-off times every port path against its
budget at SS, TT and FF: the worst output setup slack is +78.3 ps at SS
(``gnt3_data[26]``), the worst output hold slack +57.6 ps at FF
(``gnt3_data[3]``), and no input path has less than the block's worst setup
slack of +66.8 ps at SS or hold slack of +15.5 ps at FF. The port registers'
mean clock arrival is within 10 ps of 1.1's, as in the table above. By port
group the means moved little: +1.6 ps on the grant data outputs and +17.2 ps
on the request data setup arcs at SS (Liger-OLM integration notes, section
Release 3.0, with the table of every group).


What stays the same
-------------------

The pins, their order and the outline are those of release 2.2, which
sign-off's frozen check compares. The M7 groups, the supply grid and its
pins, the floorplan and the SRAM places, the spare step and the scan chains
come from the same scripts as release 2.1. The function is release 2.2's but
for the REVISION value: the testbench of 2.2 passes on 3.0 with only that
value changed, at 3.13 operations a cycle and 5 cycles from release to grant.
