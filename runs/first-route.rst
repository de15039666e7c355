First clock tree, routing and GDS
=================================

The placed design of the byte-enable cut rule was taken through the clock tree, routing and finish stages to a GDS. Eleven runs decided the clock-tree structure. The last one, repeated from synthesis on commit a2ee4f7 with the same figures, is the layout of record.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS core / link at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
     - What it decided
   * - 1 to 5
     - clock tree
     - +29 / +87 to +26 / +58
     - +5 or better
     - -
     - -
     - 8,905 to 8,957
     - An LVT tree gives the early SRAM taps only half their SS offset at FF. Chains on the port net made the whole tree 35 ps later, so the early SRAM pins got a root of their own.
   * - 6
     - routing
     - +29.8 / +109.5
     - +6.1, shift -13.8
     - 0
     - 0
     - -
     - scan_in[5] into its first flop missed hold after routing, so a hold repair on the extracted wires was added.
   * - 7
     - GDS
     - +21.6 / +94.4
     - +6.2
     - 0
     - 0
     - 9,124
     - store and window clocks at -75 and -79 ps at SS, FIFO read clock -20 ps
   * - 8
     - GDS
     - +33.5 / +123.1
     - +7.4
     - 0
     - 0
     - 9,070
     - the placement aim moved 8 ps to allow for routing, and one store pin then routed 11 ps late
   * - 9, 10
     - GDS
     - +41.6 / +120.2
     - +10.0
     - 0
     - 0
     - 9,068
     - SS schedule met, FF at -42 to -44 ps; a post-route trim overshot one FIFO read clock
   * - 11
     - GDS
     - +40.7 / +107.6
     - +10.0
     - 0
     - 0
     - 9,069
     - SLVT trim cells fix the FIFO read clocks; two store pins route late

Layout of record
----------------

.. list-table::
   :header-rows: 1

   * - Scene
     - core setup
     - link setup
     - apb setup
     - core hold
     - link hold
     - apb hold
   * - func SS
     - +40.7
     - +107.6
     - +4073
     - +26.2
     - +32.4
     - +21.9
   * - func FF
     - +196.7
     - +335.9
     - +4397
     - +10.0
     - +10.1
     - +6.0

Shift mode has the same hold figures and several nanoseconds of setup slack. The figures come from the flow's extraction. Routing has no overflow and no router violation. The design holds 54,917 standard cells (9,069 um2, 56% of the core with the macros), against 46,715 after synthesis. Hold buffers take 278.5 um2 in 3,453 cells, 3.07% of the standard-cell area. SLVT cells are 3.0% of all cells.

Clock tree
----------

Insertion delay is 211, 155 and 71 ps at SS for core_clk, link_clk and apb_clk, and skew outside the schedule 13.4, 12.1 and 2.1 ps. Every port register lies within 5 ps of its clock's mean arrival. The schedule check (flow/check_clocks.py) fails three of its rows::

    FAIL schedule core_clk replay store clocks SS: 4 pins, offset -50.8 ps on average, worst -32.2 at
         u_store.u_even_high.u_macro/clk, aim -60 within 15
    FAIL schedule core_clk replay store clocks FF: 4 pins, offset -34.2 ps on average, worst -25.4 at
         u_store.u_even_high.u_macro/clk, aim -60 within 15
    FAIL schedule core_clk window table clock FF: 1 pins, offset -44.1 ps on average, worst -44.1 at
         u_window.u_table.u_macro/clk, aim -60 within 15

The tree is about 0.66 times as fast at FF as at SS, so a tap that is 60 ps early at SS is only about 40 ps early at FF. A fixed structure cannot give -60 ps at both corners, and delay cells can only make a pin later. Routing then moved each store chain by -12 to +11 ps. Setup and hold close at both corners with the offsets reached, so the schedule's numbers are what is open, not timing. The next step is an offset per corner in the schedule, chosen from these figures with its reason, or a chain rebuilt after routing.

What was not run
----------------

The ASAP7 kit's LEF has no antenna rules and no diode cell, so no antenna repair was run. The SRAMs have no drawn layout in the kit and stay abstract in the GDS.
