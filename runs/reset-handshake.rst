Reset handshake after the freeze
================================

The review of the counters' change and of the crossing FIFOs' shared reset handshake found that the handshake could restart both FIFOs every 5 ns after two resets a few nanoseconds apart (design review, T5). This is the one RTL change after release 2.0's freeze, commit 1e02d80, and its reason is that review finding and the failing case below. The layout and the sign-off were then run again in the frozen outline, with ``make signoff SIGNOFF_FLAGS=--record`` on commit 90683d6.

Cause
-----

The core side of ntb_crossing_reset (STOP, CLEAR, HOLD, START, RUN) sends core_run to the link side, and reads the link side's state (IDLE, STOPPED, RUN, STOPPING) back through a two-stage synchronizer. Nothing tied the state it read to the level of core_run that the state answered. The case that the review found was a link reset of 5.0 ns, 3.86 ns high, then a link reset of 0.97 ns, at 18 of 100 phase offsets across the 5 ns beat of the clocks (6 core_clk cycles, 5 link_clk cycles). Once started, the pattern repeats:

1. The core side in START reads a RUN that the link side sent for an earlier pulse of core_run, and enters RUN.
2. It then reads STOPPED and goes to STOP, but core_run stays high for a further cycle.
3. It reads a STOPPED that the link side had sent before it saw that cycle, and passes CLEAR and HOLD into START again.
4. The link side, in STOPPED with core_run high, spends one link_clk cycle in RUN and returns to STOPPED, clearing its pointer. lk_rx_ready is high, and the completion taken then is dropped.

At the exact 6:5 ratio the loop lasted for the whole 2 us of each trial. With a 100 ppm offset between the clocks it lasted 4.2 us. The review counted 7,560 completions taken on lk_rx after both resets had ended and then dropped. The two copies of the handshake before the shared module, as in release 1.x, do the same.

tests/cases/reset_pairs, written from the Specification after the review, then showed that the fault needs a link reset shorter than the four link_clk cycles that the Interface document asks for (Resets). Every pair of resets of the required length passed on the RTL before the change, as did resets held for 4.1 to 15 ns and a core and a link reset that overlap by up to 3.9 ns. The change was kept, because a reset glitch on the link side would otherwise stop both FIFOs for as long as the clocks keep their phase, and the cost is two 4-bit counters.

Fix
---

