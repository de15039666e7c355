Release 1.1 at 833 ps
=====================

Release 1.1's routed database was timed against the 1.2 GHz grade's constraints before any RTL change, to find every core_clk path that the shorter period breaks. Every single-cycle core_clk path loses 106.7 ps (110 ps of period less 3.3 ps of uncertainty), so every endpoint under +107 ps at 943 ps fails.

Method
------

The database is release 1.1's final layout, rebuilt from a clean checkout of commit 9099cee with ``make eco1`` (release 1.0's layout, then ECO 1 on it, 33 minutes on 8 threads). Its DEF, netlist and SPEF at both corners are byte for byte those of release 1.1's run of record. It was read by the router's timer with the constraints of commit 5e4a4cf (core_clk 833 ps, 25.0 ps setup uncertainty, west budgets of 541.5 ps, every crossing bounded at 833 ps) and its own extracted parasitics, with the clock tree as built and 5% OCV on cells and nets::

    make endpoints ENDPOINT_DB=RELEASE/build/eco1/layout/final.odb ENDPOINT_SPEF=RELEASE/build/eco1/layout/final_slow.spef ENDPOINT_MARGIN=30

where RELEASE is that checkout.

Read at 943 ps with release 1.1's own constraints, the same script gives release 1.1's recorded +21.1 ps, so the two timers agree.

Routed, at SS
-------------

The worst core_clk setup slack is -85.6 ps, with 84 endpoints in 15 groups below zero. Link and APB paths keep their slack, since their periods are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 6 30 23

   * - Start and end group
     - Endpoints
     - Worst (ps)
     - Levels
     - Cause read from the path
     - Remedy
   * - u_regs.counter to u_regs.counter
     - 30
     - -85.6
     - 22
     - The 32-bit increment of each statistics counter is one ripple of OR gates over the low bits (19 OR stages of about 32 ps) ahead of the top bit's select.
     - RTL: a registered carry, every counter alike
   * - u_scoreboard.tag_valid_q to u_scoreboard.alloc_index_q
     - 1
     - -49.5
     - 24
     - The free-index search over 96 tags is a priority chain of about 20 AO331, AO332 and OA331 cells, at about 32 ps each.
     - RTL: a registered next-free candidate, through the pipeline model
   * - u_scoreboard.alloc_index_q to u_scoreboard.alloc_index_q
     - 1
     - -41.6
     - 21
     - The same chain, entered from the index just allocated, which clears its valid bit in the search.
     - as above
   * - u_splitter.main_q to u_store.memory_data_q
     - 9
     - -36.2
     - 12
     - The beat-select control fans out through six buffer levels (48, 28 and 24 loads) to 256 data bits spread over the four store macros' inputs, with RVT buffers that the 943 ps flow chose on slack.
     - RTL and placement of the store's write data registers
   * - u_scoreboard.lookup_index_q to u_scoreboard.timeout_pending_q
     - 1
     - -27.3
     - 13
     - K2's decode of the looked-up index (fan-out 21) feeds a reduction over the tags into the time-out's pending flag.
     - RTL: K2, through the pipeline model
   * - u_scoreboard.lookup_index_q to u_scoreboard.tag_superseded_q
     - 24
     - -25.2
     - 16
     - The supersede compare: the decoded index (fan-out 17) and the range compare of every tag's position against the old and new tail meet in each tag's superseded bit.
     - RTL: K2, through the pipeline model
   * - u_scoreboard.replay_mark_last to u_reorder.replayed_q
     - 1
     - -17.9
     - 13
     - A 256-bit range mask of replayed descriptors, built from the mark and decoded into every bit in the same cycle.
     - RTL
   * - u_cpl_fifo.cq_tag to u_scoreboard.lookup_known_q
     - 1
     - -17.0
     - 14
     - K1 decodes the completion's tag into a 96-way select of the valid bits (fan-out 28 after buffering).
     - RTL
   * - u_scoreboard.lookup_index_q to u_store.tail_q
     - 1
     - -15.7
     - 17
     - K2's tail move, behind the same index decode.
     - RTL: K2
   * - u_scoreboard.lookup_index_q to u_scoreboard.proven_seq_q
     - 9
     - -8.9
     - 15
     - K2's covered descriptor, behind the same index decode.
     - RTL: K2
   * - u_window.u_table.u_macro to u_window.tr_addr
     - 1
     - -7.3
     - 12
     - Window-table read (218 ps access, early clock) into the 48-bit base add.
     - schedule and RTL
   * - u_ingress.count_q to u_window.u_table.u_macro
     - 2
     - -4.3
     - 11
     - Index select into the table's address pins, against the early table clock.
     - schedule and RTL
   * - u_scoreboard.lookup_pos_q to u_scoreboard.tag_superseded_q
     - 1
     - -3.8
     - 11
     - The supersede range compare.
     - RTL: K2
   * - u_scoreboard.lookup_index_q to u_scoreboard.prove_desc
     - 1
     - -3.4
     - 16
     - K2's covered descriptor.
     - RTL: K2
   * - u_reorder.head_q to u_reorder.head_q
     - 3
     - -1.9
     - 18
     - The retire loop: the 256:1 done select, the increment and the next-head select.
     - RTL within one cycle, and placement

