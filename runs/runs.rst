Runs
====

One row per run that decided something. Setup figures are at SS (0.63 V, 100 C) with the SDC's 5% derate; before the clock tree they use ideal clocks and placement parasitics. Area is the standard-cell area without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / link (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`first-synthesis` (FLUSH_TAGS = 64)
     - b1fa10b
     - placement
     - +60.0 / +139.2
     - 0
     - not judged
     - not routed
     - not routed
     - 43,209
     - 7,728
   * - :doc:`first-synthesis` (FLUSH_TAGS = 96)
     - b51e633
     - placement
     - +65.2 / +94.5
     - 0
     - not judged
     - not routed
     - not routed
     - 47,242
     - 8,350
   * - :doc:`first-synthesis` (byte-enable cut rule, resets)
     - 9da5c74
     - placement
     - +58.1 / +112.4
     - 0
     - not judged
     - not routed
     - not routed
     - 46,715
     - 8,319
