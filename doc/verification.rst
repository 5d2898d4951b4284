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
       then accepted with a table clear, enables 0x00 and 0xFE, counters,
       configuration opcodes dropped on ports 1 to 3, and seed writes 0 to 3
       cycles behind a RELEASE on each bank, timed against its write-back (see
       `Coverage and mutants`_)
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

The run review-1 measured 3.13 operations per cycle that took effect (goal at
least 3.0), 3.07 with flow turnover at 0.588 new flows per cycle, and 5 cycles
from release to grant (limit 9). The twelve runs, a second seed of seven of them
and six more random seeds also passed in the project's four-state simulator on the
RTL and testbench of that run. Its make targets are listed in the tools folder's
README.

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

Bench run time
~~~~~~~~~~~~~~

Sign-off gives the twelve runs 40 s together (``seconds`` in the bench section of
``design.json``), and its coverage and mutant checks repeat them many times. Most
of the time goes into the slice itself. The modify logic of all eight banks is
evaluated at every rising edge of ``clk``, gated or not, because it reads
registers of the ungated clock such as the epoch, so an idle cycle costs nearly as
much as a busy one. ``+test=model_cases`` must wait for five epoch boundaries of
65,536 cycles for the case ``retry_across_epochs``, and takes over half of the
total on its own.

The rest is the testbench's own work, which sign-off's build made expensive. It
compiles a process with delays, together with every task and function that the
process calls, into one long function and builds such functions without
optimisation. The cycle engine therefore runs in blocks triggered by the clock
edges, which are built like the slice. It drives the inputs and samples the
outputs at the falling edge, so a cycle takes two time steps instead of four. A
waiting test is woken only at the cycle it asked for (``step``) or once the slice
has been quiet for long enough (``wait_quiet``), instead of being resumed in every
cycle. No stimulus, reply or figure changed, and every run kept its cycle count,
except ``+test=config``, whose new round added 10,333 cycles.

The table gives each run's time in two sign-off runs of the bench check alone
(``signoff run signoff/olm_slice.toml --only bench``): bench-0 on commit 95402b8
and bench-1 with the new engine. It also gives the CPU time of the same two builds
run back to back on the same load, because the machine is shared and a run's time
varies by up to a third between repeats (``model_cases`` of bench-1 took 5.5 to
8.9 s of CPU time in three repeats). In the run review-1 the twelve runs took
26.3 s, and 32.7 s on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - bench-0 (s)
     - bench-1 (s)
     - CPU before (s)
     - CPU after (s)
   * - ``workload``
     - 13,845
     - 0.97
     - 0.64
     - 1.12
     - 0.70
   * - ``latency``
     - 2,075
     - 0.11
     - 0.06
     - 0.09
     - 0.07
   * - ``ordering``
     - 12,213
     - 0.65
     - 0.46
     - 0.60
     - 0.48
   * - ``window``
     - 5,580
     - 0.73
     - 0.19
     - 0.71
     - 0.25
   * - ``config``
     - 24,588, then 34,921
     - 1.79
     - 1.76
     - 1.93
     - 1.55
   * - ``errors``
     - 3,914
     - 0.15
     - 0.13
     - 0.18
     - 0.12
   * - ``grant_saturation``
     - 12,995
     - 0.95
     - 0.51
     - 0.88
     - 0.55
   * - ``reset``
     - 6,202
     - 0.37
     - 0.26
     - 0.42
     - 0.28
   * - ``random``, seed 1
     - 15,259
     - 1.20
     - 0.54
     - 1.09
     - 0.44
   * - ``random``, seed 2
     - 14,819
     - 0.79
     - 0.40
     - 0.95
     - 0.62
   * - ``random``, seed 3
     - 15,346
     - 1.21
     - 0.52
     - 0.87
     - 0.66
   * - ``model_cases``
     - 337,493
     - 10.70
     - 6.67
     - 9.03
     - 8.22
   * - Total
     - 464,329, then 474,662
     - 19.6
     - 12.1
     - 17.9
     - 13.9

Sign-off reports the total as ``rtl_simulation_s``, and bench-2 below measured
12.1 s as well. Instruction counts do not
depend on the load: under callgrind, ``+test=latency`` fell from 402 to 303 million
instructions and ``+test=window`` from 3,100 to 1,128 million. In
``+test=latency`` 87% of the instructions are now the slice's own evaluation, and
``model_cases`` is idle for most of its cycles, so the bench cannot get much faster
without fewer epoch boundaries in its cases.

