Protocol model checks
=====================

The lock protocol and the bank pipeline are each described by a small Murphi
model that the rumur model checker explores exhaustively. The protocol model
(``model/lock_protocol.m``) treats the slice as one lock entry that serves
request messages from packet engines over a network that reorders them. The
pipeline model (``model/bank_pipeline.m``) steps one bank through its queue,
SRAM slots, modify register and forwarding mux one clock edge at a time, and
compares every operation with an atomic memory. Both models were written before
the bank RTL, and every counterexample they print is also a testbench case in
``tests/cases/model_counterexamples.txt``.

Running the checks
------------------

You need rumur (Debian package ``rumur``). Install it once with
``make model-install``, which runs ``apt-get``. Then run::

    make model

For each configuration, rumur generates a C verifier, which is compiled with
``cc -std=c11 -O2 -mcx16`` into ``build/model/`` and run. The target fails if a
checked configuration reports an error, or if one of the planted faults listed
below is not caught with its expected message. A planted fault is a copy of a
model with one rule constant changed, made with ``sed`` in ``build/model/``. The
log of every run is kept as ``build/model/NAME.log``, and the rule steps of each
fault trace are kept as ``build/model/NAME.steps``. Checked runs use two
threads. Fault runs use one, so that each prints the same shortest trace every
time. The check is not part of CI.

Lock protocol model
-------------------

Flow A has three packets (0, 1 and 2) and flow B has one (packet 3) whose
address falls on the same entry with another tag. Each packet is its own thread.
The model has these rules:

============== ============================================================
Rule           Effect
============== ============================================================
dispatch       The dispatcher starts the next packet of a flow. It is marked
               FIRST if no earlier packet of its flow is unfinished, and it
               sends ACQUIRE or PASS (both choices are explored). A FIRST PASS
               also carries LAST, which the slice must ignore.
deliver        Any request in the network reaches the entry and is applied
               atomically, following the operation table of *Liger-OLM
               interface* (section Lock operation). A PASS that grants a waiter
               gives two replies, GRANT to the waiter and DONE to the passer.
reply          The engine takes a reply. GRANT is expected only by a waiting
               ACQUIRE, DONE only by a waiting PASS, and RETRY only by a
               waiting ACQUIRE or PASS, which is then sent again with the same
               marks. LATE, ERROR and every other reply are errors.
release        A holder sends RELEASE. It carries LAST when no other packet of
               its flow that has been dispatched is unfinished.
epoch tick     The two-bit epoch advances, subject to the bound below.
============== ============================================================

A packet is finished, for the dispatcher's FIRST and LAST marks, once it has
sent RELEASE or once its engine has taken DONE. A successful RELEASE with LAST
writes the entry invalid if every window slot was EMPTY before it, and advances
``ns`` as before otherwise. A freed entry can be allocated by the next FIRST
request of either flow.

The entry holds valid, tag, held, owner, ``ns``, the idle stamp and the window.
Fields with no meaning in the current state (every field of an invalid entry,
owner when not held, the stamp when not idle, a slot's thread unless it is
WAIT, and every field of an empty message) are undefined, which keeps equal
states equal.

The sizes are scaled as follows.

=================== ============ ============
Quantity            Design       Model
=================== ============ ============
sequence space      4096         8
window slots        8            2 (and 1)
RETRY distances     9 to 2047    3, or 2 and 3
LATE distances      2048 to 4095 4 to 7
epoch stamp         2 bits       2 bits
flow A sequences    any          7, 0, 1
=================== ============ ============

The flow A sequences wrap, so the modular compare is exercised. With a window of
two, the advance skips a PASSED slot and grants the waiter behind it. The second
configuration (``lock_narrow_window``, one slot, RETRY at distances 2 and 3)
makes packet 2 fall outside the window and get RETRY. Scaling keeps the order of the three distance ranges, so
each table row is reached.

Engines must deliver a request that is not FIRST within one epoch, which the
model enforces as an assumption. The epoch may not advance while such a request
is still on its way and its reference epoch is already behind the current one.
The reference is the epoch of the packet's dispatch, or the epoch in which the
slice sent the DONE of an earlier packet of the flow if the dispatcher had not
yet counted that DONE at the dispatch. It restarts when the slice sends RETRY
to the request. A DONE must likewise reach its engine within one epoch.

