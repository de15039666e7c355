Statistics counters at 833 ps
=============================

Release 1.1's routed database, timed against the 833 ps constraints at SS with 5% OCV, failed worst on the seven statistics counters of the register file. 30 of their endpoints were negative, down to -85.6 ps, on paths of 20 to 25 cells. The counters were changed in the RTL (commit 6990e55), and the two crossing FIFOs' reset handshake was made one module in the same series (commit 9e550d5). A counter was then made a module of its own, ntb_counter (commit a26524f), so that its RTL could be proved.

Cause
-----

Each counter was a single 32-bit increment with an enable. Synthesis built the carry as a ripple chain of OR gates, so a counter's top bit waited on every bit below it. At 943 ps this chain had about +30 ps routed, and at 833 ps every single-cycle path loses about 107 ps. Routed, at 833 ps (release 1.1's database)::

    -85.6  22  u_regs.counter[4][2] -> u_regs.counter[4][31]
    -76.7  25  u_regs.counter[1][4] -> u_regs.counter[1][31]
    -67.9  22  u_regs.counter[3][3] -> u_regs.counter[3][29]

The same RTL placed at 833 ps (commit b9c99b6, ``make place`` and flow/endpoint_table.tcl) gives +76.6 ps on 19 endpoints below +110 ps. Its worst path runs the carry from bit 1 to bit 31::

    Startpoint: u_regs.counter[1][1]$_SDFFE_PP0P_
    Endpoint: u_regs.counter[1][31]$_SDFFE_PP0P_
     5   74.3   74.3 v u_regs.counter[1][1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1   47.4  121.7 v _065092_/Y (OR5x1_ASAP7_75t_SL)
     3   16.7  138.4 ^ _065093_/Y (NOR2x1_ASAP7_75t_SL)
    ...  an AND4, a NAND2 and fifteen OR2 and OR3 cells of the carry
     2   31.2  630.8 v _065202_/Y (OR3x1_ASAP7_75t_SL)
     1   34.6  665.3 ^ _065206_/Y (XNOR2x2_ASAP7_75t_L)
     1   24.5  689.9 ^ _065207_/Y (AO22x1_ASAP7_75t_L)
                76.6   slack (MET)

Routing took 162 ps from this group in release 1.1, so a placed slack of +150 ps or more was set as the aim.

Fix
---

Each counter now steps in eight 4-bit segments (Specification, Registers and counters). Segment 0 steps on every event. Segment 1 steps on an event while a registered flag says segment 0 is all ones. Each higher segment also needs a flag registered from the counter in every cycle, which says that the segments between are all ones. That flag lags by a cycle, but it can differ from the counter only in the cycle after segment 0 has wrapped, when the first flag is clear. The carry into any segment is therefore the event and at most two registered bits, and no carry is ever pending. The counter holds the value of a plain 32-bit counter in every cycle, so every read, and the time it takes, is as before.

The first attempts showed why the flags must be so few. Synthesis builds the AND of an event with a wider condition as a chain that starts at the event, and the event comes from another unit's register, 110 to 180 ps away by the first gate. Every form in which an event met more than one flag, or a wide compare, kept the event at the head of a long chain:

.. list-table::
   :header-rows: 1

   * - Form
     - Worst counter endpoint, placed
     - Path
   * - single 32-bit increment (release 1.1)
     - +76.6 ps
     - counter[1][1] to counter[1][31], 22 cells
   * - four 8-bit segments, a flag for each, carry through the flags below
     - +93.6 ps
     - u_epoch.ev_link_drop to counter[6][31], 13 cells
   * - four 8-bit segments, a flag for all bits below each
     - +113.7 ps
     - u_scoreboard.ev_timeout to counter[5][31], 11 cells
   * - eight 4-bit segments, a flag for all bits below each, set by a compare of up to 28 bits
     - +126.0 ps
     - u_ingress.ev_line to the flag of segment 7, 10 cells
   * - eight 4-bit segments, a flag for each, carry through the flags below
     - +112.5 ps
     - u_reorder.dd_valid to counter[3][31], 16 cells
   * - eight 4-bit segments, one flag for segment 0 and a late flag for the segments between (chosen)
     - +245.3 ps
     - u_core_reset to a late flag, 12 cells; counter bits +259.2 ps

The worst path to a counter bit now passes the event, the AND with the flags and the 4-bit carry::

    Startpoint: u_reorder.dd_valid$_SDFF_PP0_
    Endpoint: u_regs.counter[3][11]$_SDFFE_PP0P_
     2   62.8   62.8 v u_reorder.dd_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     4   45.2  107.9 ^ _063480_/Y (INVx2_ASAP7_75t_L)
     5   63.5  171.5 v _063481_/Y (INVx1_ASAP7_75t_R)
    14   86.4  257.9 v _063492_/Y (OR2x2_ASAP7_75t_R)
    ...
     1   62.3  515.5 v _063521_/Y (AO33x2_ASAP7_75t_R)
               259.2   slack (MET)

No timed path runs from counter[1][1] to counter[1][31] any more.

Results
-------

Both columns are ``make place`` at 833 ps (SS, ideal clocks, placement parasitics) and flow/endpoint_table.tcl, before on commit b9c99b6 and after on commit 9e550d5. Cells and registers are those of build/synth/synth_results.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst counter endpoint (counter bits and their flags)
     - +76.6 ps, 22 cells
     - +245.3 ps (flags), +259.2 ps (counter bits)
   * - counter endpoints below +110 ps
     - 19
     - 0
   * - longest carry
     - 31 bits
     - 4 bits
   * - other paths from or to u_regs
     - access_address to table_data_high +102.7 ps, tbl_index to the window unit +107.0 ps
     - table_data_high +191.3 ps, tbl_index to the window unit +126.0 ps
   * - core_clk WNS of the block
     - +50.4 ps (scoreboard free-index search)
     - +43.7 ps (u_epoch.tick_count_q)
   * - cells after synthesis
     - 46,893
     - 46,644
   * - registers
     - 13,892
     - 13,941 (49 flags)
   * - area after synthesis (um2)
     - 14,761.4
     - 14,767.8

The block's worst endpoints lie outside the register file in both runs. They move between placements of different netlists (the epoch unit's tick counter went from +66.3 to +43.7 ps, the scoreboard's search from +50.4 to +46.5 ps) and are the subject of other changes.

``make equiv`` proves the placed netlist equal to the RTL. The bench passes every run (``signoff run signoff/pascoite_ntb_1200.toml --only design,bench``), with a write latency of 12.154 ns and 88.89% link throughput. ``signoff run signoff/pascoite_ntb_1200.toml --only design,bench,mutants,coverage`` on commit 9e550d5 passes all four checks: 30 of 30 mutants caught over all modules (one more proved equivalent, one set aside), 18 of 20 in control logic, and 99.5% of lines and 98.7% of branches covered. The two control survivors are the window table's (ntb_window.sv lines 127 and 148), which ``make window-mutants`` proves equal at the ports. No mutant of this draw lies in the counters.

Proof of the counter
--------------------

No bench run reaches the carries into the upper segments (segment 7 first steps at the 2^24th event) or the wrap at 2^32. ``make counter-proof`` (tests/cases/counter_segments) therefore places rtl/ntb_counter.sv beside a plain 32-bit counter on the same count and reset, and proves by k-induction (sby, smtbmc with Yices) that both hold the same value in every cycle after the first reset. The counter's own assertions on its two kinds of flag are proved with it. The induction closes at depth 2, so the proof holds in every reachable state. The script also writes two damaged copies of the counter into build/counter_proof and fails unless the RTL gives PASS and each copy gives FAIL:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Time
     - First failing assertion
   * - rtl/ntb_counter.sv
     - PASS
     - 1.3 s
     - none
   * - upper_flag_removed (segments 2 to 7 step without their flag)
     - FAIL
     - 1.2 s
     - value_exact, at the 16th count after reset
   * - low_flag_late (the flag of segment 0 is set as the segment wraps)
     - FAIL
     - 1.2 s
     - low_full_exact, at the 15th count after reset

An upper flag registered one cycle later still is not a fault, so it is not among the damaged copies. The segments that the flag covers change only when segment 0 wraps, 16 counts apart, and the proof passes on such a copy as well.

Moving the counter into a module changed no logic. The register file of commit a26524f was proved equal at every port to that of commit e783c9d, from an all-zero start with every input free, the core reset included (sby with abc pdr on a miter, 46 s). Synthesis gives the same 46,644 cells, 13,941 registers and 14,767.8 um2, and ``make equiv`` proves the placed netlist of commit a26524f equal to the RTL (38 s). The bench passes all 17 items on commit a26524f (``signoff run signoff/pascoite_ntb_1200.toml --only design,bench --out build/signoff/bench``), with a write latency of 12.154 ns and 88.89% link throughput. The counters' registers are now u_regs.g_counter[N].u_counter.value, low_full and g_upper[K].upper_full, and no file of the sign-off configuration, flow/ or tools/ names them.

Placed again at 833 ps, the same netlist gives other slacks. The worst counter endpoint is now a late flag at +86.4 ps, against +245.3 ps before, and the block's core_clk WNS is +10.4 ps (u_cpl_fifo.cq_tag to u_scoreboard.lookup_pos_q) against +43.7 ps. The flag's path is the one named under Fix, the core reset through its select and three buffers into a chain of six OR5 cells that synthesis builds for the 24-bit AND and its synchronous reset. The chain is the same in both netlists, so the 159 ps lie in placement and sizing. Counter bits have +226.9 ps, against +259.2 ps.

Reset handshake
---------------

The outbound and completion FIFOs each held their own copy of the reset handshake: the core side's five states, the link side's Gray-coded state, and the two synchronizers between them. ntb_crossing_reset now holds it once. The outbound FIFOs set LINK_FINISH, so that their link side finishes the TLP it is presenting in STOPPING before it clears. The completion FIFO's link side goes from RUN to STOPPED at once, as before. The crossing rows of the sign-off configuration name u_outbound.u_crossing_reset and u_cpl_fifo.u_crossing_reset, whose core_run and link_state registers stand under those names in build/synth/pascoite_ntb.v and build/layout/place.v. tests/cases/late_link_stop now patches the new module for the outbound FIFOs alone, and test=link_drop +seed=16 still fails on it with the expected message while the other eleven runs pass. Four branches of the handshake are not reached by the bench (coverage/uncovered.txt): one of HOLD's, START's exit to STOP, the core side's default state and the link side's IDLE with core_run high.

Each FIFO was compared with its RTL before the change by structural equivalence (Yosys, equiv_simple). All 9,544 points of ntb_outbound are proven. In ntb_cpl_fifo 1,180 of 1,183 are proven, and the other three (the link state's two bits and the link-side clear) differ only in link state 10, which that FIFO never enters after a link reset. ``duplicates`` before the change paired ntb_cpl_fifo.sv lines 35 to 58 with ntb_outbound.sv lines 54 to 77 and eleven more runs, the same text. After it, the two files share only the Gray-code functions of their pointers, alike in shape with other names.

Not checked
-----------

No clock tree, routing or extraction was run, so the routed slack of the counters at 833 ps is not measured, nor hold. The crossing check of the sign-off command needs a layout and was not run; only the register names were checked. The structural comparison of the FIFOs and the proof that the register file kept its logic through the move ran outside the repository. The late flag's +86.4 ps misses the placed aim of +150 ps, and no routing was run on it.
