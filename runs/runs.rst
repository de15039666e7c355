Runs
====

One row per run that decided something. Setup figures are at SS (0.63 V, 100 C) and hold figures at FF, with the SDC's 5% derate; before the clock tree they use ideal clocks and placement parasitics, after routing the flow's extraction. DRC counts the router's violations. Area is the standard-cell area without taps, fill or macros.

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
   * - :doc:`first-route` (run 11) and :doc:`signoff-first`
     - a2ee4f7
     - GDS, whole sign-off
     - +40.7 / +107.6
     - 0
     - +10.0
     - 0
     - 0
     - 54,917
     - 9,069
   * - :doc:`signoff-second` (port buffers, slew repair)
     - 18bd193
     - GDS, whole sign-off
     - +35.6 / +117.7
     - 0
     - +10.2
     - 0
     - 0
     - 55,730
     - 9,135
   * - :doc:`ir-grid` and :doc:`skew-schedule` (frozen RTL, new grid, schedule at both corners)
     - 63cfa01
     - GDS, sign-off power and IR
     - +30.1 / +146.5
     - 0
     - +10.4
     - 0
     - 0
     - 55,691
     - 9,135
   * - :doc:`signoff-closure` (quiet time, reset-seen flags, final bench) and :doc:`handoff-views`
     - 24443da
     - GDS, whole sign-off PASS, hand-off views
     - +29.9 / +138.0
     - 0
     - +8.0
     - 0
     - 0
     - 55,328
     - 9,102
   * - :doc:`eco1`, first routed trial (cones by the synthesized names, repair with cell moves and pin swaps)
     - before fb50ca1
     - ECO routed, equivalence FAIL on two store registers
     - +6.5 / +138.0
     - 0
     - +8.6
     - 0
     - 0
     - 55,478
     - 9,120
   * - :doc:`eco1`, cones against the released netlist, first whole sign-off of both configurations
     - bd0e232
     - ECO routed, sign-off parasitics FAIL on the new registers' 23 nets
     - +21.1 / +138.0
     - 0
     - +8.5
     - 0
     - 0
     - 55,469
     - 9,120
   * - :doc:`eco1`, run of record of release 1.1
     - 8ec6869
     - ECO routed, GDS, whole sign-off of both configurations PASS, hand-off views
     - +21.1 / +138.0
     - 0
     - +8.5
     - 0
     - 0
     - 55,469
     - 9,119
   * - :doc:`grade-timing` (release 1.1's routed database, rebuilt byte for byte, timed at 833 ps)
     - 03f5b74
     - timing only
     - -85.6 / +138.0
     - -1,667.2
     - not judged
     - 0
     - 0
     - 55,469
     - 9,119
   * - :doc:`grade-timing` (folded RTL synthesized and placed at 833 ps)
     - 5e4a4cf
     - placement
     - +50.4 / +139.2
     - 0
     - not judged
     - not routed
     - not routed
     - 46,893
     - 8,321
   * - :doc:`flow-folded-rtl` (core_clk 833 ps, release 1.1's function before the RTL changes, outline derived from the netlist, window table clock at -30 ps)
     - ac488fe
     - GDS, sign-off slack and electrical
     - +45.1 / +87.1
     - 0
     - +9.4
     - 0
     - 0
     - 55,578
     - 9,132
   * - :doc:`rtl-counters` (a counter as a module of its own, proved)
     - a26524f
     - placement
     - +10.4 / +115.3
     - 0
     - not judged
     - not routed
     - not routed
     - 46,644
     - 8,331
   * - :doc:`rtl-freeze` (scoreboard, write path and counters merged; outline frozen at 3,836 sites by 548 rows)
     - 912fb63
     - placement
     - +7.7 / +125.6
     - 0
     - not judged
     - not routed
     - not routed
     - 47,971
     - 8,604
   * - :doc:`first-pass` (frozen RTL, whole flow and sign-off, SIGNOFF PASS)
     - 62fc0f4
     - GDS, sign-off
     - +41.2 / +88.7
     - 0
     - +8.1
     - 0
     - 0
     - 57,102
     - 9,479
   * - :doc:`reset-handshake` (core_run held 12 cycles in the crossing FIFOs' reset handshake, whole flow and sign-off)
     - 90683d6
     - GDS, sign-off
     - +40.9 / +114.7
     - 0
     - +7.8
     - 0
     - 0
     - 56,483
     - 9,386
   * - :doc:`spare-cells` (53 spare groups; sign-off FAIL on the VSS drop, 3.13%)
     - 3740198
     - GDS, sign-off
     - +46.8 / +31.5
     - 0
     - +7.2
     - 0
     - 0
     - 57,636
     - 9,508
   * - :doc:`spare-cells` (grid into the macro halos, pins in release 1.1's order)
     - 11cfb76
     - GDS, sign-off
     - +58.0 / +104.0
     - 0
     - +9.6
     - 0
     - 0
     - 57,989
     - 9,562
   * - :doc:`release-2.0` (run of record from an empty build, ``--release``, four further DRC seeds, hand-off views)
     - d263959
     - GDS, sign-off, hand-off
     - +58.0 / +104.0
     - 0
     - +9.6
     - 0
     - 0
     - 57,989
     - 9,562
   * - :doc:`handoff-2.1` (ECO 2 on release 2.0's routed database, release 2.1's hand-off views, LEF comparison, mask list, arcs and scan shift)
     - 538d2f3
     - ECO in metal, hand-off
     - +58.0 / +104.0
     - 0
     - +9.5
     - none reported (incremental route)
     - 0
     - 57,989
     - 9,562
   * - :doc:`handoff-2.0` (release layout, gated registers timed in the hand-off SDC and check)
     - d3dd416
     - hand-off
     - +58.0 / +104.0
     - 0
     - +9.6
     - 0
     - 0
     - 57,989
     - 9,562
   * - :doc:`eco2` (first script: JOIN_OFF straight from the register file to the join decision)
     - not committed (before df1de42)
     - ECO in metal, extracted
     - -92.4 / +104.0
     - -70,581
     - +9.5
     - none (incremental route)
     - 0
     - 57,989
     - 9,562
   * - :doc:`eco2` (a spare buffer after the JOIN_OFF register)
     - not committed (before df1de42)
     - ECO in metal, extracted
     - -65.8 / +104.0
     - -22,855
     - +9.5
     - none (incremental route)
     - 0
     - 57,989
     - 9,562
   * - :doc:`eco2` (the splitter's registered copy of JOIN_OFF; run of record)
     - ea85557
     - ECO in metal, sign-off
     - +58.0 / +104.0
     - 0
     - +9.5
     - none (incremental route)
     - 0
     - 57,989
     - 9,562
   * - :doc:`eco2-bench` (release 2.1's bench: JOIN_OFF where writes are built, test=link_drop mended)
     - 901b554
     - bench, mutants, coverage
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 48,172
     - not placed
   * - :doc:`rtl-freeze-2.2` (release 2.2: SRAM clock gates, inferred register bank gates; provisional outline)
     - bcae1ba
     - placement
     - +85.7 / +134.3
     - 0
     - not judged
     - not routed
     - not routed
     - 48,104
     - 8,090 (at the floorplan)
   * - :doc:`first-pass-2.2` (frozen outline, gates as tree nodes; whole sign-off)
     - 4651b4b
     - GDS, whole sign-off
     - +40.8 / +126.4
     - 0
     - +6.9
     - 0
     - 0
     - 53,922
     - 9,472
   * - :doc:`power-baseline` (release 2.1 rebuilt from 2bef2ee: sign-off power and its breakdown, idle power)
     - 2bef2ee
     - sign-off power
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 57,989
     - 9,562
   * - :doc:`gate-width-2.2` (clock gates of up to 32 bits, trial in the first outline)
     - 77d78cd
     - GDS, idle power, layout check
     - +46.9 / +57.9
     - 0
     - +9.7
     - 0
     - 0
     - 51,114
     - 8,908
   * - :doc:`second-pass-2.2` (freeze declared again, outline of 3,752 sites by 536 rows; whole sign-off)
     - c35e2e3
     - GDS, whole sign-off
     - +32.4 / +67.8
     - 0
     - +8.0
     - 0
     - 0
     - 51,289
     - 8,939
   * - :doc:`port-repair-2.2` (three port faults repaired, freeze declared again in the same outline; whole sign-off)
     - 08291fa
     - GDS, whole sign-off
     - +72.2 / +105.5
     - 0
     - +9.0
     - 0
     - 0
     - 51,245
     - 8,978
