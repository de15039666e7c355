Scoreboard and completion path at 833 ps
========================================

Release 1.1's routed database, timed against the 833 ps constraints at SS with 5% OCV, failed eleven core_clk endpoint groups in the scoreboard, the completion path and the retire loop. The RTL of these units was changed at each cause, the pipeline model first, and the placed design at 833 ps was timed again with the endpoint table of the flow.

Causes
------

The free-index search was written as a loop from the highest index down, which synthesis built as a chain of 24 AND-OR cells, one for each few indices, in the placed design of release 1.1's RTL at 833 ps::

    u_scoreboard.tag_valid_q[89]  -> u_scoreboard.alloc_index_q[1]   slack +50.4 placed, 24 levels
      _067392_ AO332x1 136.4, _067396_ AO331x1 178.0, _067397_ AO332x1 207.0, ... _067421_ AO331x1 699.0, OA22x2 733.2

K2 read the tag's valid and superseded bits again through a decode of lookup_index_q and a 96:1 select, and the decision that followed (matched, act) drove the tail, the supersede marks, the proven sequence, the done report, the flush data and the time-out. Every failing group that starts at lookup_index_q runs through this select::

    u_scoreboard.lookup_index_q[0] -> u_store.tail_q[3]               slack +117.8 placed, -15.7 routed, 17 levels
      INVx2, AND2x2 (fanout 9), INVx4 (12), OR2x2 (8), OA332x1, OA331x1, AO21x1, AO331x1, AOI21x1, AO221x1, AND3x2,
      AND4x1, AND2x4, INVx5, BUFx6f (22), AND2x2, AO32x1

The supersede marks compared all 96 read positions with the proven one and set the bits in the same cycle. The compare is a 10-bit borrow chain behind a buffer tree of 87 loads::

    u_scoreboard.lookup_pos_q[1]  -> u_scoreboard.tag_superseded_q[36] slack +69.2 placed, 12 levels
      rebuffer1329 BUFx6f (44) 112.4, rebuffer4951 BUFx6f (43) 179.8, AO32x1 264.7, OA332x1 334.0, 406.1, 473.5,
      AO21x1 514.6, MAJx2 563.6, FAx1 634.0, OR3x1 681.3, AOI21x1 695.8

K1 compared the tag with FLUSH_TAGS and selected index 0 for a tag outside the table before the 96:1 select of the valid bit (u_cpl_fifo.cq_tag to u_scoreboard.lookup_known_q, -17.0 ps routed, 14 levels). The time-out took a decode of lookup_index_q for the completion in K2 into its 96-input OR (-27.3 ps routed, 13 levels, of which the decode and its buffers took 233 ps at placement). The replay mark compared every ID with the first and last ID in the cycle that applied it (u_scoreboard.replay_mark_last to u_reorder.replayed_q, -17.9 ps routed, 13 levels). The retire loop ran from head_q through the 256:1 select of the done bit, the retire decision with its fanout and the increment back into head_q (-1.9 ps routed, 18 levels).

Changes
-------

The pipeline model took the two protocol changes first (model/pipeline.m, Specification, Protocol models). It now allocates from a registered candidate, searched from the valid vector at the start of the cycle without the candidate taken in that cycle, and lets K2 act on the entry as K1 read it, with supersede marks that land a cycle after the proof. It passes with 88,948 states and 509,554 rules in 4 to 5 s (66,844 states in 2 s before), the message model being unchanged at 143,322 states. Two wrong variants fail at once:

.. list-table::
   :header-rows: 1

   * - Variant
     - Failure
   * - the next candidate searched from the valid vector alone (CANDIDATE_EXCLUDES_TAKEN false)
     - invariant "the candidate is free" after 27 states. The flush read that took index 0 leaves it free in the vector the search reads, so index 0 is offered again.
   * - K2 trusts the superseded bit read in K1, without the tail check (K2_CHECKS_TAIL false)
     - "tail passed an entry that was never written" after 1,930 states. Reads at positions 6 and 7 are outstanding, 7 completes and marks 6 while the completion of 6 sits in K1, and the completion of 6 then moves the tail back from 0 to 7.

The RTL changes, each at one cause:

- The search has two levels, the lowest free index of each group of eight and then the lowest group with one, and the offer is also held as a one-hot group and member, so leaving it out of the next search and writing its entry need no decode. The offer is the same index as before in every cycle.
- K1 reads the valid and superseded bits through a 128-entry view of the table that is empty past FLUSH_TAGS, so the table compare and the index select are gone, and folds a release by K2 in the same cycle into the valid bit. It registers the index also as a one-hot group and member, which K2 uses for the release and the time-out. K2 no longer selects from the table.
- K2 compares the read with the tail alone (a read always lies before the head), and an assertion keeps the full tail-to-head check on every proof. The 96 position compares are registered, from a copy of the position that keeps their load off the act path, and set the superseded bits a cycle later.
- The time-out takes the age limit from bits 4 and 0 of the age, the only age of 0 to 17 with both set.
- The reorder buffer decodes a replay mark into half-ID compares in the cycle after it arrives and applies it in the next. No proof can come between, since the replay has not sent a flush read.
- The retire loop keeps the head's done bit in head_done_q and the ID after the head in head_next_q. The loop itself runs from head_done_q through the retire decision, and the 256:1 select runs from head_next_q into head_done_q, no longer a path from a register to itself. It is still one cycle, and an assertion checks head_done_q against the done vector.

Every cycle count and port behaviour stays. tests/cases/free_search/prove.py takes the search function from the RTL and proves it, with Yosys's SAT solver, equal to the old loop for every valid vector, with its one-hot group and member equal to the decoded index. It also proves the half-ID form of the replay mark equal to the per-ID compare for every first and last ID. Both take about 4 s together, and a copy with one mask bound changed fails each. With every index free the offer is therefore index 0, as the locked bench's core_reset case requires.

