Liger-OLM interface
===================

``olm_slice`` takes lock requests on four 64-bit request ports and returns
replies on four 32-bit grant ports. Every lock request is hashed to one entry
of one of eight banks, and the entry's read-modify-write decides the reply.
Configuration requests use request port 0 and reply on grant port 0. This
document defines what you see at the ports, exactly enough to write a
testbench and its reference model from it.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Core clock (``core_clk``) and scan shift clock (``scan_clk``)
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous reset, active low
   * - ``req0_valid`` .. ``req3_valid``
     - in
     - 1
     - west
     - Request valid
   * - ``req0_ready`` .. ``req3_ready``
     - out
     - 1
     - west
     - Request ready, from a register
   * - ``req0_data`` .. ``req3_data``
     - in
     - 64
     - west
     - Request word
   * - ``gnt0_valid`` .. ``gnt3_valid``
     - out
     - 1
     - east
     - Reply valid, from a register, no backpressure
   * - ``gnt0_data`` .. ``gnt3_data``
     - out
     - 32
     - east
     - Reply word, from a register
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable and test enable of the clock gates, 0 in
       functional use
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs, tied low in the RTL

The module has one parameter, ``QUEUE_DEPTH`` (default 8, allowed 6 to 8),
which changes throughput but nothing else that is defined here.

A request is transferred on a rising edge of ``clk`` at which ``reqN_valid``
and ``reqN_ready`` are both high. Hold ``reqN_valid`` and ``reqN_data``
steady until the transfer. A reply is one cycle with ``gntN_valid`` high, and
``gntN_data`` is meaningful only in that cycle. Each grant port sends at most
one reply per cycle and cannot be stalled, so the engines must take every
reply.


Request word
------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:61]
     - opcode
     - See the opcode table
   * - [60]
     - FIRST
     - No earlier packet of the flow was unfinished at this packet's
       dispatch. Used only by ACQUIRE and PASS.
   * - [59]
     - LAST
     - The packet is the only unfinished packet of its flow as its RELEASE
       is sent. Used only by RELEASE.
   * - [58:51]
     - reserved
     - Ignored
   * - [50:44]
     - thread
     - Requesting thread, 0 to 127
   * - [43:32]
     - sequence
     - The packet's sequence number in its flow, modulo 4096
   * - [31:0]
     - address
     - Flow-state address for a lock operation. For configuration, [23:16]
       is the register and [15:0] the write data, and [31:24] is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Accepted on
   * - 0
     - ACQUIRE
     - every port
   * - 1
     - RELEASE
     - every port
   * - 2
     - PASS
     - every port
   * - 4
     - CFG_READ
     - port 0
   * - 5
     - CFG_WRITE
     - port 0

A request with a reserved opcode (3, 6 or 7) on any port, or with opcode 4 or
5 on ports 1 to 3, is dropped when it reaches the head of its port's buffer.
It gets no reply and adds one to the protocol counter.


Reply word
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:29]
     - kind
     - See the reply kinds
   * - [28:22]
     - thread
     - Thread the reply is for
   * - [21:10]
     - sequence
     - Sequence the reply is for, in every kind except CONFIG
   * - [9:0]
     - zero
     - In every kind except CONFIG

A CONFIG reply carries the requester's thread in [28:22], zero in [21:16] and
the register data in [15:0].

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Kind
     - Name
     - Meaning
   * - 0
     - GRANT
     - The thread now holds the lock for this sequence
   * - 1
     - RETRY
     - The request had no effect, and may succeed if sent again later
   * - 2
     - LATE
     - The sequence has already been served, and the request had no effect
   * - 3
     - ERROR
     - Protocol error, parity error or refused configuration, and the
       request had no effect
   * - 4
     - CONFIG
     - A configuration request completed
   * - 5
     - DONE
     - The PASS has taken effect

A lock reply leaves on grant port ``thread[6:5]`` of the reply word, so port
``p`` serves threads ``32p`` to ``32p+31``. The thread is the requester's,
except for a GRANT produced by a RELEASE or a PASS, which carries the
waiter's thread and sequence. Every reply to a configuration request, CONFIG
or ERROR, leaves on grant port 0 whatever its thread.

