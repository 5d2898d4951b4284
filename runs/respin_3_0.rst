Release 3.0 runs
================

Release 3.0 lowers the slice's power by clock gating in the RTL, on a new layout
of the grade (Liger-OLM release 3.0). Power is sign-off's power check at TT on
the bench's workload run (``+test=workload``, 13,845 ns at 1000 ps), each run in
an output folder of its own (``make metal-power``, ``make respin-power``), and
``scripts/power_groups.py`` sums its per-instance table by register group and by
unit. Sign-off adds 5 mW to each SRAM, so ``macro_power_mw`` holds 40 mW that no
design change moves.

power-2.2: where release 2.2's power goes
-----------------------------------------

``make metal-power`` on the final layout of run release-2.2 (sign-off 1.6d,
573 s; the same figures came from a first run in 495 s)::

   PASS  power        3 of 3 items passed, 573 s
   figures: power_mw=83.24 internal_power_mw=31.535 switching_power_mw=10.664 leakage_power_mw=1.0415
            clock_power_mw=4.0273 sequential_power_mw=9.6235 combinational_power_mw=8.192 macro_power_mw=61.398

The standard cells draw 83.24 - 61.398 = 21.842 mW. By register group, each
register's row holding its clock pin's power:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share of 21.842 mW
   * - request queue entries
     - 3,520
     - 4.231
     - 19.4%
   * - grant FIFO entries
     - 704
     - 0.780
     - 3.6%
   * - modify and result registers
     - 1,536
     - 2.119
     - 9.7%
   * - other registers
     - 1,523
     - 2.377
     - 10.9%
   * - clock tree buffers
     - 366
     - 4.001
     - 18.3%
   * - clock gates
     - 8
     - 0.026
     - 0.1%
   * - logic and repair buffers
     - 104,451
     - 8.191
     - 37.5%
   * - spare cells
     - 768
     - 0.118
     - 0.5%
   * - SRAMs (with the 40 mW added)
     - 8
     - 61.398
     -

By unit, logic going to the unit of its nearest register (the clock tree
apart), the request queues take 7.465 mW (34.2%), the modify steps 4.556 mW
(20.9%), the grant FIFOs 1.507 mW (6.9%), the request ports 1.190 mW, the hash
units 1.093 mW, the clear, live count and event logic 0.721 mW, the grant
crossbar 0.476 mW, the configuration unit 0.430 mW and the request crossbar
0.055 mW.

Each SRAM's clock runs whenever its bank gate is open, in 0.895 to 0.925 of the
cycles, while its chip enable is high in 0.720 to 0.813 of them:

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SRAM clock runs
     - 0.915
     - 0.895
     - 0.925
     - 0.913
     - 0.914
     - 0.904
     - 0.914
     - 0.914
   * - chip enable high
     - 0.785
     - 0.720
     - 0.813
     - 0.742
     - 0.758
     - 0.730
     - 0.771
     - 0.773

The SRAM view charges its clock pin on every edge, so a gate that stops the
clock in the cycles without an access saves about 14% of each SRAM's 2.7 mW of
Liberty power.

The two goals of ``signoff/olm_slice_3_0.toml`` were written from these figures
before the first 3.0 layout: standard-cell power (``power_mw - macro_power_mw``)
at most 16.38 mW, 75% of 21.842 mW, and ``macro_power_mw`` at most 59.39 mW,
2.0 mW below 61.398 (both rounded down). The script stops on a table that does
not sum to ``power_mw``: with the 440 rows of ``queue_entry[3]`` removed from a
copy it printed ``power_groups: FAIL the table sums to 42.735 mW, 40.000 mW added
to the SRAMs, against power_mw 83.24``.

The clock check now also gives the mean clock arrival of the port registers
(the 596 registers behind the request inputs and ahead of the grant and ready
outputs). Read on the final layouts of release-1.1 and release-2.2:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival (ps)
     - 1.1, SS
     - 2.2, SS
     - 1.1, FF
     - 2.2, FF
   * - port registers
     - 287.0
     - 290.1 (+3.1)
     - 169.3
     - 172.5 (+3.2)
   * - every register and SRAM
     - 285.9
     - 292.0 (+6.1)
     - 165.4
     - 171.0 (+5.6)

With the port registers' mean held and a reference 12 ps above 2.2's, the
check failed as it should (``make check-clocks-port-case``)::

   check_clocks: FAIL port register mean 290.1 ps, -12.0 ps from the reference layout's 302.1 ps: over 10 ps