Coverage and mutants
--------------------

Sign-off measures 100% of the RTL's lines (379) and 100% of its branches (159) over
the twelve runs in the run review-1, whose mutant check caught 29 of 30 and 19 of
20, with the same two survivors as before the change. Before the change, the check
caught 29 of 30 mutants drawn over all modules and 19 of 20 in control logic in the
first draw, and 30 of 30 and 19 of 20 in the second draw
(``--seed 2``). The rotation checks of ``grant_saturation`` killed the grant
crossbar's survivor of the second draw (``any_request[3]`` inverted as the update of
grant port 3's priority).

The run bench-2 (``signoff run signoff/olm_slice.toml --only
bench,coverage,mutants`` with the new cycle engine and the new round of
``+test=config``) measured 100% of lines and branches again, and its mutant check
caught 30 of 30 (one more proved equivalent) and 19 of 20 in the first draw. The
round of ``+test=config`` that times seed writes against a RELEASE caught the
former survivor in ``olm_bank`` (mutant 28, ``in_flight`` stuck at 0 in ``idle``
of bank 6).

That mutant changes no reply, only when the drain of a seed or enable write ends,
because ``idle`` feeds nothing but the drain. A RELEASE that meets no waiter puts
no reply into the grant FIFO, so from its read at E3 to its write-back at E6 only
``in_flight`` keeps its bank from idle. The mutant lets the drained status rise
at E4 instead of E7, and the drain still waits four cycles, so the live counts
are read after the RELEASE has changed them and the clear starts after the
write-back. The write gets the same reply, three cycles sooner. The round
therefore sends a seed write 0 to 3 cycles behind a RELEASE on each bank and
requires its CONFIG to come no sooner after the RELEASE's earliest write-back
than a seed write's CONFIG comes on a quiet slice after the edge at which port 0
hands the write on. On the RTL every CONFIG came at least 265 cycles after that
write-back, against 264 needed. On a copy of the RTL with the mutant in every
bank, every write failed until the run stopped at 20 mismatches (``bank 0: a
seed write taken 0 cycles after a RELEASE replied 262 cycles after its earliest
write-back, 2 sooner than on a quiet slice``). The round checks a time that the
interface leaves open. Its bound rests on the write at E6 in Liger-OLM design,
section Pipeline, so a change of the bank pipeline must revisit it.

The release run release-1.0 (Sign-off runs, section release-1.0) measured 100%
of lines and branches and caught 30 of 30 and 19 of 20, with survivor 108 alone,
and its twelve bench runs took 15.4 s while the rest of the run shared the
machine.

These remain. The second draw was not repeated in bench-2 or release-1.0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``olm_req_xbar``: the condition of the round robin's first search stuck at 1,
       in the logic of the winner (both draws, mutant 108 in bench-2)
     - The choice of one iteration is forced, while the ``found`` flag keeps its
       own condition, so every later iteration that finds a requester still
       overrides it. ``make round-robin`` compares the crossbar, the choice as
       written and the mutated choice over all 64 inputs (four request bits and
       the two-bit pointer). The crossbar equals the written choice on every
       input. Sign-off's note does not name the iteration. Forced at port 0 or
       port 1, the mutant differs on exactly three inputs, those with no request
       and the pointer on another port, where it picks the forced port instead of
       the pointer. No bank enqueues then, no hash register is taken and no
       pointer moves, so no output can show it. Forced at port 2 or 3, it changes
       8 or 20 choices where a port requests. The check's own proof did not
       finish on this design.
   * - ``olm_sram_256x128``: ``!scan_en`` stuck at 1 (second draw)
     - set aside by sign-off's rule for a RAM's idle pins in scan mode

Release 1.1
-----------

The BANK_STATUS change brings its bench with it, in the same patch as the RTL
(Liger-OLM release 1.1). The reference model keeps each bank's poisoned flag
and live count and checks every BANK_STATUS reply. A read at a quiet point must
match exactly. During traffic, a lock operation's change to the flags counts
as pending until its reply, a later reply from the same request port and bank,
66 quiet cycles or the reply to a seed or enable write has been seen. A pending
flag may be read either way, and every other bit must match.