An ACQUIRE gets exactly one reply. It is GRANT, RETRY, LATE or ERROR at once,
or, if it waits in a slot, a GRANT later from the operation that advances
``ns`` to it. A PASS also gets exactly one reply of its own: DONE once it has
taken effect, or RETRY, LATE or ERROR. A RELEASE gets no reply unless it is
refused. An operation therefore gives at most two replies, and two only when a
PASS advances ``ns`` onto a waiter. The bank then sends the waiter's GRANT
first and the passer's DONE one cycle later, or later when a grant port is
busy. Replies of one bank keep the order of its operations.


Hash
----

The address and the 32-bit seed are mixed as follows, where ``rotl`` rotates
left within 32 bits.

.. code-block:: text

   x = address ^ seed
   y = x ^ rotl(x, 5) ^ rotl(x, 13)
   h = y ^ rotl(y, 11) ^ rotl(y, 24)

   home  = h[2:0]
   index = h[10:3]
   tag   = {h[31:11], home}        24 bits, home in the low 3 bits
   bank  = first enabled bank of home, home+1, ... home+7 (mod 8)

The mix is invertible and the tag contains the home bank, so two addresses
never share a bank, index and tag. Two addresses can share a bank and an
index, and then they compete for one entry (a collision).

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 10 10 10 10

   * - Address
     - Seed
     - Enables
     - h
     - home
     - index
     - tag
     - bank
   * - 0x00000001
     - 0x00000000
     - 0xFF
     - 0x20012801
     - 1
     - 0x00
     - 0x200129
     - 1
   * - 0x12345678
     - 0x00000000
     - 0xFF
     - 0x6E760C54
     - 4
     - 0x8A
     - 0x6E760C
     - 4
   * - 0x12345678
     - 0x00000000
     - 0x0F
     - 0x6E760C54
     - 4
     - 0x8A
     - 0x6E760C
     - 0
   * - 0x12345678
     - 0xDEADBEEF
     - 0xFF
     - 0x2FCB5EEB
     - 3
     - 0xDD
     - 0x2FCB5B
     - 3


Lock entry
----------

Each bank holds 256 entries, one for each index, in one 128-bit SRAM word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - Entry allocated
   * - [1]
     - held
     - A thread holds the lock for sequence ``ns``
   * - [2]
     - poisoned
     - A parity error was found in this entry
   * - [4:3]
     - stamp
     - Epoch in which the entry last went idle
   * - [28:5]
     - tag
     - Tag of the flow
   * - [35:29]
     - owner
     - Holding thread
   * - [47:36]
     - ``ns``
     - Now-serving sequence
   * - [119:48]
     - window
     - Slot ``s`` in bits ``[48+9s+8 : 48+9s]``, state in its low 2 bits
       and thread in its high 7 bits
   * - [127:120]
     - parity
     - Bit ``120+g`` makes bits ``[15g+14 : 15g]`` and itself even,
       for g = 0 to 7

Slot ``s`` belongs to the one sequence of ``ns+1`` to ``ns+8`` whose low
three bits equal ``s``. Its state is EMPTY (0), WAIT (1, with a thread) or
PASSED (2), and 3 is never written. An all-zero word is invalid with good
parity, which is what initialisation writes.

An entry is *idle* when it is valid, not poisoned, not held, and all eight
slots are EMPTY. It is *live* when it is valid, not poisoned, and either held
or with some slot not EMPTY. Each bank keeps a count of its live entries.

The epoch is bits [17:16] of an 18-bit counter that is 0 after reset and
counts every cycle, so an epoch lasts 65,536 cycles and epoch ``k`` starts
``65,536 k`` cycles (within two cycles) after the first edge that samples
``rst_n`` high. The age of an entry is ``(epoch - stamp) mod 4``. The first
4,096 cycles of every epoch (counter bits [15:12] all zero) are its take-over
margin. The epoch and the margin that an operation uses are those of one
cycle between its acceptance and its reply, or between its acceptance and its
taking effect if it has no reply.


Lock operation
--------------

A lock operation is an ACQUIRE, RELEASE or PASS with its FIRST mark, thread,
sequence and the tag of its address. The bank reads the entry at the
operation's index and applies the first of these rules that matches.