The model checks these properties.

=================================== =========================================
Property                            Meaning
=================================== =========================================
at most one holder                  No two packets hold or are releasing.
holder owns the entry               A holder's entry is valid, held, has its
                                    tag, owner and ``ns``.
held entry has a granted owner      A held entry's owner was granted and has
                                    not completed.
grant out of sequence order         (assertion) A grant never precedes the
                                    grant of an earlier packet of the flow
                                    that acquires.
ns follows completed packets        ``ns`` is the sequence of the first packet
                                    of the entry's flow whose ACQUIRE or PASS
                                    has not completed.
waiters sit in their own slots      A WAIT slot holds a waiting ACQUIRE of the
                                    entry's flow, in its slot, within the
                                    window.
passed slots belong to passers      A PASSED slot matches a passed packet
                                    within the window.
no request is lost                  A packet waiting for a reply has its
                                    request on the way, a reply on the way,
                                    or (for ACQUIRE) its WAIT slot.
unexpected reply                    (error) as listed under the reply rule.
every packet finishes               (liveness) From every reachable state, a
                                    state where every packet is finished can
                                    be reached.
=================================== =========================================

Cover statements make sure that the checked configurations reach the new
paths. Each of these must be hit, or the run fails: a RELEASE with LAST frees
the entry, a RELEASE with LAST finds a slot in use, a PASS grants a waiter,
flow B allocates an entry freed by flow A, flow A allocates its freed entry
again, and an idle entry is taken over.

A RELEASE from anyone but the owner gets ERROR, which the engine reports, so
only the owner can release. Rumur's check for states with no enabled rule is
also on.

Bank pipeline model
-------------------

The bank has three indices, a queue of ``QUEUE_DEPTH`` = 4, a grant FIFO of four
and an entry value that every operation increments modulo 4. One rule is one
enabled clock edge. Its choices are whether a request arrives (and on which
index), whether the grant crossbar takes the FIFO head, and which replies the
operation modified on this edge gives. The edge follows the bank schedule:

* A read starts on a read-phase edge when the queue is not empty and the
  FIFO has room for two replies, counting a DONE of the previous operation
  that is still to be pushed.
* On the next edge, the modify result is registered. It takes the result
  register when that register holds the same index, and the SRAM data
  otherwise. A reply to the requester or a waiter is pushed on this edge.
* A DONE is pushed on the edge after the result edge, so a PASS that grants a
  waiter pushes its two replies on consecutive edges.
* The write of an operation goes out on the next write-phase edge after its
  result is registered, whether or not another operation follows.
* The phase flop toggles only on enabled edges, because the clock gate stops
  the bank when the queue, the pipeline and the FIFO are empty and no request
  arrives.
* A table clear (the ``clear`` rule) may run on an idle bank. It writes every
  entry zero and invalidates the result register.

Every operation asserts that its input equals the atomic memory. The invariant
"idle bank holds every write" checks that an idle bank's SRAM equals that
memory, so a lost write fails. The liveness property "bank drains" checks that
an idle bank can always be reached. FIFO overflow, a DONE pushed on a result
edge and a modify on a read slot are assertions. A cover statement makes sure
that the FIFO fills up.

Results
-------

These figures come from ``make model`` (rumur 2025.02.02). The checked
configurations ran on two threads and the fault runs on one. The whole target
took 3 min 28 s of wall time, of which about 1.5 min went to generating and
compiling the verifiers.

========================= ========= =========== ========
Run                       States    Rules fired Run time
========================= ========= =========== ========
lock_protocol             296,544   776,160     6.0 s
lock_narrow_window        275,200   725,476     5.4 s
bank_pipeline             562,040   5,288,756   27.4 s
lock_any_first            28        36          0 s
lock_young_takeover       351,780   907,264     13 s
lock_dispatch_bound       283,760   737,432     9 s
lock_pass_at_send         28        36          0 s
lock_done_bound           357,216   924,088     12 s
lock_free_busy_window     5,062     11,010      0 s
lock_last_ignores_earlier 277,040   737,592     9 s
lock_last_on_pass         223,744   615,612     10 s
bank_no_forwarding        1,651     3,568       0 s
bank_write_waits          349,495   2,871,088   19 s
bank_clear_keeps_result   116,999   630,074     2 s
bank_room_for_one         42,995    204,818     1 s
bank_room_ignores_done    45,060    208,868     1 s
========================= ========= =========== ========

