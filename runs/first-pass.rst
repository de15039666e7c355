First full pass on the frozen RTL
=================================

The frozen RTL of release 2.0 went through the whole flow and the whole sign-off once, from an empty build folder, with ``make signoff SIGNOFF_FLAGS=--record`` on commit 62fc0f4. That commit holds the RTL as merged at a4304cd and the layout inputs of the freeze at 912fb63. The run built the layout in the frozen outline (3,836 sites by 548 rows) with eight scan chains and the clock trees of the 833 ps skew schedule, routed it and wrote the GDS, then ran ``signoff run signoff/pascoite_ntb_1200.toml`` in both modes and every own check.

The sign-off ended in SIGNOFF PASS, with no item open and tb/pending empty. No target of the specification is missed on this layout, so the first pass needed no ECO. The route stage's setup gate stayed at its default of 2% of the period and was passed with +40.0 ps at global route.

Sign-off report
---------------

The run's report (build/signoff/pascoite_ntb_1200), abridged::

    PASS  size         2 of 2 items passed, 35 s
            note: the design has 47879 of the 96000 cells planned
    PASS  slack        42 of 42 items passed, 264 s
    PASS  corners      11 of 11 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  crossings    13 of 13 items passed, 335 s
    PASS  bench        17 of 17 items passed, 1094 s
    PASS  rtl          6 of 6 items passed, 1114 s
    PASS  coverage     3 of 3 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1172 s
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
    PASS  routing      5 of 5 items passed, 1230 s
    PASS  power        5 of 5 items passed, 1243 s
    PASS  mutants      2 of 2 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 1411 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  constrained  19 of 19 items passed, 2297 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pascoite_ntb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The DRC deck runs on a sample of 68 of the 336 windows, the LVS traces metal and vias to the cells' pins only, and every figure on a path through an SRAM is an estimate, because the kit's SRAM views are typical only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (62fc0f4)
     - Made by
   * - setup, func mode
     - +57.9 ps at SS, +131.7 ps at TT, +164.2 ps at FF
     - sign-off, slack
   * - hold, func mode
     - +23.9 ps at SS, +15.0 ps at TT, +7.7 ps at FF
     - sign-off, slack
   * - setup and hold, shift mode
     - setup +114.5 ps at SS, hold +7.7 ps at FF
     - sign-off, slack
   * - router's timing on its extracted wires
     - setup +41.2 ps core_clk, +88.7 ps link_clk at SS; hold +8.1 ps core_clk at FF
     - final_timing.rpt
   * - write latency and link throughput
     - 12.993 ns (limit 14.33 ns), 88.89% (goal 88.88%)
     - sign-off, bench and goals
   * - cells
     - 47,971 instances after synthesis (47,961 standard cells and the ten SRAMs), 57,102 standard cells placed and routed, 9,479.3 um2
     - synthesis log, sign-off, final_cells.rpt
   * - utilization
     - 56.3% of the core, with taps, clock trees and repair (52.93% at the floorplan)
     - sign-off
   * - wire
     - 462,933 um on M2 to M7, none on M1, M8 or M9, 595,331 vias
     - sign-off, routing
   * - global route
     - no overflow on the tracks; 12 gcell edges over the reduced capacity by one track each, all with free tracks, at the store channels' south ends (x 85 to 123 um, y 64 to 66 um)
     - route.log, route_congestion.rpt
   * - router violations
     - 0 after the first detailed route, 0 after the incremental route, 0 at the final check
     - route_drc.rpt, final_drc.rpt
   * - static IR drop
     - 2.21% (15.5 mV) against 3%
     - sign-off, ir
   * - power
     - 98.9 mW in the workload, 73.9 mW of it in the SRAMs (estimate)
     - sign-off, power
   * - mutants
     - 29 of 30 over all modules (1 set aside), 17 of 20 in control logic
     - sign-off, mutants
   * - coverage
     - 99.57% of lines, 98.76% of branches
     - sign-off, coverage

The own checks, which ``make signoff`` runs after the command, all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - skew schedule (``make check-clocks``)
     - every scheduled SRAM pin and register group within 10 ps of its offset at SS and FF (outbound FIFO lane 0's write clock +9.7 ps at SS), the store clocks at -56.2 to -58.5 ps against -60 at SS
   * - insertion and skew
     - insertion 220.7, 156.1 and 75.8 ps at SS (core_clk, link_clk, apb_clk) against 350 ps; skew outside the schedule 25.2, 6.7 and 1.8 ps at SS, 18.7, 6.9 and 2.0 ps at FF, against 80 ps
   * - hold buffers (``make check-cells``)
     - 3,309 cells, 256.4 um2, 2.70% of the standard-cell area against 10%
   * - Vt mix
     - SLVT 3.8% (2,162 of 57,102 cells) against 25%, LVT 5.6%, RVT 90.6%
   * - scan shift through every chain (``make scan-shift``)
     - all eight chains on the routed netlist, 14,546 flops (2,099, five of 2,100, 1,859 and 88)
   * - four-state runs (``make four-state``)
     - no control output unknown after reset in test=traffic, test=workload and test=link_drop
   * - random-start bench (``make random-start``)
     - 36 runs from three sets of random register values, no assertion fired
   * - proofs
     - ``make window-mutants`` proves the window table's two surviving mutant forms equal at the ports, ``make counter-proof`` passes on the RTL and fails on its damaged copies, ``make free-search-proof`` passes

Four mutants survive the bench. Number 12 of the whole-design draw inverts the carry term of a counter's upper segments, and number 95 of the control draw holds an upper flag at its reset value. No bench run counts far enough for an upper segment to step, so both are reached only by the counter's proof, whose damaged copies of those two forms fail (tests/cases/counter_segments). Numbers 98 and 108 of the control draw are the window table's access state without its core reset and its release without waiting for the request to fall, which ``make window-mutants`` proves equal at the ports. The numbers are those of this run, since the draw follows the netlist.

Run times
---------

On this machine with 8 threads for each layout stage: synthesis under a minute, floorplan and placement 15 s, the clock trees with their repair 8 minutes, routing 2 minutes, finish and GDS 1 minute. The sign-off command took 38 minutes, most of it in the bench, mutants and the timing audits of both modes, and the own checks about 11 minutes.

What was not run
----------------

The hand-off views of release 2.0 (``make handoff``) were not built. The DRC ran on the sample of windows that the command draws, and no other seed was tried.