Results
-------

Endpoint groups by end register at SS with ideal clocks, worst slack in ps with logic levels in parentheses. Placed is the flow's placement of each netlist at 833 ps (make place, flow/endpoint_table.tcl). Netlist is the synthesized netlist alone, timed without wires, which leaves out the placement's own choice of cells. Routed is release 1.1's database. A dash marks a group that does not exist on that side.

.. list-table::
   :header-rows: 1

   * - End group
     - Routed before
     - Placed before
     - Placed after
     - Netlist before
     - Netlist after
   * - alloc_index_q
     - -49.5 (24)
     - +50.4 (24)
     - +110.0 (16)
     - +74.8 (25)
     - +170.0 (16)
   * - alloc_member_q
     - \-
     - \-
     - +116.2 (18)
     - \-
     - +149.7 (17)
   * - alloc_ready
     - +18.7 (13)
     - +148.6 (13)
     - +127.5 (13)
     - +298.2 (12)
     - +209.8 (12)
   * - timeout_pending_q
     - -27.3 (13)
     - +146.7 (14)
     - +143.0 (13)
     - +211.7 (10)
     - +230.1 (10)
   * - tag_superseded_q
     - -25.2 (16)
     - +69.2 (12)
     - +129.0 (12)
     - +152.4 (18)
     - +241.0 (13)
   * - before_proof_q
     - \-
     - \-
     - +93.7 (8)
     - \-
     - +270.3 (9)
   * - u_reorder.replayed_q
     - -17.9 (13)
     - +112.5 (12)
     - +190.6 (10)
     - +148.3 (14)
     - +237.0 (5)
   * - lookup_known_q
     - -17.0 (14)
     - +156.7 (11)
     - +170.3 (11)
     - +236.4 (9)
     - +185.9 (12)
   * - lookup_pos_q, lookup_seq_q
     - +9.5 (13)
     - +126.1 (11)
     - +32.8 (13)
     - +209.3 (10)
     - +173.9 (12)
   * - lookup_mark_pos_q
     - \-
     - \-
     - +54.4 (12)
     - \-
     - +173.9 (12)
   * - u_store.tail_q
     - -15.7 (17)
     - +117.8 (17)
     - +87.9 (14)
     - +149.3 (18)
     - +206.2 (15)
   * - proven_seq_q
     - -8.9 (15)
     - +140.3 (16)
     - +62.0 (9)
     - +145.3 (16)
     - +163.0 (17)
   * - prove_desc
     - -3.4 (16)
     - +142.8 (14)
     - +69.8 (9)
     - +168.2 (18)
     - +168.4 (17)
   * - u_reorder.head_q
     - -1.9 (18)
     - +244.8 (16)
     - over +260
     - +192.4 (14)
     - +332.0 (6)
   * - u_reorder.head_done_q
     - \-
     - \-
     - +101.2 (13)
     - \-
     - +183.6 (11)

The search lost eight levels and the K2 decision lost its table select, so no path starts at lookup_index_q any more. Without wires every group that failed gains except K1, which lost 35 to 51 ps because it now also reads the superseded bit and feeds the position's copy. alloc_ready, which now ends the two-level search, lost 88 ps and keeps +209.8 ps. Its placed figures are the weakest after the change, from +32.8 ps (cq_tag to lookup_seq_q, 13 levels) to +54.4 ps.

Placed slack follows the levels only loosely. The placement stage moves cells with slack to RVT and repairs slew and capacitance alone, so a shortened path settles near what that recovery leaves, and a register placed far from its loads keeps a weak driver. The path from lookup_seq_q[3] to proven_seq_q[4] is 9 cells, and 435 ps of it are the register and two inverters, all RVT, driving 11 to 21 fF. A netlist that differed from this one only in how the retire mask is written placed the search at +63.3 to +87.5 ps, the K1 selects at +55.8 to +92.9 ps, proven_seq_q at +163.4 ps and prove_desc at +144.6 ps, so these placed figures move by 40 to 100 ps between netlists that differ in one line. Two further runs were tried and dropped: the compares from lookup_pos_q without the copy left the act path at +82 ps, and reading the position and sequence number in K2 through the one-hot index left the compares at +28 ps and added 1,100 cells.

Synthesis counts 47,311 cells and 14,115 registers, against 46,893 and 13,892 before (223 registers: 96 compare results, 10 for the position's copy, 40 one-hot index registers, 66 for the replay mark, 9 in the retire loop and 2 flags). The locked bench passes all 17 runs (signoff run --only design,bench), with the write latency at 12.154 ns and link throughput at 88.89%. The run with mutants and coverage (--only design,bench,mutants,coverage) caught 30 of 30 mutants drawn over all modules and 18 of 20 in control logic. The two survivors are window-table mutants 96 and 108, which the second mutant record (:doc:`mutants-second`) shows to change no port, and none lies in the scoreboard or the reorder buffer. Lines are covered at 99.1% (1,357 of 1,369) and branches at 98.0% (544 of 555), with nothing uncovered in these two modules.

Not checked
-----------

No clock tree or routing was run on the new RTL, so the routed figures after the change are not known, and neither are hold or the SLVT share. The skew schedule's retire-loop group does not name head_done_q and head_next_q. Their offset is 0 like the group's, so the schedule's figures are unchanged. Equivalence, the four-state run and the random-start runs were not run. The K1 selects from cq_tag are the weakest groups after the change. Reading the superseded bit in K2 through the one-hot index, or a register for the completion ahead of K1, would take load off them, and neither was tried.
