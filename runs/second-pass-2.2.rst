Release 2.2's second full pass
==============================

The second pass was the pass of record until three faults seen at the ports were repaired in the RTL; the third pass, on the repaired RTL, replaces it (runs/port-repair-2.2.rst). The second pass took the RTL of the freeze declared again at commit c35e2e3 (the same RTL as the first pass, clock gates of up to 32 bits, runs/gate-width-2.2.rst) through ``make layout`` from an empty build folder in a clean clone of that commit, in the outline of 3,752 sites by 536 rows. The macro arrangement, pin sides and pin order are release 2.0's, with each pin moved along its edge with the outline. ``signoff run signoff/pascoite_ntb_lp.toml --record`` then ran in full on that build, and every own check ran there too::

    figures: bench_write_latency_ns=12.993 bench_link_throughput_pct=88.89 synth_cells=41187 die_area_um2=30076
    core_area_um2=29321 cell_area_um2=8938.5 wire_length_um=4.363e+05 power_mw=56.011 period_ns=0.833
    setup_slack_ns=0.032419 hold_slack_ns=0.007968 timed_endpoints=61980 exceptions=34 excepted_endpoints=7428
    max_delays_ns=16.833
    SIGNOFF PASS pascoite_ntb_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: the layout check (52.95% at the floorplan), the schedule, insertion and skew at SS and FF, the hold-buffer and Vt report, the spare checks and their failing cases, the scan shift through all eight chains, the idle power (43.54 mW), the four-state runs, the 36 random-start runs, the reset pairs, the window, counter and free-search proofs, the side-drain case, the SRAM clock gate checks with their four damaged wrappers, the gating report and the scan insertion's failing case.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core_clk / link_clk at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement (ideal clocks)
     - +46.4 / +133.3
     - not judged
     - 250 inferred gates' SE moved to scan_en
   * - clock tree
     - +28.2 / +72.0
     - +9.1
     - 2,929 hold cells; worst gate enable +66.2 ps
   * - global route
     - +28.9 / +83.3
     - +5.8
     - no overflow
   * - detailed route, extracted
     - +36.5 / +67.8
     - +8.4
     - 0 router violations
   * - sign-off
     - +32.4 (func SS, all clocks), +123.6 (shift SS)
     - +8.0 (func FF)
     - SIGNOFF PASS, 28 checks

The gates' enables were read on the tree stage's database with propagated clocks (``make endpoints ENDPOINT_DB=build/layout/cts.odb ENDPOINT_TREE=1``). The worst are the splitter's write gates, from its emitted flag, at +66.2 ps, and 16 gate enables lie under 100 ps. The worst core_clk path on the tree is the retire loop at +28.2 ps::

    worst count levels  start -> end
     28.2     1     13  u_reorder.head_next_q[*] -> u_reorder.head_done_q
     39.8    12     21  u_regs.cpl_timeout[*] -> u_epoch.tick_count_q[*]
     41.9    14      9  u_scoreboard.lookup_mark_pos_q[*] -> u_scoreboard.before_proof_q[*]

The schedule at zero offset on this placement keeps every offset (Specification, Skew schedule). On the routed layout every scheduled pin and group lies within 6.3 ps of its offset at SS and FF, the worst a dd_ register of the west port group at SS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - First pass (917 gates)
     - Second pass (250 gates)
   * - power_mw (limit 84.0)
     - 99.01
     - 60.71
     - 56.01
   * - internal, switching, leakage (mW)
     - 61.58, 6.61, 1.37
     - 23.50, 6.29, 1.46
     - 20.25, 4.91, 1.40
   * - clock tree, sequential, combinational, macro (mW)
     - 7.43, 15.84, 1.87, 73.87
     - 11.01, 8.83, 1.66, 39.20
     - 6.26, 8.86, 1.68, 39.21
   * - idle power (limit 45 mW)
     - 95.60
     - 47.32
     - 43.54
   * - idle clock group and registers (mW)
     - 7.48, 14.28
     - 9.47, 7.09
     - 5.63, 7.12
   * - standard-cell area with the spares (um2)
     - 9,561.8
     - 9,471.7
     - 8,938.5
   * - placed instances
     - 57,989
     - 53,922
     - 51,289
   * - cells after synthesis
     - 48,274
     - 41,960
     - 41,197
   * - clock gates (inferred, in the RTL)
     - 0, 92
     - 917, 106
     - 250, 106
   * - registers behind a gate
     - 4,223
     - 10,293
     - 10,293
   * - setup WNS, func SS (ps)
     - +63.3
     - +40.8
     - +32.4
   * - hold WNS, func FF (ps)
     - +7.0
     - +6.9
     - +8.0
   * - insertion core_clk, link_clk, apb_clk at SS (ps)
     - 216.0, 156.2, 73.3
     - 237.4, 151.6, 96.1
     - 224.3, 151.2, 94.4
   * - skew outside the schedule, core_clk at SS and FF (ps)
     - 16.4, 16.6
     - 19.9, 18.7
     - 21.2, 20.6
   * - hold buffers (share of standard-cell area)
     - 2.62%
     - 4.24%
     - 3.70% (330.6 um2 in 4,182 cells)
   * - SLVT share of cells
     - 4.4%
     - 4.4%
     - 5.5%
   * - static IR drop, worst rail
     - 2.12%
     - 2.25%
     - 1.77% (12.4 mV)
   * - die (um)
     - 209.304 x 150.120
     - 205.902 x 147.690
     - 204.768 x 146.880

The workload power falls from the first pass's 60.71 mW to 56.01 mW, all of it in the clock tree (11.01 to 6.26 mW), since the registers behind gates are the same. The idle power falls by 3.78 mW to 43.54 mW and meets its target. The hold buffers fall to 3.70% of the standard-cell area and the standard cells to 8,938.5 um2, 6.5% under release 2.1's. Setup at SS has 32.4 ps left, 8.4 ps less than on the first pass; the worst path on the tree is the retire loop.

.. image:: pictures/v22_routed.png
   :alt: routed layout of release 2.2's second pass

What was not run
----------------

The hand-off views, ``signoff run --release`` and further DRC seeds were not run, and the Specification's list of spare groups is still release 2.0's (this layout places 46 groups, 782 cells). These belong to closure once the outline has joined the limits.