1. A parity error on the entry gives ERROR and adds one to the parity
   counter. The entry is written back valid and poisoned with every other
   field zero and good parity. The live count does not change.
2. A poisoned entry gives ERROR and adds one to the protocol counter.
3. A miss (the entry is invalid, or its tag differs) follows the miss table.
4. A hit follows the hit table, with ``d = (sequence - ns) mod 4096``. The
   FIRST mark plays no part in a hit.

.. list-table:: Miss
   :header-rows: 1
   :widths: 22 40 38

   * - Operation
     - Condition
     - Result
   * - RELEASE
     - any
     - ERROR
   * - ACQUIRE or PASS
     - FIRST, and the entry is invalid, or is idle with an age of 3, or of 2
       outside the take-over margin
     - Allocate the entry (valid, the new tag, ``ns`` = sequence, owner 0,
       window empty, stamp = epoch), then apply the hit rule with ``d`` = 0
   * - ACQUIRE or PASS
     - otherwise
     - RETRY

.. list-table:: Hit
   :header-rows: 1
   :widths: 14 36 50

   * - Operation
     - Condition
     - Result
   * - ACQUIRE
     - ``d`` = 0, not held
     - Set held and owner = thread, GRANT to the requester
   * - ACQUIRE
     - ``1 <= d <= 8``, slot ``sequence[2:0]`` EMPTY
     - Slot set to WAIT with the thread, no reply
   * - PASS
     - ``d`` = 0, not held
     - Advance from ``ns+1``, DONE to the passer
   * - PASS
     - ``1 <= d <= 8``, slot ``sequence[2:0]`` EMPTY
     - Slot set to PASSED, DONE to the passer
   * - RELEASE
     - held, owner = thread, sequence = ``ns``, LAST, and all eight slots
       EMPTY
     - Free the entry: write it invalid (all zero, good parity), no reply
   * - RELEASE
     - held, owner = thread and sequence = ``ns``, otherwise
     - Clear held, advance from ``ns+1``
   * - ACQUIRE or PASS
     - ``d`` = 0 and held, or ``1 <= d <= 8`` and the slot not EMPTY
     - ERROR
   * - ACQUIRE or PASS
     - ``9 <= d <= 2047``
     - RETRY
   * - ACQUIRE or PASS
     - ``2048 <= d <= 4095``
     - LATE
   * - RELEASE
     - otherwise
     - ERROR

To *advance from n*, the bank looks at the sequences ``n`` to ``n+7`` in
order (slot ``k mod 8`` for sequence ``k``) and clears the leading PASSED
slots. Let ``m`` be the first of them whose slot is not PASSED, or ``n+8`` if
all eight were PASSED (its slot has just been cleared). Then ``ns`` becomes
``m``. If slot ``m`` is WAIT with thread ``t``, the entry becomes held with
owner ``t``, the slot is cleared and the bank replies GRANT with thread ``t``
and sequence ``m``. Otherwise held is cleared.

RETRY, LATE and ERROR leave the entry unchanged and reply to the requester
with its own thread and sequence. RETRY adds one to the retry counter, LATE
to the late counter, and every ERROR except rule 1 to the protocol counter.

The stamp is set to the current epoch on allocation and whenever a
successful change leaves the entry idle. A successful change moves the live
count by ``live(new) - live(old)``, and nothing else moves it.

A freed entry can be allocated at once by the next FIRST request that misses
on it, which is how a full table takes new flows. An entry that is left idle
instead, by a RELEASE without LAST or by a PASS, can only be taken over once
it has aged. LAST is read only on RELEASE, and only with all eight slots
EMPTY. A slot in use means that a later packet of the flow has already
arrived, so its entry must stay. A PASS never frees an entry, because its
packet stays unfinished until the DONE arrives, and a later packet dispatched
in the meantime is not FIRST and must still find the entry.


Configuration registers
-----------------------