The bank status cases run at the end of ``+test=config``, after a reset, so
the bench keeps its twelve runs (sign-off allows at most twelve). They cover:

* a read after reset, and a read driven from the first cycle with ``rst_n``
  high, which waits for ready and replies 0x0000;
* the live bit of every bank through a held lock, a waiter with the lock not
  held, an entry left idle by a RELEASE without LAST, a freed entry and a second
  live entry;
* a planted parity error in each bank in turn, on idle entries in even banks
  and live ones in odd banks, so that the flags add up to 0xAAFF;
* writes of 0x0000 and 0xFFFF to 0x03 (ERROR, protocol counter plus one, no
  change);
* reads ahead of and behind accepted and refused SEED_HI and BANK_ENABLE writes,
  a disabled bank keeping both bits, and a write refused for a lock granted in
  the cycle of the write;
* 187 reads under traffic on all four ports with bank 3 poisoned while live,
  107 of them with a pending flag, and an exact read after the drain.

``+test=config`` and ``+test=random`` also read BANK_STATUS around seed and
enable writes and during traffic. The model's self-test shows the check
refusing a wrong poisoned bit, a wrong live bit and an inexact value on every
run. On the 1.0 RTL the cases fail at the first read of 0x03, which replies
ERROR::

   MISMATCH at cycle 335: unexpected reply ERROR thread 1 seq 3 on grant port 0

In the run eco11-1 (Release 1.1 ECO runs) on the patched copy, sign-off
measured 100% of 382 lines and 160 branches, caught 30 of 30 mutants and 20 of
20 in control logic, and proved mutant 108 of the request crossbar equivalent.
In the release run release-1.1 the same draw caught 30 of 30 and 19 of 20, and
108 survived again, as in every 1.0 run, so its proof does not always finish.
The twelve runs took 13.4 s in eco11-1 and 17.0 s in release-1.1, with the
rest of the run sharing the machine. The mutant draw did not land on the new
decode, so the directed cases alone test it. CI runs the same checks on the
patched copy.

Release 2.0
-----------

The 1.0 GHz grade runs the release 1.1 sources, bench and cases unchanged, with
the clock period of its design file at 1.0 ns (Liger-OLM release 2.0). The
bench counts cycles, so its figures are those of 1.1: 3.13 operations per cycle
and 5 cycles from release to grant. In the run g1000-2 (Release 2.0 runs)
sign-off measured 100% of lines and branches again, caught 30 of 30 mutants
and 19 of 20 in control logic, with 108 surviving as in 1.1, and passed the
gate-level simulation of the grade's own netlist at its period. The
equivalence checker proved the grade's placed netlist equal to the patched
RTL with ``scan_en`` at 0 (``make grade-equivalence``), and CI repeats that
proof.

The project's own checks run on the grade's final layout as on 1.0's, with
two changes. The clock check holds the mean register arrival at SS and FF
within 10 ps of the 1.1 layout's, read from 1.1's own clock check, with the
skew limit at 10% of 1000 ps (100 ps) and a bank branch's offset at 48 ps.
``make check-clocks-reference-case`` shows it failing against a reference
whose means lie 12 ps above the layout's, and the grade's first layout failed
it for real at -14.6 ps (run g1000-0). ``make compare-views`` compares the
grade's views with 1.1's, and ``make sram-margins`` runs on the grade's views
at 1000 ps.

Release 2.1
-----------

The tape-out base runs the grade's netlist with 48 groups of spare cells added
in layout (Liger-OLM release 2.1). The spares drive nothing, so sign-off's
bench, coverage, mutant, equivalence and gate-level checks see the grade's
logic. In the run spare-2 (Release 2.1 runs) sign-off passed every check,
with the structure check finding no undriven pin, which it had found on all 96
spare flip-flops of the first 2.1 layout (run spare-0). The run release-2.1
repeated every check with the release bars on a clean checkout.

