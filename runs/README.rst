Runs
====

Each row is one layout run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, hold at the
fast corner unless noted, and every figure that involves an SRAM path rests on the
typical-only SRAM view, so it is an estimate. Area is the standard-cell area
without the SRAMs. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - QUEUE_DEPTH 4, 27,827 cells
     - global placement
     - -1856.3
     - -785,153
     - +37.9 (SS)
     - placer estimate only
     - not routed
     - 4,223
   * - place-2
     - QUEUE_DEPTH 4
     - final, GDS
     - +71.4 (sign-off)
     - 0
     - +13.2 (sign-off)
     - not recorded
     - 0
     - 4,188
   * - freeze-0
     - QUEUE_DEPTH 8, 34,664 cells
     - final, GDS, whole sign-off run (FAIL)
     - +54.1
     - 0
     - +9.1
     - not recorded
     - 0
     - 5,391
   * - freeze-1
     - QUEUE_DEPTH 8, chain tails on reset registers
     - final, GDS, whole sign-off run (PASS)
     - +91.5
     - 0
     - +11.2
     - 21 tracks over the adjusted capacity, all with free tracks
     - 0
     - 5,320

Records
-------

* Placement and the bank channels (place-1 and place-2): `Placement runs <placement.rst>`_.
* Synthesis and the queue depth: `Synthesis <synthesis.rst>`_.
* The whole sign-off runs (freeze-0 and freeze-1): `Sign-off runs <signoff.rst>`_.
