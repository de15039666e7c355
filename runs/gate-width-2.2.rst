Clock gates of up to 32 bits
============================

The first pass missed the idle target by 2.32 mW (47.32 mW against 45, runs/first-pass-2.2.rst). At idle every gate's clock input and the tree that reaches it still see every edge, and the clock group drew 9.47 mW against release 2.1's 7.48 mW. Synthesis had split the gated banks into gates of about 7 bits, 917 gates for 6,069 bits, because without ``-max_bits`` it sizes a set by the ICGx1's drive alone. A gate of up to 32 bits has its registers on a small tree of its own, which toggles only while the gate is open. The synthesis script now limits a gate to 32 bits (commit 77d78cd), and the RTL is unchanged.

Synthesis then built 250 gates for the same 6,074 bits, with no multiplexer kept and no late enable::

    [SEQ-011] module pascoite_ntb: 250 clock gates for 6074 bits, of which 0 keep a multiplexer; no gate for 6 bits
    in small sets and 0 with a late or untimed enable

Most gates hold 19 to 32 bits (96 of 19, 53 of 31, 25 of 32). The netlist has 41,197 cells and 7,908.4 um2 of scan-swapped cells and gates, against 41,960 and 8,090.0 um2.

A trial layout in the first outline (3,773 sites by 539 rows), in a build of its own, reached the GDS with all timing met and gave the idle power below the target::

    clock                  2.366           3.133         0.074       5.573
    sequential             7.078           0.002         0.006       7.086
    macro                  0.000           0.000         1.289       1.289
    macro, fixed                                                    29.450
    total                  9.448           3.145         1.387      43.430
    idle power PASS: idle power 43.43 mW, limit 45 mW

The layout check then failed on the outline alone, because the smaller netlist filled the first outline to 52.34% at the floorplan, outside the half-point band around 53%::

    FAIL utilization: 52.34% of the core at the floorplan (cells and macros, scan swapped), 52.86% with taps, target 53%

The outline had not yet joined the limits, so the freeze was declared again with this netlist and the outline derived by the same rule, 53% at 1.4:1: 3,752 sites by 536 rows (commit c35e2e3, runs/rtl-freeze-2.2.rst). Nothing was padded. The pass of record in that outline is runs/second-pass-2.2.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (917 gates)
     - Trial in the first outline (250 gates)
   * - idle power (limit 45 mW)
     - 47.32
     - 43.43
   * - idle clock group (mW)
     - 9.47
     - 5.57
   * - setup WNS core_clk, link_clk at SS, routed (ps)
     - +38.9, +126.4
     - +46.9, +57.9
   * - hold WNS at FF, routed (ps)
     - +7.2
     - +9.7
   * - worst gate enable on the first tree (ps)
     - +36.9
     - +68.8
   * - hold buffers
     - 4.24% (5,019 cells)
     - 3.50% (3,971 cells)
   * - standard-cell area with the spares (um2)
     - 9,471.7
     - 8,908.0
   * - insertion core_clk at SS (ps)
     - 237.4
     - 230.8
   * - skew core_clk outside the schedule, SS and FF (ps)
     - 19.9, 18.7
     - 26.9, 17.2
   * - utilization at the floorplan
     - 52.98%
     - 52.34% (check failed)

The link_clk margin fell to +57.9 ps on a path from the outbound header FIFO's read pointer into its Gray code, whose start register's clock came 25 ps later than its end's. It is met, and it was not traced further.