The project's own checks run on the 2.1 layout as on the grade's. The scan
shift run and the floorplan check count only the flops whose names do not
begin with ``spare_``, and a spare flop met in a chain counts as used.
``make spare-scan-sim-case`` and ``make spare-check-floorplan-case`` show both
failing on the 2.1 layout with the spares counted (7,283 chained flops against
7,379). ``make spare-report`` checks the groups, their ties, open outputs,
clocks, chains and reach, and ``make spare-report-case`` shows it failing on a
group without its XOR2, on a spare input on the VSS rail and on a spare input
left open. ``make compare-views`` compares the 2.1 views with the grade's.

Release 2.2
-----------

The REVISION change carries its bench in the same patch as the RTL,
``eco/release_2_2/revision.patch``, which ``make metal-source`` applies to a copy
of the 1.1 sources (Liger-OLM interface, section Revision). The reference model
answers a read of 0x08 with CONFIG and exactly 0x0202 in the data field, whatever
the seed, the staged seed half, the mask and the counters hold. It takes a write to
0x08 as one to an unknown register, so the reply is ERROR with the request's thread
and sequence, the protocol counter gains one, and no register or staged half
changes. The register number and its value are defined in the bench package
instead of being taken from the RTL package, so the bench also builds on release
2.1 and a wrong constant in the RTL is caught. Every reply to a read of 0x08 must
match exactly. A CONFIG or ERROR reply on grant port 0 that matches nothing owed
and names the thread of a REVISION read is reported against that read.

The first part of ``+test=config`` reads 0x08 among the reads after reset and
behind the seed write that a BANK_STATUS read already waits behind. Its read of
an unknown register moved from 0x08 to 0x09, the lowest register that is still
unknown, which also catches a decode of REVISION by bit 3 alone. In
``+test=random`` a REVISION read follows every seed write, and the random register
reads can land on 0x08 as before, now predicted as 0x0202.

The REVISION cases run at the end of ``+test=config``, after the bank status
cases, so the bench keeps its twelve runs. ``+test=revision`` runs them alone
outside sign-off. They cover:

* a read after reset;
* a read with the seed, the staged half and all four counters at 0xFFFF, where
  SEED_LO and SEED_HI were written 0xFFFF through the accepted write sequence and
  read back first, which catches a read mux decoded by the low register bits;
* reads after an accepted BANK_ENABLE write of 0xFFA5 with its clear, and after
  all four counters were written 0x0000;
* writes of 0x0000 and 0xFFFF to 0x08, each giving ERROR and one more protocol
  error, with every other register read back unchanged;
* reads of 0x08 on ports 1 to 3, which are dropped and counted;
* a write of 0xC3A5 to 0x08 between a SEED_LO write of 0x3C5A and a SEED_HI
  write of 0x0F1E, after which SEED_LO reads 0x3C5A and SEED_HI reads 0x0F1E;
* reads behind accepted SEED_HI and BANK_ENABLE writes, which wait for the
  writes' replies;
* 102 reads of 0x08 among lock traffic on all four ports with the seed all ones,
  each expected as exactly 0x0202, and 14 SEED_LO writes between them that must
  not show;
* a read sent in the first cycle after reset ends, which must be taken at the
  first edge with ready high and reply 0x0202.

The model's self-test runs at the start of every run. Its steps 44 to 55 check the
predicted value under an all-ones seed, staged half and retry counter, check that
a write to 0x08 leaves the staged half and the seed alone while 0x09 still gives
ERROR, and show the REVISION check refusing an ERROR reply, 0xFFFF, 0x0203 and a
reply to another thread.

``make metal-bench-case`` builds the 2.2 bench and model against the RTL of the
1.1 copy (``build/eco/src/rtl``), from which release 2.1 is built, in
``build/metal/case``. It runs ``+test=config`` up to the first mismatch and passes
only if that mismatch is an ERROR reply to a read of 0x08. The run stopped at the
first read of 0x08, among the reads after reset::

   MISMATCH at cycle 465: REVISION read by thread 8 replied ERROR thread 8 seq 24, CONFIG data 0x0202 expected

The case runs in the simulator, four-state, in under two seconds, and CI runs it.