All three configurations pass, and every cover statement is hit. The LAST
and DONE rules of *Liger-OLM interface* (section Lock operation) hold as
stated, once the bound on requests that are not FIRST also counts from a DONE
(finding 5). The lock model grew from 117,340 to 296,544 states with the DONE
replies and the LAST mark, and the bank model from 302,840 to 562,040 with the
deeper FIFO and the reply choices. No run came near the limit of five minutes.

Findings
--------

The first run of the protocol model failed its liveness property, and two more
variants were needed to pin down how the one-epoch bound and the FIRST rule
must be worded. The pipeline model found one missing rule. The DONE reply and
the LAST mark then added one more rule for the bound, and four planted faults
confirmed the conditions of the LAST and FIFO rules. Each point below has a
case, and each is stated in the specification. The bound counted from a DONE
(point 5) is in *Liger-OLM integration notes*, section Dispatcher and
engines.

1. **The bound must restart at every RETRY.** The architecture plan asks that a
   request that is not FIRST reaches the slice within one epoch of its packet's
   dispatch. That cannot be met while the flow's FIRST packet waits for a
   take-over, because a take-over needs two epochs. Packets 1 and 2 are
   dispatched behind packet 0 and keep getting RETRY, so under the plan's
   wording the epoch can no longer advance and packet 0 never allocates
   (fault run ``lock_dispatch_bound``). The bound must count from dispatch for
   the first try and from the slice's RETRY for each later try.

2. **The bound restarts when the slice sends RETRY.** If it restarted when the
   engine takes the RETRY, the reply's own delay would be outside the bound. In
   the first run, packet 1 got RETRY before packet 0's PASS allocated the entry,
   the epoch advanced twice before it tried again, and flow B took the idle
   entry over. Packet 1 then got RETRY forever.

3. **A packet that ends with PASS finishes when its DONE arrives.** If the
   dispatcher counts it finished once the PASS is sent, the next packet is
   marked FIRST, can overtake the PASS, and allocates at its own sequence. The
   overtaken PASS then gets LATE (fault run ``lock_pass_at_send``). A packet
   that acquires can be counted finished when it sends RELEASE, because the
   entry stays held until the RELEASE arrives.

4. **A table clear must invalidate the modify result register.** The clear
   writes the SRAM but not the result register, which the next read of the same
   index would take through the forwarding mux (fault run
   ``bank_clear_keeps_result``). The register's valid bit is cleared by reset and
   by the start of every clear.

5. **The bound must also count from a DONE that the dispatcher has not yet
   counted.** The first run with DONE replies failed its liveness property.
   While a PASS's DONE is on its way, the next packet of the flow is not FIRST,
   but the entry may have been idle since the PASS took effect, and nothing
   bounds the time the DONE takes. In the trace of ``lock_done_bound``, packet
   0's FIRST PASS allocates the entry and leaves it idle in epoch 0. Packet 1 is
   dispatched in epoch 1 before the DONE is counted, so it is not FIRST. In
   epoch 2 flow B takes the entry over, and packet 1, on time by the dispatch
   bound, gets RETRY. Flow B's RELEASE with LAST frees the entry, but flow A
   has no FIRST packet left to allocate it, so packet 1 gets RETRY forever.
   The settle time of the earlier rule hid this, because it bounded the delay
   between a PASS taking effect and the next dispatch. The fix needs no change
   to the slice. A DONE must reach the dispatcher within one epoch of the
   cycle in which the slice sets it on its grant port, and a request that is
   not FIRST must reach the slice within one epoch of the earliest of its
   packet's dispatch and every DONE that the dispatcher had not counted at
   that dispatch.

