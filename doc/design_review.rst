Liger-OLM design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below came with a case that fails, and the plan was fixed before the RTL was
written. The table gives the test or run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After reset, packets 100 and 101 of one flow arrive on ports 0 and 1,
       and the bank takes 101 first. It allocates the entry with ``ns`` =
       101 and is granted, and 100 then gets LATE. A take-over of an idle
       entry by another flow does the same.
     - Blocking
     - The dispatcher marks a packet FIRST when no earlier packet of its flow
       is unfinished, and only a FIRST miss allocates. An idle entry is kept
       for at least one epoch of 65,536 cycles, and requests that are not
       FIRST must arrive within an epoch of dispatch.
     - Protocol model check (``model/``), ``+test=ordering`` with
       out-of-order arrival after reset and after a take-over
   * - 2
     - Thread 3 holds a lock at 100 and thread 40 waits at 101. A seed write
       clears the table, 102 allocates and is granted while thread 3 still
       holds the lock, and thread 40 never gets a reply. A parity error that
       invalidates the entry does the same.
     - Blocking
     - Seed and enable writes are refused with ERROR while any entry is live,
       counted by a live-entry count in each bank, and the low seed half is
       staged. A parity error leaves the entry poisoned, so every later
       request on it gets ERROR.
     - ``+test=config`` with a lock held and a waiter, ``+test=errors`` with
       a parity error injected through the SRAM model
   * - 3
     - Ready is high from its register in the first reset cycle, the engine
       retires its request, and the same edge clears the skid buffer.
     - Serious
     - ``rst_n`` is registered once and resets the logic from there, while
       the ready registers clear from ``rst_n`` itself. The request now
       lands in live logic and is lost with everything else in flight, as
       the interface specifies.
     - ``+test=reset`` with valid high on every port, in mid-traffic, and a
       request in the first cycle after reset ends
   * - 4
     - At power-up the bank clock gate's enable is unknown or 0, so the
       bank's flops see no edge during reset and leave it with random
       state.
     - Serious
     - Reset is a term of every gate enable.
     - Four-state reset simulation, and the testbench on the synthesized
       and final netlists from random starts and from all ones
   * - 5
     - An uncontended RELEASE reaches bank 5's hash register at E1 while the
       bank's gate enable is 0, so the queue gets no edge at E2. A grant left
       in a gated FIFO is stuck the same way.
     - Serious
     - The gate enable adds a hash-stage request for the bank and a grant
       FIFO that is not empty.
     - ``+test=latency`` against an idle bank, clock-gating timing checks at
       sign-off
   * - 6
     - An enable mask of 0x00 leaves no bank for a request, and the write
       that would undo it waits behind that request on port 0. A mask of
       0xFE leaves bank 0 gated, so its clear never ends.
     - Serious
     - A zero mask is refused, and only enabled banks clear and count toward
       the end of the clear.
     - ``+test=config`` with masks 0x00 and 0xFE
   * - 7
     - With slot alignment, depth 4 gives 3.17 operations per cycle, 2.94
       with one register in the request crossbar's credit loop and 2.71 with
       three.
     - Serious
     - ``QUEUE_DEPTH`` is at least 4 plus one for each register on that
       loop, and wire registers go on the grant crossbar first.
     - ``+test=workload`` (``FIGURE ops_per_cycle``, at least 3.0)
   * - 8
     - The queues, grant FIFOs and read-modify-write paths of two banks,
       with about five hold buffers for each SRAM input, fill a 16 um
       channel to 84 to 105% while the block averages about 30%.
     - Serious
     - Only the read, modify and write path and the SRAM hold buffers stay
       in the channel. Each bank's queue, grant FIFO, initialisation and
       live count sit at the channel mouth in the middle band.
     - Placement density and global-route congestion maps under ``runs/``
   * - 9
     - The SRAM read to modify budget left out OCV. 1176 - 35 - 240 - 33
       leaves 868 ps, and the 5% derate leaves 827 ps, not 850 ps.
     - Minor
     - The modify chain is budgeted at 825 ps (estimate, on the SRAM's
       typical-only Liberty).
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, under ``runs/``
   * - 10
     - Thread 3 on port 0 releases and thread 40 on port 1 is granted, but
       one sentence of the plan sent the grant to the releaser's port.
     - Minor
     - Every reply is routed by the thread field of the reply word.
     - ``+test=ordering`` with waiters on other grant ports than their
       releasers

The review also worked through these and found them sound: the 128-bit
entry, the slot mapping and its wrap at 4096, the one-deep forwarding, the
5 or 6 cycle release to grant, the core area and column widths, the SRAM
orientations against the pin order of the SRAM abstract, the M7 group
geometry and the port budgets.
