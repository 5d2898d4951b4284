Verification
============

The slice is verified against the specification by a self-checking testbench with a
reference model, by two protocol model checks, by sign-off's function and logic
checks, and by a few checks of the project's own for what sign-off does not measure.
This page says what each one covers, what it was seen to catch, and what is known to
be missed.

Testbench
---------

The testbench (``olm_tb``) drives the four request ports and checks every reply
against a reference model of the specification. The model holds every lock entry by
bank and index, computes the exact hash, and applies allocation with FIRST, the
epoch stamps, the window and its wrap at 4096, passes, parity errors and poisoning,
the live counts, the counters and the configuration registers. Replies are checked
as a multiset on their grant port, because replies from different banks may pass
each other. Where two ports race on one lock, the model tries every interleaving
that keeps each port's order and keeps the one that explains the replies. Every
reply must arrive within 200 cycles, which is the bench's own bound.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - all four ports saturated on uniformly hashed locks, threads on every grant
       port; prints ``FIGURE ops_per_cycle``
   * - ``+test=latency``
     - an uncontended RELEASE against an idle, gated bank, with the waiter on
       another grant port; prints ``FIGURE release_grant_cycles``
   * - ``+test=ordering``
     - out-of-order arrival after reset, FIRST and non-FIRST misses, and a take-over
       by another flow after two epochs (about 132,000 cycles)
   * - ``+test=window``
     - passes, window full (RETRY at a distance of 9), LATE, slot taken, duplicate
       holder, release by a non-owner, and the wrap at 4096
   * - ``+test=config``
     - every register, a seed write refused while a lock is held with a waiter,
       then accepted with a table clear, enables 0x00 and 0xFE, counters, and
       configuration opcodes dropped on ports 1 to 3
   * - ``+test=errors``
     - a parity error injected through the SRAM model, ERROR on every later request
       to that index, RETRY, LATE and protocol errors
   * - ``+test=grant_saturation``
     - many replies aimed at one grant port
   * - ``+test=reset``
     - reset asserted with valid high on every port in mid-traffic, and a request in
       the first cycle that ready returns
   * - ``+test=random +seed=1`` to ``3``
     - mixed random traffic with races between ports
   * - ``+test=model_cases``
     - the eight counterexamples of the protocol model check, replayed step by step
       from their case file, with colliding addresses built by the inverse hash

The twelve runs take 31 to 38 s together in sign-off's Verilator, depending on the
load of the machine, against the bench budget of 40 s. The first eleven
also pass in the project's four-state simulator, whose make targets are listed in
the tools folder's README. The sign-off run freeze-2 on the frozen RTL measured 3.15
operations per cycle (goal at least 3.0) and 5 cycles from release to grant
(limit 9).

The eight counterexamples in Protocol model checks, section Counterexamples, are
replayed by ``+test=model_cases``, which checks each expected reply and was seen to
fail on a case file with one expected reply changed. The findings of the plan
review are mapped to runs in the design review table.

The ``grant_saturation`` run also holds both crossbars to strict rotation while
every requester is busy: with all four ports sending to one bank, every four
consecutive replies hold each port once, and with four banks replying to one
grant port, every four consecutive replies come from four different banks.

Coverage and mutants
--------------------

Sign-off measures 100% of the RTL's lines and 100% of its branches over the twelve
runs. Its mutant check caught 29 of 30 mutants drawn over all modules and 19 of 20
in control logic in the first draw, and 30 of 30 and 19 of 20 in the second draw
(``--seed 2``). The rotation checks of ``grant_saturation`` killed the grant
crossbar's survivor of the second draw (``any_request[3]`` inverted as the update of
grant port 3's priority). These remain:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``olm_bank``: ``in_flight`` stuck at 0 in ``idle`` (first draw)
     - ``idle`` only gates the configuration drain, and the drain also waits four
       cycles with every queue and hash register empty, which covers the two
       cycles of an operation in flight. A seed write sent 0 to 3 cycles after the
       last request did not expose it.
   * - ``olm_req_xbar``: the condition of the round robin's first search stuck at 1
       (both draws)
     - In the mutated netlist only the choice of the iteration for port 1 is forced,
       while the ``found`` flag keeps its true value, so every later iteration that
       finds a requester still overrides it. The choice therefore changes only when
       no port requests the bank, and then nothing is enqueued. No test can see it;
       the check's own proof did not finish on this design.
   * - ``olm_sram_256x128``: ``!scan_en`` stuck at 1 (second draw)
     - set aside by sign-off's rule for a RAM's idle pins in scan mode

Project checks
--------------

Each of these was seen to fail once on a scripted bad input, named in brackets.

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
   * - ``make scan-sim``
     - shifts a pattern through all eight chains of the final netlist and checks it
       at ``scan_out``, with the inversions of each chain traced from the netlist
       (one chain link cut)
   * - ``make xcheck``
     - runs the RTL and the final netlist from X in four-state simulation and checks
       that no ready, grant valid or scan output is unknown after reset (a counter
       that lost its reset)
   * - ``make check-clocks``
     - insertion delay, skew and the gated branches against the ungated registers,
       at SS and FF (a skew limit of 5 ps)
   * - ``make check-m7``
     - no shape of the block inside a reserved M7 group on the final DEF, and the
       groups keep at least a third of the M7 tracks (a wire moved into a group)
   * - ``make check-floorplan``
     - utilization, keep-outs, pin sides, SRAM orientations and positions, eight
       chains of equal length, routing layers and the M7 groups (an SRAM turned)
   * - ``make cell-report``
     - no removed cell in a netlist, and SLVT at most 28% of logic cells (a netlist
       with a NAND4 and a 0.33-drive cell)
   * - ``make equivalence``
     - the placed netlist is equal to the RTL with ``scan_en`` held at 0 (an AND
       gate changed to OR)

Known weaknesses
----------------

These were found by the model check, by the bench, by the layout runs or by
reasoning, and are not fixed:

* The settle time in Liger-OLM interface, section Latency, assumes two
  cycles for each operation ahead. When many banks reply to one grant port, a bank
  waits for room in its grant FIFO and can slow to about one operation in 9
  cycles, so the bound does not hold under heavy grant-port contention. The rule
  that a PASS counts as finished after the settle time is therefore only safe
  without such contention.
* The idle stamp has two bits. An entry idle for 4k or 4k+1 epochs (k at least 1)
  looks young again, and a FIRST take-over gets RETRY until its age reaches 2.
* After a parity error on a live entry, the live count stays above zero, so seed
  and enable writes are refused until a reset.
* Placement keeps some queue flops in the bank channels (up to 75 of one bank's),
  so the split of finding 8 of the design review is met only in part.
* Every timing and power figure that involves an SRAM rests on its typical-only
  Liberty and is an estimate.
