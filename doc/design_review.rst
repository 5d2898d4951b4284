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
     - ``QUEUE_DEPTH`` is at least 6 plus one for each register on that
       loop, since the RTL's workload run gives 2.83 at depth 4 and 3.03 at
       6, and wire registers go on the grant crossbar first.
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

   * - 11
     - Once every entry is valid, a new flow's FIRST request gets RETRY
       until the colliding entry has been idle for a full epoch. The table
       then takes at most 2,048 new flows an epoch, one per 32 cycles,
       against up to 1.5 a cycle from uniformly hashed traffic, and a new
       flow that collides with an old flow sending a packet every 70 us gets
       RETRY for good.
     - Serious
     - The dispatcher marks a RELEASE LAST when its packet is the flow's
       only unfinished packet, and such a RELEASE frees an entry whose slots
       are all EMPTY. The epoch rule stays for entries left idle otherwise.
     - ``+test=ordering`` (every entry freed by LAST and taken at once by a
       colliding flow, and two colliding flows taking turns every 1,000
       cycles), ``+test=workload`` (flow turnover, ``FIGURE
       turnover_ops_per_cycle``, at least 3.0), protocol model faults
       ``lock_free_busy_window``, ``lock_last_ignores_earlier`` and
       ``lock_last_on_pass``
   * - 12
     - Packet 2's PASS overtakes packet 1's FIRST request and gets RETRY. A
       successful PASS had no reply, so its thread finished the packet and
       missed the RETRY, and the flow hung at ``ns`` = 2 once packet 1
       released. The settle time that engines were told to wait did not
       hold while replies queued for a grant port.
     - Serious
     - Every PASS that takes effect is answered DONE, one cycle after the
       GRANT it may give a waiter, and the grant FIFO of each bank grows to
       four replies with room for two kept for each read.
     - ``+test=ordering`` (PASS ahead of the FIRST request, RETRY, then
       DONE), ``+test=grant_saturation`` (one reply for every PASS with every
       thread on one grant port), ``+test=latency`` (DONE one cycle after the
       GRANT), protocol model fault ``lock_done_bound``, pipeline model faults
       ``bank_room_for_one`` and ``bank_room_ignores_done``
   * - 13
     - A parity error on a held entry leaves its bank's live count at 1 for
       good, so every seed or enable write, the only command that clears
       poisoned entries, is refused until reset.
     - Serious
     - Each bank keeps a poisoned flag, and the live-count check skips a
       bank with the flag set. The clear resets both.
     - ``+test=errors`` (parity error on a held lock, seed write refused
       while another bank holds a lock, accepted once it is released, and the
       index usable again)
   * - 14
     - ``rst_n`` is low at one edge only, in mid-traffic. If the ready
       registers cleared from ``rst_n`` alone, they would load their normal
       next value one edge later, from logic that is only then being reset,
       and a port would take a request while the table is cleared.
     - Serious
     - Each ready register clears from ``rst_n`` and from the reset
       register, and the logic behind it keeps it low until the table is
       cleared. The RTL already did so, and the specification now states
       that one edge is a complete reset.
     - ``+test=reset`` (a round with ``rst_n`` low for one cycle, no port
       ready until the clear ends, and a reply for each request taken in the
       first ready cycle), seen to fail on a copy of the RTL without the
       reset-register term

   * - 15
     - Release 1.1. Bank 3 has a poisoned entry that was live when the
       parity error was found, and software reads BANK_STATUS before a seed
       write. Bank 3's live bit is set, but the live count cannot be
       corrected, so the bit does not say whether a real lock is also live
       there.
     - Minor
     - The interface states that the live bit of a poisoned bank cannot
       tell the two apart, and the integration notes tell software to stop
       the traffic before the write. No logic change.
     - ``+test=config`` bank status cases (a poisoned bank whose entry was
       live keeps both bits until its clear)
   * - 16
     - Release 1.1. Software polls BANK_STATUS for a zero live byte while
       the last RELEASE of a flow is still in the bank queue. The read is
       taken before the RELEASE takes effect and shows the bank live, or a
       FIRST ACQUIRE in flight is not yet live and the read shows zero.
     - Minor
     - The interface gives the window: a flag changed between the read's
       acceptance and its reply may be read either way, and a read accepted
       after the slice was quiet is exact.
     - ``+test=config`` (187 reads under traffic checked against the window,
       exact reads at quiet points)
   * - 17
     - Release 1.1. The read data of BANK_STATUS comes from every bank's
       live count and poisoned flag, across the die, into the reply register
       of the configuration unit in one cycle.
     - Minor
     - The live bits are compared with zero in each bank, so one wire a bank
       crosses the die. The ECO's timing repair met the paths.
     - Release 1.1 sign-off run (setup at SS on the ECO layout)

   * - 18
     - Release 2.0. The SRAM read into the modify register has -116.4 ps at
       1000 ps, and the plan leaned on useful skew at the SRAMs to close it.
       The path from a bank's table initialisation register to its SRAM
       address had +195.3 ps at 1176.5 ps (+195.2 ps on the 1.1 views) and
       keeps only +18.7 ps at 1000 ps, so an SRAM clock taken 116.4 ps early
       leaves it at -97.7 ps.
     - Serious
     - The SRAM clock pins are taken at most about 15 ps earlier than the
       bank registers, unless the paths into the SRAM are made faster first.
       The threshold-voltage assignment closes about 100 ps of the read path
       alone.
     - Routed timing of the grade at SS on paths launched and captured at an
       SRAM, and the grade's SRAM margins table (run release-2.0)
   * - 19
     - Release 2.0. A bank clock gate is clocked about 140 ps before the
       registers that drive its enable. The worst enable path had +167 ps at
       1176.5 ps, which is about -10 ps at 1000 ps with the RTL's RVT
       ``ICGx3``.
     - Minor
     - The enable logic is part of the threshold-voltage assignment, and
       layout may swap the gate for the LVT ``ICGx3`` (about 15 ps less
       setup) or place it nearer its enable logic.
     - Sign-off's clock-gating and slack checks on the grade (run
       release-2.0)
   * - 20
     - Release 2.0. The chip's grid was given 2.3% of the 3% per rail, on top
       of the block's 0.70%. Dynamic power rises by 1.18 times at 1.0 GHz and
       moves the block's drop to about 0.76 to 0.82%, so the total can reach
       3.1%.
     - Minor
     - The grade's drop is reported at 1.0 GHz, and the chip's share is 3%
       less the larger of the two grades' drops.
     - Sign-off's ir check on the grade (run release-2.0), and the
       integration notes
   * - 21
     - Release 2.0. The chip balances its clock against the block's mean
       register insertion delay, 285.9 ps at SS and 165.4 ps at FF on the
       release 1.1 layout. Two trees on one placement (runs clock-0 and clock-1)
       differed by 43 ps, which in a chip balanced to 1.1 puts the grant
       outputs at 633 ps against the engines' 590 ps.
     - Minor
     - The grade's mean insertion delay at SS and at FF stays within 10 ps of
       that of 1.1, held by the project's clock check.
     - The clock check on the grade's final layout (run release-2.0), its
       failing case ``make check-clocks-reference-case``, and the clock table
       of the integration notes
   * - 22
     - Release 2.0. The first layout of the grade (run g1000-0) met timing, but
       its tree on the new placement clocked the registers 14.6 ps earlier
       than 1.1's at SS on average (5.9 ps at FF), past the bound of finding 21.
     - Minor
     - One LVT buffer between the ``clk`` port and the tree's root, inserted
       after the tree is built, delays every sink alike by about 14 ps at SS
       and 8 ps at FF.
     - The clock check on the grade's final layout (runs g1000-2 and
       release-2.0)
   * - 23
     - Release 2.0. With the root buffer in place (run g1000-1), setup at SS
       fell from +57.7 ps to +24.9 ps. Timing repair behind the tree aims at
       zero slack on the placement estimate, which reads up to 65 ps
       optimistic on this block, and sizes cells down to RVT until it gets
       there, so a small change to the tree moved its result by 33 ps.
     - Minor
     - Setup repair behind the tree is repeated with a margin of 25 ps on
       the estimate, and the layout settings are part of the stage stamps.
     - Runs g1000-2 and release-2.0 (+62.7 ps at sign-off)
   * - 24
     - Release 2.0. The flow's final report read +20.2 ps of setup at SS on
       the final database of release 1.1, where sign-off read +60.1 ps, and
       the ECO stage repairs on the same extraction. At 1000 ps such a timer
       repairs paths that meet, or stops short where it reads optimistic.
     - Minor
     - The router's extraction reads 7.6% more capacitance than OpenRCX on
       the same wires and rules. The grade's ECO stage and final report
       extract with OpenRCX as sign-off does (``CORRELATED_RC=1``).
     - Timing correlation against sign-off (40 endpoints within 0.4 ps), and
       runs g1000-0 and g1000-2 (flow within 0.3 and 1.2 ps of sign-off)
   * - 25
     - Release 2.0. A layout target called with the grade's build folder but
       without the grade's other settings saw 1.0's stamps, which were newer
       than the grade's databases, and redid the clock tree, routing, ECO and
       final stages there with 1.0's settings. A sign-off run that had read
       the DEF a minute before then failed drc and lvs on the new GDS.
     - Minor
     - A build folder records the set of stamps that built it, and its
       stages refuse any other set.
     - The refusal seen on the same call (Release 2.0 runs, section g1000-2
       recorded), and the release run release-2.0
   * - 26
     - Release 2.1. The plan listed the spare outputs under ``[[allow]]`` as
       constant or unread. The structure check looks for constant outputs and
       unread inputs on the design's ports only, so an entry naming
       ``spare*`` matches nothing, and an entry that matches nothing fails
       the check.
     - Serious
     - The spares get no ``[[allow]]`` entry.
     - Sign-off's structure check on the 2.1 layout (runs spare-1, spare-2
       and release-2.1)
   * - 27
     - Release 2.1. Release 2.0 chains 7,283 scan flops in eight chains of
       910 or 911. The floorplan check and the scan shift run counted every
       flop of the scan master, so the 96 spare flops outside the chains gave
       7,283 of 7,379 and both failed. A fix that stitches two spares into a
       911-flop chain gives 913 against 910, beyond the one-flop tolerance.
     - Serious
     - Both checks leave the spares out by name (``SPARE_PREFIX``), the
       spare report counts them, a spare flop found in a chain counts as
       used, and the length tolerance grows by one for each used spare.
     - Both chain checks on the 2.1 layout, and ``make
       spare-check-floorplan-case`` and ``make spare-scan-sim-case``, which
       fail with the spares counted (7,283 of 7,379)
   * - 28
     - Release 2.1. Sign-off weights its draw of 63 windows by signal wiring.
       On the grade three draws added 63, 27 and 22 new windows, and two rows
       of 15 windows were never drawn in 90 tries, so full coverage takes 60
       to 150 draws of 17 to 23 minutes each.
     - Minor
     - At least twelve further draws on the 2.1 final layout, four at a time,
       and the record lists each window never drawn with its signal wiring.
     - The DRC draws of release 2.1 (``make spare-drc-draws`` and ``make
       spare-drc-windows``, Release 2.1 runs)
   * - 29
     - Release 2.1. The 1.04 mW of leakage at TT is almost all SRAM leakage
       (8 x 128.9 uW). A spare group leaks about 6.4 nW, so 48 groups add
       about 0.3 uW to the standard cells' 10 uW or so, which the total
       cannot show.
     - Minor
     - The standard cells' leakage is reported apart from the SRAMs' (``make
       power-figures``, from the power check's figures and the SRAM's
       Liberty).
     - The power figures of releases 2.0 and 2.1 in the release run
   * - 30
     - Release 2.1. The spare step tied only pins of type SIGNAL. The kit's
       LEF gives the flip-flop's CLK pin ``USE CLOCK``, so all 96 spare flops
       were left unclocked, and sign-off's structure check failed on 96
       undriven pins.
     - Serious
     - The step connects clock pins to ``clk`` as well.
     - Sign-off's structure check and the spare report's clock line (``96 of
       96 spare flops reach clk``) on runs spare-1, spare-2 and release-2.1
   * - 31
     - Release 2.1. The groups that cover the port and repair buffers at the
       die's south edge put spare flops farther from the clock root than any
       register of 2.0. The tree balanced every register to them, and the
       mean arrival rose to 306.4 ps at SS and 180.2 ps at FF, 20.5 and
       14.8 ps above release 1.1's.
     - Serious
     - Release 2.1 takes no delay buffer below the ``clk`` port, where 2.0
       takes one of about 13 ps. The means come to +6.0 and +5.6 ps.
     - The clock check on runs spare-2 and release-2.1
   * - 32
     - Release 2.2. Every ``eco/*.patch`` is applied to the 1.1 copy, from
       which the grade's and the tape-out base's netlists are made. A 2.2
       patch there would change 1.1's synthesis, whose ``[frozen]``
       exceptions name cells by number, give 2.1 the new register, and apply
       the gate list to a base that already has it.
     - Serious
     - The 2.2 patch lives in ``eco/release_2_2/`` and is applied only to a
       copy of its own in ``build/metal/src``.
     - ``make release`` comparing every earlier release's record and final
       DEF (release-2.2)
   * - 33
     - Release 2.2. The router moves wires that a fix does not touch: the 1.1
       ECO rerouted 606 untouched nets of 1,515, and the band's clock
       branches run on M6. One moved M6 wire fails the frozen layers and the
       mask goal, and collateral reroutes break the nets goal.
     - Serious
     - The changed nets are routed in a scratch session from the patched DEF
       with every other net, the clock included, held as special wiring, on
       M2 to M5, and spliced back.
     - Sign-off's frozen check (layers V5 to V9, clock tree) and the mask
       list on runs fix22-1 to fix22-3 and release-2.2
   * - 34
     - Release 2.2. The plan's fallback for a net on M6 could only fail: it
       let a mask change while the same release keeps V5 and M6 up. Port 0's
       register field runs from the west column to the band.
     - Serious
     - The layers of every tapped net are read from the 2.1 DEF first, and
       ``make metal-gates`` refuses a tap on a net that reaches M6. The
       buffered take ``net2714`` and bit 1's buffered select ``net3407``
       were refused so, and their inputs tapped instead.
     - ``make metal-gates`` and ``make metal-gates-case`` (a tap on
       ``net2714``)
   * - 35
     - Release 2.2. A hand mapping sized on the RTL's names patches only the
       unknown-register leg, which leaves a read of 0x08 without a reply, and
       a read-data mux decoded by the low bits would return the seed ORed
       with 0x0202.
     - Serious
     - The gate list is worked out from the 2.1 final netlist against the 2.2
       synthesis, endpoint by endpoint (18 endpoints), and proved before any
       layout step.
     - ``make metal-gates`` (solver) and ``make metal-equivalence``, sign-off's
       equiv and rtl checks, and the bench's all-ones seed and staged-half
       cases
   * - 36
     - Release 2.2. The spare gates and their tie nets are dont_touch, which
       blocks the edit.
     - Minor
     - The fix clears dont_touch on the spares that it uses and on the tie
       nets that it takes pins from.
     - The fix stage and the spare report on the used-spare list
   * - 37
     - Release 2.2. Thirteen draws left 143 windows of 2.1 undrawn, one of
       them in the band at the spine's mouth, so the changed shapes might
       never be checked.
     - Minor
     - Draws continue until every window that holds a changed net's wiring
       has been drawn, and the record lists any that is not.
     - ``make metal-drc-windows`` on the DRC draws of release 2.2
   * - 38
     - Release 2.2. The first gate list took its reset term from
       ``_34475_``, which matched the reset in random simulation but is a
       decode of port 0's head that arrives at 851 ps. The changed paths
       missed by 93.7 ps at SS.
     - Serious
     - The reset term comes from ``net4424``, a buffer chain from
       ``rst_q``, and only the branch that sets bits 9 and 1 takes it, since
       the unknown-register mask needs none.
     - The changed-path timing of runs fix22-1 and fix22-2
   * - 39
     - Release 2.2. The OR2 that sets reply bit 1 sat 18 um from its flop,
       and the OAI22xp5 that drives the flop's next state cannot drive the
       detour. Bit 1 missed by 11.4 ps.
     - Serious
     - Bit 1 is set ahead of ``rebuffer3415``, on its input net beside group
       44, and the spare query centres on the 2.1 cells that a gate joins.
     - The changed-path timing of runs fix22-2 and fix22-3
   * - 40
     - Release 3.0. Release 2.2's mean register clock arrival is +6.1 ps at
       SS and +5.6 ps at FF against 1.1's, so under 4.5 ps is left of the 10
       ps. An ICGx3 into the 55 clock pins of one queue entry takes 96.5 ps at
       SS against 47.8 ps for the leaf buffer it would replace, and the queue
       flops are 47.7% of the sinks, so an entry gate moves the mean by 13 to
       23 ps, and by about 46 ps below the bank gate.
     - Serious
     - Every new gate hangs from the ungated clock beside the bank gate. The
       clock check holds the port registers' mean (from which the port
       budgets and Liberty arcs count) within 10 ps of 1.1's and reports every
       register's mean, read after the tree. The per-arc bound that this fix
       first set on the Liberty port arcs was withdrawn by finding 46.
     - ``make respin-clocks-placed`` and the clock check of ``make signoff``
       on the 3.0 layout (runs p30-1 to p30-6)
   * - 41
     - Release 3.0. The SRAM view charges its clock pin on every edge (1.345
       pJ) whatever its chip enable, so a skipped write saves nothing: 61.4 mW
       = 40 + 8 x (0.129 + 2.546) mW with the SRAM clock running in about 0.95
       of the cycles against 0.78 that use it.
     - Minor
     - The write skip is dropped. Each SRAM gets a gate of its own, enabled
       by its chip enable, and the SRAM goal is at least 2.0 mW below 2.2's.
     - Sign-off's ``macro_power_mw`` on 3.0 against 2.2 (run power-2.2 and the
       3.0 runs)
   * - 42
     - Release 3.0. The plan's baseline was off: the SRAMs draw 61.4 mW, not
       61.6, 2.2 has 45 complete spare groups, not 48, and the ring buffer put
       an 8:1 mux ahead of the SRAM address.
     - Minor
     - Both goals are written from 2.2's sign-off figures before the first
       3.0 layout, and the ring buffer is dropped.
     - Run power-2.2
   * - 43
     - Release 3.0. Assertions on internal enables catch nothing: the
       testbench may not reach inside the design, mutants run without
       assertions, and a mutant that only holds a gate open is proved to
       change no output.
     - Serious
     - Each gated register keeps its own load condition under its gate, so a
       gate held open changes no value and a gate held shut loses a load that
       the testbench sees at the ports.
     - Sign-off's mutant check on the 3.0 sources (30 of 30, 20 of 20)
   * - 44
     - Release 3.0. Queue and FIFO entries written into the old arrays from
       differently gated processes are read as memories with several write
       clocks, and sign-off's mutant prover cannot model them ($mem_v2), so
       mutants that only hold a gate open stay survivors.
     - Minor
     - Each entry's register is declared in its generate block
       (``g_queue[i].entry``, ``g_fifo[i].entry``, ``g_entry[i].data``) and
       drives the array.
     - Mutant check of runs p30-1 and p30-2
   * - 45
     - Release 3.0. With the port entries gated, the tree builder balanced
       the 136 gates with a shorter trunk, and the port registers' mean fell
       21.0 ps below 1.1's at SS (11.7 ps at FF).
     - Serious
     - One LVT buffer below the ``clk`` port, as in release 2.0.
     - Clock check of runs p30-4 and p30-5
   * - 46
     - Release 3.0. A new layout moves the paths between the pins and the port
       registers, so the Liberty port arcs move by far more than 10 ps
       against 2.2's (p30-5: up to 123 ps at SS), although no pin moves and
       the port registers' clock stays within 10 ps. The same netlist laid out
       again (2.1 against 2.0) moved them by up to 75 ps.
     - Serious
     - The per-arc bound is withdrawn, because within each release the ports
       of a group spread by 15 to 30 ps in clock arrival and path while the
       group means hold, so no layout built anew can keep every arc (run
       arcs-1). The chip re-times with 3.0's own views. What it keeps is the
       abstract, which the view comparison holds equal to 2.2's in full, the
       port budgets, which sign-off's port check holds on every arc, and the
       port registers' mean clock arrival, which the clock check holds. The
       view comparison reports the arcs by port group at SS, TT and FF.
     - The view comparison and its failing cases in ``make release`` on all
       six levels (run release-3.0b); ``make respin-port-arcs`` (run arcs-1)
   * - 47
     - Releases 1.0 to 3.0. An idle entry can be taken over from the start of
       epoch ``e+2``, but the engines' deadlines count from a DONE that is set
       after the stamp, and a request is modified after its acceptance, up to
       many cycles later behind a full bank queue. A flow that keeps every
       deadline can lose its entry and then gets RETRY for as long as it
       sends.
     - Serious
     - Release 3.1 allows a take-over at age 2 only once the first 4,096
       cycles of the epoch have passed, ten times the 408 cycles derived in
       *Liger-OLM design*, section *Take-over margin*. On releases up to 3.0,
       the dispatcher and engines keep each deadline with 410 cycles to spare.
     - ``+test=model_cases`` (the take-over margin cases) and ``make
       takeover-cases-fault``, which sees them fail without the mend

Findings 11 to 14 came from a later review of the plan and changed the
request word (LAST), the reply kinds (DONE) and the configuration check.
Findings 15 to 17 came from the BANK_STATUS change of release 1.1.
Findings 18 to 21 came from the review of the plan of release 2.0, the
1.0 GHz grade, and changed its budgets, its SRAM clock offset and its
targets for IR drop and clock insertion before synthesis (*Liger-OLM release
2.0*). Findings 22 to 25 came from the grade's correlation and layout runs
(Timing correlation against sign-off, Release 2.0 runs). Findings 26 to 29
came from the review of the spare plan of release 2.1 (*Liger-OLM release
2.1*), and 30 and 31 from its layout runs (Release 2.1 runs). Findings 32
to 37 came from the review of the plan of release 2.2, the metal-only fix
(*Liger-OLM release 2.2*), and 38 and 39 from its runs (Release 2.2 runs).
Findings 40 to 43 came from the review of the plan of release 3.0, the power
respin (*Liger-OLM release 3.0*), and 44 to 46 from its runs (Release 3.0
runs). Finding 47 came from a study of the engines' deadlines against the
slice's pipeline and is mended in release 3.1 (*Liger-OLM release 3.1*).

The review also worked through these and found them sound: the 128-bit
entry, the slot mapping and its wrap at 4096, the one-deep forwarding, the
5 or 6 cycle release to grant, the core area and column widths, the SRAM
orientations against the pin order of the SRAM abstract, the M7 group
geometry and the port budgets.
