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
               sends ACQUIRE or PASS (both choices are explored).
deliver        Any request in the network reaches the entry and is applied
               atomically, following the operation table of the architecture
               plan (section Lock operation). At most one reply results.
reply          The engine takes a reply. GRANT is expected only by a waiting
               ACQUIRE, and RETRY only by a waiting ACQUIRE or PASS, which is
               then sent again with the same FIRST mark. LATE, ERROR and every
               other reply are errors.
release        A holder sends RELEASE.
epoch tick     The two-bit epoch advances, subject to the bound below.
============== ============================================================

The entry holds valid, tag, held, owner, ``ns``, the idle stamp and the window.
Fields with no meaning in the current state (owner when not held, the stamp when
not idle, a slot's thread unless it is WAIT, and every field of an empty message)
are undefined, which keeps equal states equal.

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
The reference is the epoch of the packet's dispatch, and it restarts when the
slice sends RETRY to the request.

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
unexpected reply                    (error) as listed under the reply rule.
every packet finishes               (liveness) From every reachable state, a
                                    state where every packet is done can be
                                    reached.
=================================== =========================================

A RELEASE from anyone but the owner gets ERROR, which the engine reports, so
only the owner can release. Rumur's check for states with no enabled rule is
also on.

Bank pipeline model
-------------------

The bank has three indices, a queue of ``QUEUE_DEPTH`` = 4, a grant FIFO of two
and an entry value that every operation increments modulo 4. One rule is one
enabled clock edge. Its choices are whether a request arrives (and on which
index) and whether the grant crossbar takes the FIFO head. The edge follows the
bank schedule:

* A read starts on a read-phase edge when the queue is not empty and the
  FIFO has room for one more reply.
* On the next edge, the modify result is registered. It takes the result
  register when that register holds the same index, and the SRAM data
  otherwise.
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
an idle bank can always be reached. FIFO overflow and a modify on a read slot
are assertions.

Results
-------

These figures come from ``make model`` (rumur 2025.02.02, two threads). The
whole target took about 50 s of wall time, most of it in the C compiler.

====================== ========= =========== =========
Configuration          States    Rules fired Run time
====================== ========= =========== =========
lock_protocol          117,340   333,908     2.0 s
lock_narrow_window     111,332   317,460     2.0 s
bank_pipeline          302,840   1,345,952   3.8 s
====================== ========= =========== =========

All three pass. No configuration came near the limit of five minutes, so none
had to be cut down.

Findings
--------

The first run of the protocol model failed its liveness property, and two more
variants were needed to pin down how the one-epoch bound and the FIRST rule
must be worded. The pipeline model found one missing rule. Each point below is
stated in the specification, and each has a case.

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

3. **A packet that ends with PASS finishes when its PASS has taken effect.** If
   the dispatcher counts it finished once the PASS is sent, the next packet is
   marked FIRST, can overtake the PASS, and allocates at its own sequence. The
   overtaken PASS then gets LATE (fault run ``lock_pass_at_send``). A successful
   PASS has no reply, so an engine can only tell it has taken effect by waiting
   for the slice's longest reply time. The specification must state that time.
   A packet that acquires can be counted finished when it sends RELEASE, because
   the entry stays held until the RELEASE arrives.

4. **A table clear must invalidate the modify result register.** The clear
   writes the SRAM but not the result register, which the next read of the same
   index would take through the forwarding mux (fault run
   ``bank_clear_keeps_result``). The register's valid bit is cleared by reset and
   by the start of every clear.

Planted faults
--------------

Each planted fault must be caught for ``make model`` to pass.

======================= ================================= ======================================= =====
Run                     Change                            Caught by                               Steps
======================= ================================= ======================================= =====
lock_any_first          any miss allocates, not only      ns follows completed packets            3
                        FIRST (plan review, finding 1)
lock_young_takeover     take-over at age 1                every packet finishes                   18
lock_dispatch_bound     bound counted from dispatch only  every packet finishes                   10
lock_pass_at_send       PASS finished when sent           ns follows completed packets            3
bank_no_forwarding      forwarding removed                operation read a stale entry            6
bank_write_waits        write waits for the next read     bank drains                             15
bank_clear_keeps_result clear leaves the result register  operation read a stale entry            11
======================= ================================= ======================================= =====

For ``lock_any_first``, the verifier printed this trace (values omitted)::

    invariant "ns follows completed packets" failed
    Rule "dispatch", p: 0, acquire: false fired.
    Rule "dispatch", p: 1, acquire: false fired.
    Rule "deliver", p: 1 fired.

Packet 1 is not FIRST, arrives first, allocates the entry with ``ns`` at its own
sequence and passes. Packet 0's PASS then gets LATE. This is the ordering fault
of the Liger-OLM plan review, finding 1.

For ``bank_no_forwarding``, it printed::

    Assertion failed: build/model/bank_no_forwarding.m:97.5-67: operation read a stale entry
    Rule "edge with request", index: 0, pop: false fired.
    (the same rule five more times)

The first operation on index 0 is read on the third edge and registered on the
fourth. The second is read on the fifth edge, and its modify on the sixth takes
the SRAM word, whose write is not due until the seventh.

Counterexamples
---------------

Each trace maps onto the design as follows: packets 0, 1 and 2 of flow A are
threads 3, 40 and 70 on ports 0, 1 and 2 with sequences 4095, 0 and 1, and the
flow B packet is thread 100 on port 3 with sequence 3. The testbench cases give
the reply that the correct design must produce at each step.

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

* A request that is not FIRST reaches the slice within one epoch of its packet's
  dispatch, and a request sent again after RETRY within one epoch of that RETRY
  leaving the slice.
* The dispatcher counts a packet finished once it has sent RELEASE, or once its
  PASS has taken effect, which an engine learns by waiting the slice's longest
  reply time without a reply.
* An engine sends a request again after RETRY with the same FIRST mark,
  sequence and thread.
* An engine never receives LATE or ERROR while every engine follows these rules.
  Both show a broken rule, never a normal race.
* Every epoch-stamp comparison uses the two-bit age ``(epoch - stamp) mod 4``,
  and a take-over needs an age of at least 2.
* The modify result register's valid bit is cleared by reset and by the start of
  every table clear.
* The write of an operation goes out on the next write slot after its result is
  registered, whether or not another operation follows.

What the models leave out
-------------------------

The protocol model has one entry, one flow with three packets and one colliding
packet, and each packet uses one lock. Parity errors, poisoned entries,
configuration, reset and the live-entry count are not modelled, nor is the
slice's timing (each request is applied atomically on arrival). The known
consequence of the two-bit stamp, that an entry idle for four epochs or more
can look young again, is explored only as far as it delays a take-over.

The pipeline model abstracts an entry to a counter, with every operation
writing. It has no hash stage or crossbar, so the request arrives directly at
the queue. Initialisation after reset and the 256-cycle clear are taken as a
single step on an idle bank, and parity is not modelled. The window rules and
the reply contents are covered by the protocol model and the testbench, not
here.