A configuration request is a CFG_READ or CFG_WRITE on request port 0. Its
register is ``address[23:16]`` and its write data ``address[15:0]``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 36 26

   * - Reg
     - Name
     - Reset
     - Write
     - Read
   * - 0x00
     - SEED_LO
     - 0x0000
     - Stages seed[15:0], CONFIG at once
     - Active seed[15:0]
   * - 0x01
     - SEED_HI
     - 0x0000
     - Sets the seed to {data, staged low half} after drain, check and
       clear, then CONFIG
     - Active seed[31:16]
   * - 0x02
     - BANK_ENABLE
     - 0x00FF
     - Sets the mask to data[7:0] after drain, check and clear, then CONFIG.
       data[15:8] is ignored.
     - {0x00, mask}
   * - 0x03
     - BANK_STATUS (from release 1.1)
     - 0x0000
     - Read-only, so a write is taken as one to an unknown register
     - {live, poisoned}, one bit a bank
   * - 0x04
     - PARITY_COUNT
     - 0x0000
     - Sets the count, CONFIG at once
     - Count
   * - 0x05
     - RETRY_COUNT
     - 0x0000
     - Sets the count, CONFIG at once
     - Count
   * - 0x06
     - LATE_COUNT
     - 0x0000
     - Sets the count, CONFIG at once
     - Count
   * - 0x07
     - PROTOCOL_COUNT
     - 0x0000
     - Sets the count, CONFIG at once
     - Count
   * - 0x08
     - REVISION (from release 2.2)
     - 0x0202 (2.2), 0x0300 (3.0)
     - Read-only, so a write is taken as one to an unknown register
     - {major, minor}

A read replies CONFIG with the register's value. An accepted write replies
CONFIG with the request's data field [15:0] echoed. A read or write of any
other register, and a write to BANK_STATUS or REVISION, replies ERROR with the request's
thread and sequence and adds one to the protocol counter. Release 1.0 has no
BANK_STATUS, so a read of 0x03 gives ERROR there, and releases up to 2.1 have no
REVISION, so a read of 0x08 gives ERROR there. A staged low seed half is not visible, and it
takes effect only with an accepted SEED_HI write. An accepted SEED_HI does not
clear the staged half.

A SEED_HI or BANK_ENABLE write moves every lock to another entry, so it runs
in these steps:

1. Ready falls on every request port.
2. The slice drains. Every lock request accepted before ready fell takes
   effect under the old configuration and gets its reply, unless it is
   held on port 0 behind a second configuration request (see below).
3. The write is refused if a bank that holds no poisoned entry has a live
   count above zero, or, for BANK_ENABLE, if the mask is zero. A refused
   write replies ERROR, adds one to the protocol counter and changes nothing.
4. Otherwise the new value takes effect and every enabled bank writes its 256
   entries to zero, and sets its live count to zero and clears its poisoned
   flag. A disabled bank is not cleared and plays no part in the end of the
   clear. CONFIG is sent when the clear ends.
5. Ready returns.

While a configuration request is in progress, port 0 takes no other
configuration request. A second configuration request that sits behind a
seed or enable write in port 0's buffer waits there until the write has
replied, and so does every request behind it on port 0. The drain counts
only lock operations, that is lock requests at the head of a port buffer and
those in the hash registers, bank queues, bank pipelines and grant FIFOs. It
never waits for a configuration request, so the write completes, and the
requests held behind it take effect after the write.

Each bank keeps a poisoned flag, set when a parity error writes a poisoned
entry back and cleared by reset and by that bank's clear. A poisoned entry
that was live keeps its bank's live count above zero for good, and the count
cannot be corrected, because the flipped bit may have been the held bit or
part of a slot. The check therefore skips every bank with the flag set, and a
seed or enable write is the way to clear poisoned entries without a reset.
Note that the check then cannot see a real live entry in such a bank, so the
rule that software writes these registers only with no packet in flight
matters most there.


Bank status
-----------

BANK_STATUS lets software see which banks hold a poisoned entry, and which
have live entries, before it writes SEED_HI or BANK_ENABLE. It exists from
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [7:0]
     - Bit ``b`` is bank ``b``'s poisoned flag
   * - [15:8]
     - Bit ``8+b`` is set when bank ``b``'s live count is above zero

A read returns the flags as they stand in the cycle in which the
configuration registers take the read from the head of port 0's buffer. That
cycle lies after the edge that accepts the read and before the edge that sets
its reply. A lock operation's change to the flags is in place by the edge that
sets its reply, and an operation without a reply changes them when it takes
effect (see `Latency`_). A read accepted after the slice was quiet therefore
returns exactly the flags that the operations before it left. A disabled bank
keeps its flags and they are read as usual.