6. **LAST frees the entry only with every slot EMPTY.** The next packet of the
   flow is FIRST once the RELEASE with LAST has been sent, and it can overtake
   that RELEASE. In the trace of ``lock_free_busy_window``, packet 1 waits in
   its slot when the RELEASE arrives, and a slice that frees the entry anyway
   loses the WAIT, which the invariant "no request is lost" reports.

7. **LAST must count earlier packets as well as later ones.** While a packet
   holds the lock, the only earlier packet that can still be unfinished is a
   PASS whose DONE is on its way. In the trace of ``lock_last_ignores_earlier``,
   packet 1 is granted behind packet 0's PASS and sends RELEASE with LAST before
   packet 0's DONE is counted. Packet 2, dispatched meanwhile, is therefore not
   FIRST, finds the entry freed and gets RETRY forever.

8. **A PASS never frees the entry.** A slice that honours LAST on a PASS frees
   the entry that a FIRST PASS has just allocated (fault run
   ``lock_last_on_pass``). Packet 1, dispatched before the DONE, is not FIRST
   and gets RETRY forever. The checked model sends LAST on every FIRST PASS,
   so it also shows that ignoring the mark there is safe.

9. **A read needs FIFO room for two replies, counting a DONE still due.** Under
   grant-port contention, three operations that each give a DONE, the last two
   behind a GRANT, overflow a FIFO of four if a read keeps room for one reply
   only (``bank_room_for_one``) or does not count the previous operation's
   DONE (``bank_room_ignores_done``).

Planted faults
--------------

Each planted fault must be caught for ``make model`` to pass.

========================= ================================= ============================ =====
Run                       Change                            Caught by                    Steps
========================= ================================= ============================ =====
lock_any_first            any miss allocates, not only      ns follows completed packets 3
                          FIRST (plan review, finding 1)
lock_young_takeover       take-over at age 1                every packet finishes        16
lock_dispatch_bound       bound counted from dispatch only  every packet finishes        8
lock_pass_at_send         PASS finished when sent           ns follows completed packets 3
lock_done_bound           bound not counted from an         every packet finishes        14
                          uncounted DONE
lock_free_busy_window     LAST frees with a slot in use     no request is lost           7
lock_last_ignores_earlier LAST ignores earlier unfinished   every packet finishes        12
                          packets
lock_last_on_pass         LAST on a PASS frees the entry    every packet finishes        16
bank_no_forwarding        forwarding removed                operation read a stale entry 6
bank_write_waits          write waits for the next read     bank drains                  13
bank_clear_keeps_result   clear leaves the result register  operation read a stale entry 11
bank_room_for_one         read keeps room for one reply     grant FIFO overflow          9
bank_room_ignores_done    room check ignores a DONE due     grant FIFO overflow          9
========================= ================================= ============================ =====

For ``lock_any_first``, the verifier printed this trace (values omitted)::

    invariant "ns follows completed packets" failed
    Rule "dispatch", p: 0, acquire: false fired.
    Rule "dispatch", p: 1, acquire: false fired.
    Rule "deliver", p: 1 fired.

Packet 1 is not FIRST, arrives first, allocates the entry with ``ns`` at its own
sequence and passes. Packet 0's PASS then gets LATE. This is the ordering fault
of the Liger-OLM plan review, finding 1.

For ``lock_free_busy_window``, it printed::

    invariant "no request is lost" failed
    Rule "dispatch", p: 0, acquire: true fired.
    Rule "deliver", p: 0 fired.
    Rule "reply", p: 0 fired.
    Rule "release", p: 0 fired.
    Rule "dispatch", p: 1, acquire: true fired.
    Rule "deliver", p: 1 fired.
    Rule "deliver", p: 0 fired.

Packet 0 is granted and sends RELEASE with LAST. Packet 1 is dispatched FIRST,
its ACQUIRE arrives first and waits in slot 0, and the RELEASE then frees the
entry.

For ``bank_no_forwarding``, it printed::

    Assertion failed: build/model/bank_no_forwarding.m:125.5-67: operation read a stale entry
    Rule "edge with request", index: 0, pop: false, reply: false, done: false fired.
    (the same rule five more times)

The first operation on index 0 is read on the third edge and registered on the
fourth. The second is read on the fifth edge, and its modify on the sixth takes
the SRAM word, whose write is not due until the seventh.