Close to zero, and so to be watched after every change: the outbound FIFO's space flag (u_outbound.dw_space to u_store.head_q, +8.8 ps, 13 levels), the completion's sequence lookup (u_cpl_fifo.cq_tag to u_scoreboard.lookup_seq_q, +9.5 ps), the limit compare (u_window.lookup_index_q to u_window.tr_limit, +10.1 ps), and K2's release of the valid bits (+12.2 ps, 41 endpoints).

Many cells on these paths are RVT. The 943 ps flow moved every cell with slack to RVT for leakage, so part of each figure belongs to the flavour choice and would be repaired by the flow at 833 ps. The counters, the free-index search and the K2 decode are long chains of logic, which no flavour choice can close.

Placed, at SS
-------------

The folded RTL of commit 5e4a4cf was synthesized at 833 ps and placed in the released outline, with scan flops, clock gates, 5% OCV and the 833 ps uncertainty, with ideal clocks (``make place``). Synthesis gave 46,893 cells, 13,892 registers and 14,761 um2 of cell area before the scan swap and placement, with a worst slack of -66.6 ps before repair. Placed, the worst core_clk slack is +50.4 ps and link_clk's +139.2 ps. The groups under +110 ps:

.. list-table::
   :header-rows: 1

   * - Start and end group
     - Endpoints
     - Worst (ps)
     - Levels
   * - u_scoreboard.tag_valid_q to u_scoreboard.alloc_index_q
     - 1
     - +50.4
     - 24
   * - u_splitter.main_q to u_store.memory_data_q
     - 3
     - +59.8
     - 7
   * - u_epoch.tick_count_q to u_epoch.tick_count_q
     - 16
     - +66.3
     - 17
   * - u_scoreboard.lookup_pos_q to u_scoreboard.tag_superseded_q
     - 5
     - +69.2
     - 12
   * - u_regs.counter to u_regs.counter
     - 19
     - +76.6
     - 22
   * - u_scoreboard.tag_pos_q to u_scoreboard.tag_superseded_q
     - 1
     - +79.9
     - 9
   * - u_window.u_table.u_macro to u_window.tr_addr
     - 6
     - +88.2
     - 13
   * - u_window.u_table.u_macro to u_window.tr_limit
     - 1
     - +93.2
     - 14
   * - u_reorder.dd_valid to dd_valid
     - 1
     - +93.6
     - 2
   * - u_store.mode_q to u_store.hw_hdr
     - 1
     - +101.2
     - 13
   * - u_flush.flush_valid to u_store.open_pos_q
     - 1
     - +102.0
     - 16
   * - u_regs.access_address to u_regs.table_data_high
     - 22
     - +102.7
     - 12
   * - u_window.u_table.u_macro to u_window.line_partner_q
     - 2
     - +103.7
     - 12
   * - u_epoch.tick_count_q to u_epoch.age_tick
     - 1
     - +104.6
     - 15
   * - u_regs.tbl_index to u_window.tbl_rdata
     - 1
     - +107.0
     - 12

Placement is far kinder than the routed layout. The counters read +76.6 ps here and -85.6 ps routed, so placed slack under about +100 ps on a long chain is taken as a failure to come, and each RTL change aims at +100 ps or more at placement. The plan's figure of -42 ps placed for the free-index search assumed release 1.0's placement at 943 ps less 110 ps; synthesized at 833 ps, the chain maps to faster cells and places at +50.4 ps, but routes far worse.

Not run here: hold, which needs the tree built at 833 ps, and the shift mode, whose 10 ns clocks the change does not touch.
