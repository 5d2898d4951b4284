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
epoch stamps, the window and its wrap at 4096, passes and their DONE replies, the
entry freed by a RELEASE with LAST, parity errors, poisoning and each bank's poisoned
flag, the live counts, the counters and the configuration registers. Its dispatcher
marks FIRST and LAST from a count of each flow's unfinished packets, and counts a
passing packet finished only at its DONE. It sets LAST at random on ACQUIRE and PASS
and FIRST on RELEASE, where the slice must ignore them. Every PASS must get exactly
one reply of its own (DONE, RETRY, LATE or ERROR). Replies are checked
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
       port; prints ``FIGURE ops_per_cycle``, which counts only operations that
       took effect. A second phase replaces flows of one to four packets by fresh
       addresses and prints ``FIGURE new_flows_per_cycle`` and ``FIGURE
       turnover_ops_per_cycle`` (at least 3.0)
   * - ``+test=latency``
     - an uncontended RELEASE against an idle, gated bank, with the waiter on
       another grant port; prints ``FIGURE release_grant_cycles``. A PASS that
       grants a waiter must give its DONE exactly one cycle after the GRANT
   * - ``+test=ordering``
     - out-of-order arrival after reset, FIRST and non-FIRST misses, a PASS ahead of
       its FIRST request (RETRY, then DONE), all 2,048 entries freed by LAST and
       taken at once by colliding flows, and two colliding flows taking turns every
       1,000 cycles, each granted within 2,000 cycles
   * - ``+test=window``
     - passes, window full (RETRY at a distance of 9), LATE, slot taken, duplicate
       holder, release by a non-owner, and the wrap at 4096
   * - ``+test=config``
     - every register, a seed write refused while a lock is held with a waiter,
       then accepted with a table clear, enables 0x00 and 0xFE, counters, and
       configuration opcodes dropped on ports 1 to 3
   * - ``+test=errors``
     - a parity error injected through the SRAM model, ERROR on every later request
       to that index, RETRY, LATE and protocol errors, and a parity error on a held
       lock followed by a seed write that is refused while another bank holds a
       lock and accepted once it is released
   * - ``+test=grant_saturation``
     - many replies aimed at one grant port, with 40% PASS traffic, and one reply
       for every PASS
   * - ``+test=reset``
     - reset asserted with valid high on every port in mid-traffic, for three, one
       and two cycles, no port ready until the clear ends, and a reply for each
       request taken in the first cycle that ready returns
   * - ``+test=random +seed=1`` to ``3``
     - mixed random traffic with races between ports
   * - ``+test=model_cases``
     - the counterexamples of the protocol model check, replayed step by step from
       their case file, with colliding addresses built by the inverse hash, and the
       bench's own cases (the two-epoch take-over and an entry freed by LAST)

The twelve runs took 26.3 s together in sign-off's Verilator in the run review-1,
against the bench budget of 40 s, and 32.7 s on a loaded machine. The twelve runs,
a second seed of seven of them and six more random seeds also passed in the
project's four-state simulator on the same RTL and testbench. Its make targets are
listed in the tools folder's README. The run review-1 measured 3.13 operations per cycle that took
effect (goal at least 3.0), 3.07 with flow turnover at 0.588 new flows per cycle,
and 5 cycles from release to grant (limit 9).

Each round added for findings 11 to 14 of the design review was run on the RTL
before the change and failed there as the finding predicts. New flows colliding
with entries freed by LAST got RETRY, the turnover phase reached 0.00 operations per
cycle that took effect once every thread was retrying against young idle entries, a
PASS that overtook its FIRST request got RETRY with no DONE to follow, and the seed
write after a parity error on a held lock got ERROR. The one-cycle reset round
passed on that RTL and failed on a copy without the reset-register term in the
ready register (``a port is ready 0 cycles after reset, before the table can be
initialised``).

The counterexamples in Protocol model checks, section Counterexamples, are
replayed by ``+test=model_cases``, which checks each expected reply and was seen to
fail on a case file with one expected reply changed. The findings of the plan
review are mapped to runs in the design review table.

The ``grant_saturation`` run also holds both crossbars to strict rotation while
every requester is busy: with all four ports sending to one bank, every four
consecutive replies hold each port once, and with four banks replying to one
grant port, every four consecutive replies come from four different banks.

Coverage and mutants
--------------------

Sign-off measures 100% of the RTL's lines (379) and 100% of its branches (159) over
the twelve runs in the run review-1, whose mutant check caught 29 of 30 and 19 of
20, with the same two survivors as before the change. Before the change, the check
caught 29 of 30 mutants drawn over all modules and 19 of 20 in control logic in the
first draw, and 30 of 30 and 19 of 20 in the second draw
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
     - no removed cell in a netlist and, in sign-off, in the final DEF's fill,
       decap, tap and hold buffers, and SLVT at most 28% of logic cells (a netlist
       with a NAND4 and a 0.33-drive cell, a DEF with a hold buffer on a 0.33-drive
       inverter, a DEF line that can't be read)
   * - ``make check-lef``
     - no M7 obstruction or pin of the abstract inside a reserved group, the open
       groups at least a third of the M7 tracks, and full covers on the other
       routing layers (an abstract with one M7 cover over the block)
   * - ``make views-readback``
     - every hand-off view read back in a fresh session: the abstract with each
       Liberty as a placed macro, both netlists linked on the restricted kit, each
       SPEF on the timing netlist with every loaded net annotated, each SDC without
       a warning, and the GDS (a copy of the views with the SS SPEF cut in half)
   * - ``make equivalence``
     - the placed netlist is equal to the RTL with ``scan_en`` held at 0 (an AND
       gate changed to OR)

Known weaknesses
----------------

These were found by the model check, by the bench, by the layout runs or by
reasoning, and are not fixed:

* The idle stamp has two bits. An entry idle for 4k or 4k+1 epochs (k at least 1)
  looks young again, and a FIRST take-over gets RETRY until its age reaches 2.
* A bank with a poisoned entry is left out of the live-count check of seed and
  enable writes, so the slice cannot refuse such a write for a real live entry in
  that bank. The rule that software writes these registers only with no packet in
  flight is then the only protection.
* An entry left idle by a flow that ends with a PASS, or by a RELEASE whose LAST
  met a slot in use, still takes a full epoch or two before another flow can take
  it over.
* Placement keeps some queue flops in the bank channels (up to 75 of one bank's),
  so the split of finding 8 of the design review is met only in part.
* Every timing and power figure that involves an SRAM rests on its typical-only
  Liberty and is an estimate.
