Release 2.2 runs
================

Release 2.2 wires REVISION into the routed 2.1 database from spare gates
(Liger-OLM release 2.2). Every run below starts from the same 2.1 final
database and DEF (those of run release-2.1), wires the gate list of
``eco/release_2_2/gates.txt`` as it stood at the run, routes the changed nets on
M2 to M5 with every other net held, splices them back and runs 2.1's final
stage. A layout takes about three minutes. Changed-path slacks come from
``make metal-timing`` on each layout's views, and sign-off slacks are marked.

The goals were written into the sign-off configuration from the first proved
list, after its first layout had been built and before any sign-off check read
a layout: no cell added, removed, resized or moved, and at most 42 nets
rerouted, twice that list's 21 changed nets. They were never raised.

fix22-1: a reset tap that is not the reset
------------------------------------------

The first list had 11 gates. Its reset term came from ``_34475_``, which the
search by random simulation had matched to the reset (``rst_q`` high) over 8,192
cycles. The list was proved equal to the 2.2 synthesis by the solver and by the
equivalence checker, and the layout was built: 11 spares in groups 38, 40, 43
and 44, 27 nets rerouted, no routing violation, and sign-off's frozen check
passed all 16 items with 0 cells added, removed, resized or moved.

The changed paths missed timing::

   metal_timing: worst 2.2 setup slack at SS -93.7 ps, hold slack at FF 36.9 ps

The whole sign-off run on this layout failed the same way and was stopped
after its slack check::

   FAIL  slack        35 of 36 items passed, 291 s
           fail setup/func/SS: -0.093739 ns (at least 0), g_port[0].u_port.read_pointer$_SDFFE_PP0P_/QN to u_config.reply_word_q[10]$_SDFFE_PP0P_/D; 11 of 15678 endpoints miss, by 0.6856 ns in all

``_34475_`` is a decode of port 0's head that is true whenever ``rst_q`` is,
in every cycle that the simulation drew. It arrives at 851 ps at SS, against
577 ps for ``net4424``, a buffer chain from ``rst_q``. The list also took the
reset into the mask of the unknown-register take, which does not need it, since
the reply and event registers are reset anyway. The second list takes reset
from ``net4424`` and only into the branch that sets bits 9 and 1.

fix22-2: bit 1 behind a weak driver
-----------------------------------

The second list had 10 gates and 20 changed nets, and the nets goal was
lowered to 40. Setup was met everywhere but at reply bit 1::

   to u_config.reply_word_q[1]$_SDFFE_PP0P_/D                128.9    -11.4     56.2     97.9

Its OR2 sat in group 41, 18 um from the flop, and the OAI22xp5 that drives the
flop's next state had to drive the detour (slew 171 ps, 98 ps of delay). The
query had also centred each gate on the spares of its input gates, which pulled
the OR2s of bits 9 and 1 toward the decode. No sign-off run was made.

The third list clears bit 1's select term ahead of ``rebuffer3415`` instead,
on its input net ``_34257_``, which runs on M1 to M4 and passes group 44 (the
buffer's own output net runs on M6 and cannot be tapped). The query now
centres on the 2.1 cells that a gate joins.

fix22-3: the release layout
---------------------------

The third list has 11 gates, 21 changed nets, and the nets goal stays at 40.
The spares are in groups 43 (six), 06 (three) and 44 (two), 27 nets were
rerouted with 314 um of wire, and the layout is the same byte for byte when it
is built again. The changed paths against 2.1, from ``make metal-timing``:

.. list-table::
   :header-rows: 1

   * - Path
     - 2.1 SS
     - 2.2 SS
     - 2.1 FF
     - 2.2 FF
   * - to reply word bit 12 (worst setup)
     - +140.4
     - +47.0
     - +54.8
     - +54.8
   * - to reply word bit 1
     - +128.9
     - +88.5
     - +56.2
     - +56.2
   * - to reply word bit 9
     - +179.7
     - +61.0
     - +59.5
     - +96.7
   * - to the protocol event
     - +255.8
     - +113.7
     - +95.4
     - +95.4
   * - to reply word bit 18 (worst hold)
     - +244.7
     - +190.4
     - +36.9
     - +37.0

The first whole sign-off run on this layout took the patch as it stood, with
the RTL alone. Every check of the layout passed: frozen (16 of 16), goals (10
of 10, 0 cells changed and 27 nets rerouted), equiv, rtl, lvs, slack (+47.0 ps
setup at SS, +11.1 ps hold at FF), IR, power (83.24 mW) and DRC in the release
draw. The bench, coverage, mutants and gate-level runs failed, because the
1.1 bench still expected ERROR from 0x08::

   fail run/test=config: BENCH FAIL, after: MISMATCH at cycle 493: unexpected reply CONFIG thread 9 data 0x0202 on grant port 0

The model and bench then joined the patch, with the unknown-register read moved
to 0x09, and the second whole run, with ``--record``, wrote the release's row
of ``runs/signoff.csv``.
