Liger-OLM integration notes
===========================

Each cluster of 16 packet engines has its own ``olm_slice``, and a flow's
packets only ever use the slice of the cluster that the flow is pinned to.
The slice keeps lock order exact only if the dispatcher and the engines keep
the rules below. The words, operations and registers are defined in
*Liger-OLM interface*.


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
       flow holds the entry, or for up to two epochs while a FIRST take-over
       waits for an idle entry to age.
   * - LATE
     - Drops the packet or hands it to software.
   * - ERROR
     - Drops the packet and reports it.

While the dispatcher and every engine keep these rules, no engine receives
LATE, and a lock request gets ERROR only after a parity error on its entry.
Any other LATE or ERROR points to a fault of the dispatcher or an engine, and
never to a normal race between requests. A refused configuration write also
replies ERROR, to the thread that sent it.


Reset
-----

A reset of the slice alone loses every lock, waiter and pass, and the slice
gives no reply for anything that was in it. The engines must drop or
re-dispatch every packet in flight, including one whose request was taken on
the first edge that samples ``rst_n`` low. A re-dispatched packet is a new
dispatch for the FIRST rule. The request ports stay not ready during reset
and while the table is initialised, even after a reset pulse of a single
cycle. ``rst_n`` is sampled on ``clk``, so the chip must deliver it
synchronous to that clock.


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


Physical integration
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - North
     - ``clk`` and ``rst_n``
   * - West
     - request ports, port 0 northmost
   * - East
     - grant ports, port 0 northmost
   * - South
     - ``scan_en``, ``scan_in`` and ``scan_out``

The block's timing assumes 530 ps of input delay on the request ports and
590 ps of output delay on the grant ports at 850 MHz, each port driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. ``clk`` carries the core clock in
functional mode and the scan shift clock in shift mode.

The block leaves groups of 32 M7 tracks free for the cluster buses, every
96 tracks from the die's west edge, over its full height. Route the buses in
those groups only. The block's signals stay on M7 and below, and M8 and M9
carry its supplies. The supply
pins are the M9 straps, and the block's 3% static drop is measured from
them, so the chip's grid must keep its own drop down to M9 within the chip's
share.


Hand-off views
--------------

``make`` builds every view from the routed block.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - GDS
     - Layout with the SRAMs merged in
   * - LEF
     - Abstract with the pins, the M9 supply pins and M7 obstructions that
       leave the reserved groups open
   * - Liberty
     - Timing model at each sign-off corner
   * - Netlist
     - Final Verilog netlist with scan chains
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for ``func`` and ``shift``