Each level of core_run is now held for at least 12 core_clk cycles, and the core side leaves STOP for CLEAR, or START for RUN or STOP, only once core_run has held its level that long (Specification, Reset handshake). The link side's answer to a change of core_run reaches the core side within four link_clk cycles (two synchronizer stages, one of them resolving late, and the state register) and three core_clk cycles, which is 6.5 ns at 1.2 GHz and 6.8 ns at 1.06 GHz. 12 cycles are 10.0 ns at 1.2 GHz. The state that the core side acts on therefore answers its present level, and both sides step through each reset once. The Specification also says now that a link reset takes the link state from RUN to IDLE in one step, and why a misread of that step is harmless (T6).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (first pass, 62fc0f4)
     - After the change (90683d6)
   * - reset pairs case, 9,000 single and paired resets
     - 861 cases fail, all ending in a short link reset (the damaged copy of make reset-pairs)
     - 0 fail, the core side enters RUN once in every case, at most 39.6 ns after the last release
   * - the review's sweep of 100 phase offsets
     - 18 offsets restart every 5 ns, 7,560 completions dropped
     - none
   * - instances after synthesis
     - 47,971 (14,595 registers), 14,993.9 um2
     - 48,274 (14,603 registers), 15,006.4 um2
   * - placed setup at SS, core_clk
     - +7.7 ps
     - -5.5 ps (one endpoint), against the freeze's bound of -42 ps
   * - routed setup at SS (router's extraction)
     - +41.2 ps core_clk, +88.7 ps link_clk
     - +40.9 ps core_clk, +114.7 ps link_clk
   * - routed hold at FF (router's extraction)
     - +8.1 ps
     - +7.8 ps (apb_clk), +10.1 ps core_clk
   * - standard cells placed and routed
     - 57,102, 9,479.3 um2
     - 56,483, 9,385.5 um2
   * - hold cells
     - 3,309, 256.4 um2, 2.70%
     - 2,922, 235.1 um2, 2.50%
   * - Vt mix
     - RVT 90.6%, LVT 5.6%, SLVT 3.8%
     - RVT 93.5%, LVT 3.9%, SLVT 2.6%
   * - global route
     - 12 gcell edges over the reduced capacity, all with free tracks
     - 6 gcell edges over the reduced capacity, all with free tracks
   * - bench
     - 17 of 17, 12.993 ns, 88.89%
     - 17 of 17, 12.993 ns, 88.89%

The eight registers add 303 instances at synthesis but only 12.5 um2. Synthesis maps the whole netlist for the 833 ps clock, and a change anywhere moves cells elsewhere. 48,274 instances are 0.6% over the estimate of about 48,000, with FLUSH_TAGS at 96. The outline is the frozen one, and this netlist gives 52.97% at the floorplan.

Mutants and coverage
--------------------

``make test`` on commit 1e02d80 passed lock, design, bench, mutants and coverage. The whole-design draw caught 29 of 30 (one set aside) and the control draw 16 of 20. The survivors are 12 (a counter's upper step inverted), 96 (a counter's upper flag held at reset) and 99 and 109 (the window table's access state without its core reset, and its release without waiting for the request), the same forms as in the first pass under new numbers, and 94, new in the handshake. Survivor 94 holds the match of START's arm in the completion FIFO's state select at 1 for its first statement, so that the core side goes to START from any state while core_run settles. Two forms of it were written into a copy of the RTL, the first statement of START's arm taken in every state, and the whole arm taken in every state, both in the completion FIFO's instance alone. ``tools/sim_reset_pairs.sh`` fails on each (392 failed cases on the first, with completions taken after the release lost). Its netlist form is not simulated directly. Lines are covered at 99.57% and branches at 98.60%. The lines that the bench leaves uncovered in ntb_crossing_reset.sv are HOLD's exit to STOP (lines 83 and 84) and the state select's default arm (lines 103 and 104).

Second full pass
----------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 90683d6, from an empty build folder, built the layout in the frozen outline and ended in the same verdict as the first pass::

    PASS  slack        42 of 42 items passed
    PASS  crossings    13 of 13 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pascoite_ntb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (62fc0f4)
     - Second pass (90683d6)
   * - setup, func mode, SS / TT / FF
     - +57.9 / +131.7 / +164.2 ps
     - +41.8 / +117.7 / +155.4 ps
   * - hold, func mode, SS / TT / FF
     - +23.9 / +15.0 / +7.7 ps
     - +31.3 / +15.3 / +8.3 ps
   * - shift mode, setup at SS and hold at FF
     - +114.5 ps, +7.7 ps
     - +132.6 ps, +8.3 ps
   * - static IR drop, VDD / VSS
     - 2.21% / 2.12%
     - 2.24% / 2.71% (VSS at the store's data registers, x 106 um, y 64 um)
   * - wire, vias
     - 462,933 um, 595,331
     - 465,051 um, 588,603
   * - utilization of the core
     - 56.3%
     - 56.0%
   * - power in the workload (estimate)
     - 98.9 mW
     - 98.8 mW
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
   * - skew schedule, worst distance from an offset
     - 9.7 ps (outbound FIFO lane 0's write clock, SS)
     - 6.9 ps (reorder buffer clock, SS)
   * - insertion at SS (core, link, apb)
     - 220.7, 156.1, 75.8 ps
     - 219.3, 152.9, 70.5 ps
   * - skew outside the schedule at SS / FF (core)
     - 25.2 / 18.7 ps
     - 19.9 / 14.5 ps
   * - scan chains on the routed netlist
     - eight, 14,546 flops
     - eight, 14,554 flops (five of 2,101, 2,102, 1,859 and 88)

The own checks that followed passed, but for one. The reset pairs check failed in this run because its damaged copy's patch no longer applied after a comment in ntb_crossing_reset.sv was corrected (commit ec51f59), so the case never ran on the damaged copy. The patch was written again against the present module in commit feccdbb, and ``make reset-pairs`` then passed on the RTL and failed as it must on the damaged copy. Synthesis of the commented RTL gives a netlist identical to the one laid out here, so the layout was not run again.