For ``bank_room_for_one``, the grant crossbar takes nothing in nine edges.
Three operations are read on edges 3, 5 and 7. The first gives a DONE only,
and the other two a GRANT and a DONE. Before the third read, two replies wait
and one DONE is due, so only one reply fits. The third operation's GRANT fills
the FIFO on edge 8, and its DONE overflows it on edge 9.

Counterexamples
---------------

Each trace maps onto the design as follows: packets 0, 1 and 2 of flow A are
threads 3, 40 and 70 on ports 0, 1 and 2 with sequences 4095, 0 and 1, and the
flow B packet is thread 100 on port 3 with sequence 3. The testbench cases give
the reply that the correct design must produce at each step. A PASS that takes
effect gets DONE.

**any_first_allocation** (``lock_any_first``)

1. Thread 40 sends PASS, sequence 0, not FIRST, and it arrives first.
2. The faulty slice allocates at sequence 0, where the design must answer RETRY.
3. Thread 3's FIRST PASS at 4095 then allocates, and thread 40's PASS, sent
   again, advances ``ns`` to 1.

**young_takeover** (``lock_young_takeover``)

1. Thread 3's FIRST PASS at 4095 allocates the entry and leaves it idle.
2. One epoch passes.
3. Thread 100's FIRST ACQUIRE on the other flow arrives. The faulty slice takes
   the entry over, and the design must answer RETRY.
4. Thread 40's ACQUIRE at 0 (not FIRST, within its bound) must get GRANT, where
   the faulty slice answers RETRY forever.

**retry_across_epochs** (``lock_dispatch_bound``)

1. Thread 100 allocates the entry for flow B and is granted.
2. Two epochs pass while thread 3's FIRST ACQUIRE is still on its way.
3. Threads 40 (PASS) and 70 (ACQUIRE) are dispatched behind it. Thread 70 gets
   RETRY.
4. One more epoch passes. Under the plan's wording the epoch cannot advance
   again, and thread 3 can never take the entry over. The testbench case goes on
   with the bound restarted at each RETRY, and thread 3 is granted two epochs
   after flow B releases.

**pass_overtaken** (``lock_pass_at_send``)

1. Thread 3 sends PASS at 4095 and is counted finished at once.
2. Thread 40 is therefore marked FIRST, and its PASS at 0 arrives first and
   allocates.
3. Thread 3's PASS arrives and must get LATE, with the entry unchanged.

**done_outlives_bound** and **done_within_bound** (``lock_done_bound``)

1. Thread 3's FIRST PASS at 4095 allocates the entry and gets DONE.
2. In the first case, two epochs pass before thread 40's ACQUIRE at 0 (not
   FIRST) arrives. Thread 100 has taken the entry over, so thread 40 gets
   RETRY, and still gets RETRY after thread 100's RELEASE with LAST has freed
   the entry.
3. In the second case, thread 40's ACQUIRE arrives one epoch after the DONE and
   is granted. Thread 100 gets RETRY until thread 40's RELEASE with LAST frees
   the entry.

**free_keeps_waiter** and **free_keeps_passed** (``lock_free_busy_window``)

1. Thread 3 is granted and sends RELEASE with LAST.
2. Thread 40's FIRST ACQUIRE (or PASS) at 0 arrives first and takes slot 0.
3. The RELEASE must advance ``ns`` and grant thread 40 (or skip its PASSED
   slot), where the faulty slice frees the entry.
4. A RELEASE with LAST and every slot EMPTY then frees the entry, and thread
   100 allocates it at once.

**last_before_done** (``lock_last_ignores_earlier``)

1. Thread 3's FIRST PASS allocates, and thread 40's ACQUIRE behind it is
   granted.
2. Thread 40's RELEASE carries LAST although thread 3's DONE has not been
   counted, and it frees the entry.
3. Thread 70's PASS, not FIRST, then gets RETRY on every try.

**pass_ignores_last** (``lock_last_on_pass``)

1. Thread 3's FIRST PASS allocates and gets DONE. The testbench sets LAST on
   every PASS at random, so the case must run with several seeds.