The flags meet other events as follows.

Traffic
   A flag that an operation changes between the read's acceptance and its
   reply may be read either way. A flag that no operation changes in that
   time is read as it stands.

Parity error
   The bank's poisoned flag is set by the edge that sets the parity error's
   ERROR reply. If the entry was live, its live bit stays set as well, because
   the live count is not corrected, and both bits stay until the bank's
   clear or a reset.

Seed or enable write
   A read behind a SEED_HI or BANK_ENABLE write on port 0 waits until the
   write has replied, so it never sees the drain, check or clear part-way. A
   refused write changes no flag, so the read returns the flags that the
   drained traffic left. An accepted write clears both bits of every enabled
   bank. A disabled bank keeps its bits. A read ahead of the write is taken
   before the drain starts.

Reset
   Reset clears every flag. A read sent in the first cycle after reset ends
   waits until ready rises and then replies CONFIG with 0x0000.

Write
   A write to BANK_STATUS replies ERROR with the request's thread and sequence,
   adds one to the protocol counter and changes nothing.

Read the register before a seed or enable write. A bank whose poisoned bit is
set is left out of the write's live check. Its live bit is then set if it has
a live entry or if the poisoned entry was live when the parity error was
found, and the register cannot tell the two apart.


Revision
--------

REVISION tells the releases of the slice apart. It exists from release 2.2.
Data[15:8] holds the major number and data[7:0] the minor number:

.. list-table::
   :header-rows: 1

   * - Release
     - REVISION
   * - 1.0, 1.1, 2.0, 2.1
     - none (a read replies ERROR)
   * - 2.2
     - 0x0202
   * - 3.0
     - 0x0300
   * - 3.1
     - 0x0301

Read
   A read replies CONFIG with exactly the release's value in data[15:0],
   whatever the seed, the staged seed half, the bank mask and the counters
   hold. The value is a constant, so reset, a seed or enable write with its
   clear, and traffic never change it, and a read sent in the first cycle
   after reset ends waits until ready rises and then replies CONFIG with the
   value. A read behind a SEED_HI or BANK_ENABLE write on port 0 waits until
   the write has replied, as every configuration request does.

Write
   A write to REVISION is taken as one to an unknown register: it replies
   ERROR with the request's thread and sequence, adds one to the protocol
   counter, and changes no register and no staged seed half.

Earlier releases
   Releases up to 2.1 reply ERROR to a read of 0x08 and add one to the
   protocol counter, so software that reads ERROR there knows that it runs
   on release 2.1 or earlier.


Counters
--------

The four counters are 16 bits wide and saturate at 0xFFFF. Every event of a
cycle is added, from all eight banks, the four ports and the configuration
unit together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Events
   * - PARITY_COUNT
     - Parity error on an entry read
   * - RETRY_COUNT
     - RETRY reply
   * - LATE_COUNT
     - LATE reply
   * - PROTOCOL_COUNT
     - ERROR reply other than for a parity error (lock operations, unknown
       registers, refused writes), and every dropped request

An event may reach its counter up to two cycles after its operation's reply
is registered. Whether an event of traffic still in the slice is counted
before or after a read or write of that counter is free.


Reset
-----

``rst_n`` is sampled on the rising edge of ``clk`` by one register, and the
logic is reset on every edge at which that register is low. At power-up, hold
``rst_n`` low for at least two rising edges. During operation a single edge
with ``rst_n`` low is a complete reset. The slice has one clock domain and one
reset, so a reset of the slice alone does the following.

* Ready falls on the first edge that samples ``rst_n`` low. A request
  transferred on that edge, while ready was still high, is dropped without a
  reply and without counting. Each ready register is cleared both by
  ``rst_n`` and by the reset register, so after a one-edge pulse ready stays
  low on the next edge too, and from then on the logic behind it holds it low
  until the table is cleared.
* No reply is given for anything that was in the slice. A reply may still be
  set on the first edge that samples ``rst_n`` low, for an operation that
  completed before the reset, and from the next edge on ``gnt_valid`` stays
  low until new requests are accepted.