The figures below come from the run bench22-1 (``signoff run
signoff/olm_slice_2_2.toml --only lock,design,bench,coverage,mutants``) on the 2.2
copy, next to those of eco11-1 on the 1.1 copy. The lock check of that run
compared nothing, so lock, bench, coverage and mutants ran again in the full
sign-off runs of the 2.2 layout (Release 2.2 runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - eco11-1 (1.1)
     - bench22-1 (2.2)
     - fix22-3, recorded run (2.2)
   * - Lines covered
     - 100% of 382
     - 100% of 385
     - 100% of 385
   * - Branches covered
     - 100% of 160
     - 100% of 161
     - 100% of 161
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30, one more proved equivalent
     - 30 of 30, one more proved equivalent
   * - Mutants caught, control logic
     - 20 of 20
     - 19 of 20
     - 20 of 20, one more proved equivalent
   * - Twelve runs
     - 13.4 s
     - 16.0 s
     - 12.3 s

In bench22-1 mutant 108 of the request crossbar survived again, as in
release-1.1 and every 1.0 run, and in the recorded run of fix22-3 sign-off
proved it equivalent. The draw did not land on the REVISION decode, so the directed cases alone
test it. In the same setup a run of ``signoff/olm_slice_1_1.toml --only
lock,bench`` on the 1.1 copy passed its twelve runs in 15.3 s. Its
``+test=config`` took 57,760 cycles, and 62,270 with the REVISION cases (2.5 s in
bench22-1).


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
   * - ``make round-robin``
     - the request crossbar chooses as its round robin is written for all 64
       inputs, and the round-robin survivor of the mutant check differs from it
       only where no port requests (the same condition forcing the ``found`` flag
       too, ``make round-robin-case``)
   * - ``make equivalence``
     - the placed netlist is equal to the RTL with ``scan_en`` held at 0 (an AND
       gate changed to OR)
   * - ``make spare-report``
     - release 2.1: every spare group complete, every spare input on its group's
       tie net, no spare output connected, every spare flop clocked from ``clk``
       and in no chain, and every logic cell within 25 um of a complete group (a
       group without its XOR2, a spare input on VSS, a spare input open)
   * - ``make spare-used-report``
     - release 2.2: the spare report with the used-spare list of the fix, where
       every listed spare has its master, place and listed nets, its other inputs
       stay on the tie nets, and every other spare passes as in 2.1, with the used
       and left spares counted by kind and group (a used NOR2 input moved back onto
       its tie net, ``make spare-used-report-case``)
   * - ``make mask-list``
     - release 2.2: the GDS layers that differ from 2.1, with their shapes,
       instances and merged area, all among M1 to M5 and V1 to V4 (a filler moved
       by one site, ``make mask-list-case``)
   * - ``make metal-gates``
     - release 2.2: the gate list against the 2.1 final netlist and the 2.2
       synthesis, with every tapped net below M6 in the 2.1 DEF, every endpoint
       equal in biased simulation and the configuration unit's endpoints proved
       by the solver (the gate of bit 1 left out, a tap on ``net2714``, ``make
       metal-gates-case``)
   * - ``make metal-equivalence``
     - release 2.2: the edited netlist proved equal to the 2.2 synthesis by the
       equivalence checker, before the fix's first layout stage
   * - ``make metal-timing``
     - release 2.2: setup at SS and hold at FF of the 18 changed endpoints and of
       the paths through each used spare, against 2.1, none below 0 (run fix22-1,
       -93.7 ps, and fix22-2, -11.4 ps)
   * - ``make metal-drc-windows``
     - release 2.2: every DRC window that holds a changed net's wiring drawn in
       the release draw or a further one (the release draw alone, five windows
       missing)
   * - ``make metal-bench-case``
     - release 2.2: the 2.2 bench and model on the 2.1 RTL, which must fail at
       the first read of 0x08 with an ERROR reply
   * - ``.ci/run``, free space
     - before the checks, at least ``CI_MIN_FREE_GB`` (10 GB) free in the
       checkout's file system; a CI run on a full disk had stopped in synthesis
       with a write error and failed every later step that read its netlist
       (``CI_MIN_FREE_GB=100000``, and a value that is not a number)
   * - ``make check-clocks``, port registers
     - release 3.0: the mean clock arrival of the registers behind the request
       inputs and ahead of the outputs held within 10 ps of 1.1's, and the clock
       gating setup and hold slack at every gate enable (a reference 12 ps above
       the layout's, ``make check-clocks-port-case``)
   * - ``make compare-views``, whole abstract
     - release 3.0: the whole abstract equal to 2.2's (outline, pins with
       layer, shape, place and order, supply pins, obstructions and open M7
       groups), every timing group parsed and every signal port group but
       ``scan_en`` with arcs; the port arcs are reported by group, not bounded.
       Eleven faulty copies each fail and an unchanged copy passes: a grant
       pin moved by one track, put on M6, renamed or swapped with its
       neighbour, the outline one site wider, an open M7 group closed, a VDD
       strap dropped, an unknown LEF statement, the grant valid arcs dropped,
       a timing type dropped and a missing view (``make compare-views-case``
       on a small case pair, in CI; ``make respin-compare-views-case`` on the
       3.0 views, in ``make signoff``)
   * - ``make respin-synth``, clock gates
     - release 3.0: the synthesized netlist holds the 139 clock gates of the
       RTL (138 expected)
   * - ``scripts/power_groups.py``
     - release 3.0: the per-instance power table sums to sign-off's
       ``power_mw`` before it is split by group and unit (the rows of one queue
       entry removed)
   * - ``make respin-port-arcs``
     - release 3.0: a report, not a bound. The grouping stops on a path table
       with a short line (``make respin-port-arcs-case``, in CI) and on a table
       given as Liberty, and the path reading stops on a missing SPEF

Release 3.0
-----------

Release 3.0 changes the RTL and leaves the function alone but for the REVISION
value, so its bench is the 2.2 bench with 0x0300 for 0x0202, in
``eco/release_3_0/1_revision.patch``, and the reference model the same
(Liger-OLM interface, section Revision). The clock gates add no case to the
bench, which stays locked. Every gated register keeps its own load condition,
so a gate that is held open changes no value, and one that is held shut loses
a load that the twelve runs see at the ports. The runs stay within their 40
seconds, although the gated clocks make the simulation of the RTL about 70%
slower.

The figures below come from sign-off's function checks on the 3.0 copy
(``signoff run signoff/olm_slice_3_0.toml --only coverage,mutants`` and the
whole run of the 3.0 layout, Release 3.0 runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - p30-5, function checks
     - p30-5, whole sign-off run
   * - Lines covered
     - 100% of 379
     - 100% of 379
   * - Branches covered
     - 152 of 160 (95%)
     - 152 of 160 (95%)
   * - Mutants caught, all modules
     - 30 of 30, one more proved equivalent, one set aside
     - 30 of 30, one more proved equivalent, one set aside
   * - Mutants caught, control logic
     - 20 of 20, one more proved equivalent, three set aside
     - 19 of 20, three set aside
   * - Throughput, release to grant
     - 3.13 operations a cycle, 5 cycles
     - the same

The eight branches not covered are the arms of the gated registers' load
conditions that no clock edge reaches: a gate opens only in a cycle that loads,
so the arm that keeps the value never runs. The mutants set aside by rule are
a gate's test pin held low and the load conditions of the result, modify and
FIFO registers held high, each of which shows only when ``scan_en`` opens a
gate. The survivor of the whole run is the request crossbar's round-robin
mutant that earlier releases also left (first loop's condition stuck at 1),
which changes the choice only when no port requests the bank. The release run
release-3.0b left it surviving on the 3.0 layout too, as mutant 102 of 3.0's
draw (19 of 20 in control logic), and on 1.1 to 2.2 as mutant 108; it proved
it equivalent on 1.0 alone.

Five mutants of the new enables were also made by hand on copies of the 3.0
RTL, since the draws had picked none of them, and run through the bench:
the entry gate without its shift term (10 of 12 runs failed), the shift term
with ``> i + 2`` (10 of 12), the write slot replaced by the count (11 of 12),
the FIFO gate without ``done_due`` (11 of 12) and the SRAM gate without
``init_write`` (4 of 12: config, errors, reset and model_cases).

Release 3.1
-----------

Release 3.1 changes the take-over rule, so its bench changes with it, in
``eco/release_3_1/3_takeover_cases.patch`` beside the REVISION value of
``1_revision.patch``. The reference model allows a take-over at age 2 only
from cycle 4,096 of the epoch, and its self-test gains three steps for that
point (56 to 58). The epoch guard also holds requests back from the last 700
cycles before the margin's end, from epoch 2 after a reset, as it does before
every epoch boundary. A case step that waits for an epoch now waits until
the margin of the new epoch has passed, so every case of the two case files
keeps its expected replies.

``+test=model_cases`` runs five new cases on entries of their own, ahead of
the waits for the margins of the first three epochs, so they add no cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Steps and expected replies
   * - ``takeover_margin_pass``
     - A's PASS accepted at ``b1-4``, its DONE at ``b1+2``, B's FIRST ACQUIRE
       at ``b2-1`` and A's next ACQUIRE at ``b2``: B gets RETRY, A's GRANT
   * - ``takeover_margin_pass_early``
     - the same with the PASS at ``b1-7``, B at ``b2-3`` and A at ``b2-2``
   * - ``takeover_margin_full_queue``
     - A's RELEASE without LAST at ``b1-5``, 60 FIRST ACQUIREs of other
       flows on port 0 from ``b2-80`` to keep the bank's queue full, B at
       ``b2-8`` and A at ``b2-7`` on port 3: B gets RETRY, A's GRANT
   * - ``takeover_margin_early``
     - a flow that ends with a PASS in epoch 0, and B's FIRST ACQUIRE at
       ``b2+3000``, ahead of the margin: B gets RETRY
   * - ``takeover_age_3``
     - a flow that ends with a PASS in epoch 0, taken over by B at ``b3+16``,
       ahead of the margin, at age 3

Each case checks that every step was accepted at its cycle and that A's
request kept its deadline, so a case that misses its timing fails instead of
passing untested. The flows then finish: A frees its entry with LAST, and B
allocates it and frees it. ``+test=takeover_margin`` runs the first four
alone. The take-over at age 2 of the case files comes at ``b2+4112``, so the
bench holds the margin between 3,000 and 4,112 cycles. The twelve runs took about 13 s, and ``model_cases`` 341,589 cycles,
one margin more than on 3.0.

``make takeover-cases-fault`` runs ``+test=takeover_margin`` in the simulator
on the 3.1 copy, where it must pass, and on the same copy with the take-over
patch reversed, where each of the three cases must fail with B granted. CI
runs it. On that copy B was granted at ``b2+4``, +2 and +11 and A got RETRY.

The draws of sign-off's mutant check picked no mutant of the change, so five
were made by hand on copies of the 3.1 RTL and run through ``+test=model_cases``
in the simulator. A margin of 16 cycles first passed every run, since the
three cases of the fault meet the entry in the first cycles of epoch 2 only,
and ``takeover_margin_early`` was added for it. Each now fails the run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - First mismatch
   * - ``takeover_open`` stuck at 1 (the 3.0 rule)
     - B granted in ``takeover_margin_pass_early``
   * - ``takeover_open`` stuck at 0
     - RETRY to the take-over at age 2 in the model case
       ``done_outlives_bound``, past the margin
   * - a margin of 8,192 cycles (``TAKEOVER_MARGIN_BITS`` 13)
     - the same
   * - ``age[0]`` left out of the rule
     - RETRY to B in ``takeover_age_3``
   * - a margin of 16 cycles (``TAKEOVER_MARGIN_BITS`` 4)
     - B granted 3,007 cycles into epoch 2 in ``takeover_margin_early``

Sign-off's function checks of the 3.1 copy in run t31-6b: the twelve runs
pass, lines 100% and branches 95%, and 30 of 30 mutants and 19 of 20 in control
logic caught, the round-robin mutant surviving as 102 (run t31-6 proved it
equivalent).


Known weaknesses
----------------

These were found by the model check, by the bench, by the layout runs or by
reasoning, and are not fixed:

* The idle stamp has two bits. An entry idle for 4k or 4k+1 epochs (k at least 1)
  looks young again, and a FIRST take-over gets RETRY until its age reaches 2.
* A bank with a poisoned entry is left out of the live-count check of seed and
  enable writes, so the slice cannot refuse such a write for a real live entry in
  that bank. The rule that software writes these registers only with no packet in
  flight is then the only protection. From release 1.1, BANK_STATUS shows such a
  bank, but its live bit cannot tell a real live entry from a poisoned one that
  was live.
* The bench's window for BANK_STATUS during traffic is wider than the interface
  allows: an operation without a reply stays pending until a later reply from
  its port and bank, 66 quiet cycles or a seed or enable write, so a bit that
  the interface fixes can be accepted either way. The same-port rule assumes
  that one port's operations on one bank take effect in order, which the
  interface states for one entry only. Reads at quiet points are exact.
* An entry left idle by a flow that ends with a PASS, or by a RELEASE whose LAST
  met a slot in use, still takes a full epoch or two (and 4,096 cycles from
  release 3.1) before another flow can take it over.
* Placement keeps some queue flops in the bank channels (up to 75 of one bank's),
  so the split of finding 8 of the design review is met only in part.
* Every timing and power figure that involves an SRAM rests on its typical-only
  Liberty and is an estimate.
* The round of ``+test=config`` that catches the ``in_flight`` mutant checks a
  reply time that the interface leaves open, with a bound taken from the bank
  pipeline. A change of that pipeline can fail it without a fault at the ports.
* On releases up to 2.1 the only way for software to learn the release is a read
  of 0x08, which adds one to the protocol counter.
* The 2.2 bench ties a wrong reply to a REVISION read by its thread, so a stray
  reply to the same thread on port 0 could be charged to the wrong read. The
  random runs read 0x08 rarely (0 to 2 times a seed), and the directed cases at
  the end of ``+test=config`` carry the test.
* The spare report counts a group as complete while any of its spares are used,
  so its reach figure says nothing about what is left for a later fix. Group 43
  has 8 of its 14 cells left after release 2.2. With the used-spare list the
  report now also gives, for each kind, the reach from every logic cell to the
  nearest group with an unused spare of that kind; the limit of 25 um
  still applies to the complete groups only.
* The mask list counts a layer as changed where only via pads moved. M1 is
  listed for 2.2 although its merged geometry is the same, which is the safe side
  for the mask order.
* The gate list took a reset term from a net that random simulation matched to
  the reset (run fix22-1). The proofs cover the function of the edited netlist,
  but not the timing character of a tapped net, which only the changed-path
  timing shows.
* In release 3.0 a gated register's arm that keeps its value is never run, so
  a fault there is seen only through the gate's enable. Five hand-made mutants
  of the enables failed the bench, but the sign-off draws picked none.
* The Liberty port arcs of release 3.0 move by up to 131.4 ps against 2.2's,
  because its layout is new, and no check bounds a single arc against an
  earlier release. The view comparison holds the abstract, sign-off's slack
  check holds every port path within its budget and the clock check holds
  the port registers' mean arrival, but a chip that keeps 2.2's views would
  be timed wrongly port by port. The ports of each group spread by 15 to 30
  ps in either release (run arcs-1).
* The view comparison reads the abstract strictly but the Liberty views with
  patterns. Each output has two clock-to-output timing groups, the early
  times in the one with an ``sdf_cond`` and the late times in the other, and
  only the late one is compared and reported (144 outputs). The early
  clock-to-output arcs of 3.0 are read by no project check, only by
  sign-off's hold check on the layout.
* The take-over margin of release 3.1 rests on a derived bound of 408 cycles
  from a request's acceptance to its modification and from a modification to
  its reply, not on a check of the RTL. No model or bench run measures the
  longest of these under the worst load, and the protocol model takes each
  request in one step.
* The testbench's take-over cases depend on the 3.1 pipeline: a reply two
  cycles after the modification, three cycles from acceptance to modification
  on an idle bank, and one operation every two cycles for the flood. The bench
  sees neither the modification cycle nor the stamp, so a change of the
  pipeline could let the cases pass on a faulty RTL. The reference model takes
  the epoch and the margin of the acceptance cycle, and the cases send B and P1
  at exact edges past the epoch guard, which is harmless only while both give
  RETRY to B.
* From epoch 2 after a reset the epoch guard also holds requests back before
  every take-over margin's end, so a random run that long sees one more quiet
  band an epoch. The guard assumes that the table was cleared at the reset.
* The allowed queue depth starts at 6 by the design's workload run (3.03
  operations a cycle). The bench's turnover figure, which it also holds to 3.0,
  has no recorded run at depth 6, so whether depth 6 meets it is open.
* The request crossbar's round-robin survivor is shown invisible at the ports by
  an exhaustive comparison of the written choice, not by a proof of the mutated
  netlist, and sign-off does not say which loop iteration it forced.