2. Thread 40's ACQUIRE, not FIRST, must be granted, where the faulty slice has
   freed the entry and answers RETRY.

**pass_grants_waiter** (``bank_room_for_one``, ``bank_room_ignores_done``)

1. Thread 70 waits at sequence 1 and thread 3 releases 4095.
2. Thread 40's PASS at 0 must give GRANT to thread 70, then DONE to thread 40.

The overflow itself needs several banks that reply to one grant port at once,
which these cases cannot set up, so it is left to the testbench's own
contention tests.

**back_to_back_forwarding** (``bank_no_forwarding``)

1. An ACQUIRE on lock X is read in one read slot.
2. A second ACQUIRE on X, sent one cycle later, is read in the next read slot,
   before the first write.
3. It must see the held entry and wait, then be granted by the release.

**clear_drops_result** (``bank_clear_keeps_result``)

1. An ACQUIRE and RELEASE on lock X leave X's entry in the result register.
2. A seed write clears the table.
3. An ACQUIRE on X that is not FIRST must get RETRY from the cleared entry,
   where the stale register would grant it.

**last_write_drains** (``bank_write_waits``)

1. One operation runs with no operation behind it.
2. Its write must still go out, so the bank drains and a seed write completes.

Decisions for the specification
-------------------------------

The models needed these rules, which the specification states:

* A request that is not FIRST reaches the slice within one epoch of the
  earliest of its packet's dispatch and every DONE that the dispatcher had not
  yet counted at that dispatch. A request sent again after RETRY reaches it
  within one epoch of that RETRY leaving the slice.
* A DONE reaches the dispatcher within one epoch of the cycle in which the
  slice sets it on its grant port.
* The dispatcher counts a packet finished once it has sent RELEASE, or once
  its PASS has been answered DONE.
* A RELEASE carries LAST only when no other packet of its flow, earlier or
  later, is unfinished as it is sent.
* The slice frees the entry on a successful RELEASE with LAST only when every
  window slot is EMPTY before it, and ignores LAST on ACQUIRE and PASS.
* An engine sends a request again after RETRY with the same FIRST mark,
  sequence and thread.
* An engine never receives LATE or ERROR while every engine follows these rules.
  Both show a broken rule, never a normal race.
* Every epoch-stamp comparison uses the two-bit age ``(epoch - stamp) mod 4``,
  and a take-over needs an age of at least 2. From release 3.1, an age of 2
  counts only once the epoch's take-over margin of 4,096 cycles has passed.
* A bank issues a read only when its grant FIFO has room for two replies,
  counting a DONE of the previous operation that is still to be pushed.
* The modify result register's valid bit is cleared by reset and by the start of
  every table clear.
* The write of an operation goes out on the next write slot after its result is
  registered, whether or not another operation follows.

What the models leave out
-------------------------

The protocol model has one entry, one flow with three packets and one colliding
packet, and each packet uses one lock. Flow B's only packet always carries
LAST, so flow B frees the entry whenever it releases, and an entry of flow B
is left idle only by a PASS. Parity errors, poisoned entries, configuration,
reset and the live-entry count (including its decrement on a free) are not
modelled, nor is the slice's timing (each request is applied atomically on
arrival, and the order of the two replies of one PASS is left to the bank
model). The known consequence of the two-bit stamp, that an entry idle for
four epochs or more can look young again, is explored only as far as it
delays a take-over. Because a request is stamped, decided and answered in the
step of its arrival, the model cannot see the time between a request's
acceptance and its modification, nor between a modification and its reply.
That is the time the take-over margin of release 3.1 covers, so the model
passes releases up to 3.0, whose take-over loses an entry within cycles of a
deadline. The margin rests on the derivation in *Liger-OLM design*, section
*Take-over margin*, and on the testbench's cases of the fault.

The pipeline model abstracts an entry to a counter, with every operation
writing, and each operation's replies are a free choice rather than the result
of the lock operation. It has no hash stage or crossbar, so the request arrives
directly at the queue, and the grant crossbar's take is a free choice on every
edge. Initialisation after reset and the 256-cycle clear are taken as a
single step on an idle bank, and parity is not modelled. The window rules and
the reply contents are covered by the protocol model and the testbench, not
here.