* Every lock, waiter and pass is lost. After ``rst_n`` returns high, all
  eight banks write their 256 entries to zero, one per cycle, and ready stays
  low on every port until every bank has finished, about 260 cycles after
  the first edge that samples ``rst_n`` high.
* The seed and the staged seed are 0, the enable mask is 0xFF, the counters
  and the epoch counter are 0.

Wait for ready rather than counting cycles. A request held valid from the
first cycle after reset ends is accepted on the first edge with ready high,
and it meets an empty table.


Latency
-------

An operation that meets no other request for its bank or its grant port is
accepted at E0 and its reply is set at E5. The reply is set at E6 instead
when the bank's previous operation reads the SRAM at E2 or writes it at E3,
which moves this operation's read to E4 (*Liger-OLM design*, section
*Pipeline*). This holds for a reply to the requester and for the GRANT that a
RELEASE or PASS produces for a waiter. The DONE that answers a PASS is set one
cycle later, at E6 or E7, whether or not the PASS also granted a waiter, so a
waiter's GRANT from a PASS leaves one cycle before the passer's DONE. The
release-to-grant figure is 5 cycles on an idle bank, and 6 when the bank's
previous operation is still in its pipeline and moves the read in this way,
from the edge that accepts the RELEASE to the edge that sets ``gnt_valid``
for the next waiter. A configuration read and the writes that reply at once
take a few cycles. Under load no reply latency is specified beyond
round-robin fairness at each bank and each grant port, and every
accepted request that is due a reply gets it.

When every grant port takes each reply as it comes, an accepted lock
operation takes effect within ``8 * QUEUE_DEPTH + 2`` cycles of the edge that
accepted it (66 cycles at the default depth of 8). That is the longest path
through the pipeline when every bank in the request's way has a full queue
and completes one operation every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Hash register loaded after acceptance
     - 1
   * - Two lock requests ahead of it on its own port (one in the buffer, one
       in the hash register), each waiting at the crossbar for a full queue
       at its bank
     - ``2 * 2 * QUEUE_DEPTH``
   * - Waiting at the crossbar for a full queue at its own bank
     - ``2 * QUEUE_DEPTH``
   * - The ``QUEUE_DEPTH - 1`` operations ahead of it in the queue, then its
       own SRAM read
     - ``2 * QUEUE_DEPTH``
   * - Modify result registered
     - 1
   * - Total
     - ``8 * QUEUE_DEPTH + 2``

A request waiting at the crossbar gets a queue slot within four freed slots,
because the arbiter is round robin over four ports, and ``2 * QUEUE_DEPTH``
cycles cover that at every allowed depth. The bound does not hold when
replies queue for a grant port, because a bank issues no read while its grant
FIFO lacks room for two replies. Nothing in the engines' rules depends on
it. A PASS is confirmed by its DONE, and a RELEASE needs no confirmation.


Ordering
--------

Each operation takes effect on its entry atomically. The operations on one
entry take effect in a single order that keeps each request port's own
arrival order. Between ports that order is free, except that an operation
takes effect before every operation that is accepted after its reply was
sent, and before every operation accepted after the slice was quiet. The
slice is *quiet* when it has accepted no request and sent no reply for
``8 * QUEUE_DEPTH + 2`` cycles and no configuration write is waiting for its
reply. No reply can then be waiting for a grant port, so the bound in
`Latency`_ holds and every accepted operation has taken effect. A
reference model can therefore accept any outcome that some such order
produces. The cases where requests can meet follow.

One lock, one port
   Operations take effect in the port's arrival order.

One lock, two or more ports
   The order is free. With ``ns`` = 100 and thread 3 holding, a RELEASE of
   100 from port 0 and an ACQUIRE of 109 from port 1 give WAIT for 109 if
   the RELEASE goes first (``d`` = 8), or RETRY if the ACQUIRE goes first
   (``d`` = 9). Two ACQUIREs of one sequence give one GRANT or WAIT and one
   ERROR, in either order.

FIRST and non-FIRST misses
   A request that is not FIRST and misses gets RETRY, so a packet that
   overtakes its flow's FIRST packet is refused until the FIRST packet has
   allocated the entry. For example, after reset packet 101 (not FIRST)
   arrives before packet 100 (FIRST). 101 gets RETRY, 100 allocates with
   ``ns`` = 100 and is granted, and 101 sent again waits in its slot while
   100 holds the lock.

PASS before the FIRST request
   A PASS that is not FIRST and misses gets RETRY like any other request,
   and its engine learns from the reply whether to send it again. For
   example, after reset packet 2's PASS gets RETRY ahead of packet 1's FIRST
   ACQUIRE. Sent again after packet 1 is granted, it gets DONE and its slot
   is PASSED, so packet 1's RELEASE advances ``ns`` to 3.

FIRST request before a RELEASE with LAST
   The next packet of a flow is FIRST once the RELEASE with LAST has been
   sent, and its request can overtake that RELEASE. It then hits the entry
   and waits in its slot, and the RELEASE finds a slot in use, so it does not
   free the entry and grants the waiter instead. If the RELEASE goes first,
   it frees the entry and the FIRST request allocates it again.

Collisions
   Flows whose addresses share a bank and an index share one entry. The
   first FIRST request to arrive while the entry is invalid allocates it,
   and every request of another flow gets RETRY (or ERROR for a RELEASE)
   until the entry is freed by a RELEASE with LAST or has been idle long
   enough for a take-over.

Window full
   An ACQUIRE or PASS more than eight sequences ahead of ``ns`` gets RETRY
   and changes nothing. Sent again after ``ns`` has moved, it is accepted
   into the window.

LATE
   An ACQUIRE or PASS whose sequence is 2048 to 4095 behind ``ns`` (modulo
   4096) gets LATE. Sequences wrap at 4096, so ``ns`` = 4095 with an ACQUIRE
   of 3 gives ``d`` = 4 and a wait in slot 3.

Take-over after an epoch
   Following the miss table, an entry that went idle in epoch ``e`` can be
   taken over by another flow's FIRST request from 4,096 cycles after the
   start of epoch ``e+2``, which is after more than one epoch and 4,096
   cycles and at most two epochs and 4,096 cycles. The margin lets every
   request of the flow that keeps the deadlines of *Liger-OLM integration
   notes*, section *Dispatcher and engines*, take effect first
   (*Liger-OLM design*, section *Take-over margin*). Because the stamp has
   two bits, an entry idle for 4k or 4k+1 epochs (k at least 1) looks young
   again, and a FIRST take-over gets RETRY until its age reaches 2 and the
   margin has passed. A take-over can therefore be refused for up to two
   epochs and 4,096 cycles in a row. Where the epoch or the margin that an
   operation uses could fall on either side of a boundary, both outcomes
   are allowed.

Releases up to 3.0
   Releases 1.0 to 3.0 have no take-over margin and allow a take-over from
   the start of epoch ``e+2``. There, a request that reaches the slice in
   the last cycles before its deadline, or that waits in a full bank queue
   across the boundary, can find its flow's entry taken over although the
   flow kept every rule, and the flow then gets RETRY for as long as it
   sends. REVISION tells these releases apart (section *Revision*).

Poisoned entries
   After a parity error, every request on that bank and index gets ERROR
   until the entry is cleared by an accepted seed or enable write or by a
   reset. A parity error is found only on a read of the SRAM, and a read
   that takes the forwarded result of the previous operation on the same
   entry does not see the stored word. Inject a parity error only while the
   slice is quiet.

Configuration during traffic
   Counter writes, counter reads and SEED_LO writes take effect at once and
   do not stop traffic. SEED_HI and BANK_ENABLE writes stop and drain every
   port as described above, so they are refused whenever the drained traffic
   leaves a lock held, waiting or passed.

Reset in mid-traffic
   Everything accepted before the reset is lost, as described in
   `Reset`_. The first requests after reset meet an empty table, so only
   FIRST requests allocate.

One bank, several ports
   Each bank's arbiter takes one request per cycle, round robin among the
   ports that have one for it.

One grant port, several banks
   The order of replies from different banks to one grant port is free, and
   so is the order of configuration replies relative to lock replies on port
   0. Replies from one bank to one grant port leave in operation order. A
   reply to an operation from port ``p`` may leave on another grant port,
   because replies follow the thread field. A bank whose grant FIFO is full
   stops reading, so no reply is ever lost.
