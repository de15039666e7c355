Design review
=============

The plan was reviewed twice against the requirements before design work. Each finding below was shown with a concrete failing case, and the plan was changed. R1 to R12 come from the first review and R13 to R17 from the second. R29 to R34 come from the review of release 1.1's traffic class and No Snoop fields, which was made from the requirements, the Specification and the change before the RTL patch. S1 to S4 come from the review of the 1.2 GHz grade's plan, made from the requirements and the plan before any change for the grade. T1 to T4 come from the review of the scoreboard and completion-path change at 833 ps, made from the requirements, the Specification and the change. T5 and T6 come from the review of the counters' change and of the crossing FIFOs' shared reset handshake. T7 and T8 come from the review of the write-path change, and T9 to T11 from the review of the reset handshake's change after the freeze, made the same way. P1 to P4 come from the review of the spare cell plan of release 2.0, made from the requirements and the plan. E1 to E6 come from the review of ECO 2's plan (release 2.1), made from the requirements, the Specification and the plan before the patch, and E7 to E9 were found while the change was made. H1 to H3 come from the review of release 2.2's plan for clock gating, made by reading it against the requirements, the whole plan and the power breakdown of release 2.0's layout. That review found no serious fault with a failing case, and made three points of the plan explicit. Bench runs are named test=NAME, and the bench's file list is in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - A 64-line descriptor with cw_be = 0x0F0F0F0F on every beat needs 1,025 store entries against 512. Its only flush waits behind a write that never enters the full store, and cw_ready stays low.
     - An intermediate flush read every N = 128 entries. Only a flush after a descriptor's last write can mark it done.
     - test=traffic (the sparse descriptor, then one larger than the store and a full one). Pipeline model, store smaller than a descriptor, no intermediate flush fails.
   * - R2
     - high
     - A header cycle per write and a flush cycle per descriptor give 8 beats in 10 cycles. The single-port store needs 10 cycles per 256 B descriptor.
     - Header beside the first data beat. Header and flush entries through a side buffer into the other store pair.
     - test=workload with 1, 4 and 16 writes per descriptor, link_throughput_pct at least 88.89.
   * - R3
     - high
     - Flushes FA, FB, FC. FB completes first and the tail passes FA. FA's completion then compares as lying beyond C's last write, and C is reported before FC completes.
     - A completion acts only when its read lies between tail and head, otherwise it releases its tag.
     - test=reorder. Message and pipeline models, acting outside tail..head fails.
   * - R4
     - high
     - A reset of one side of a crossing leaves the other side's pointer or request toggle out of step. lk_up falls inside an open write, whose header then takes the replay's payload.
     - Each crossing is reset as one unit. Four-phase register handshake. FIFO entries carry the epoch.
     - test=core_reset, test=link_reset, test=apb_reset, test=link_drop. Pipeline model, a replay that stops at the open write fails.
   * - R5
     - high
     - After a drop, a new descriptor takes the freed tag index. The old epoch's completion matches it and reports writes that a second drop loses.
     - 10-bit tags with the epoch in bits 9:7. An epoch value is not reused within CPL_TIMEOUT of leaving it.
     - test=link_drop. Message model, early epoch reuse fails.
   * - R6
     - high
     - ASAP7's scan flops have no reset pin, and a synchronizer stage on a chain pulses the reset during shift.
     - Synchronous resets from the synchronizer. Only its flops are asynchronous and off the chains. Bypass in scan_mode.
     - Chain listing script, gate-level shift simulation, shift-mode timing at FF.
   * - R7
     - medium
     - A descriptor whose last line misses every window issues no flush, and the retire head stops.
     - An errored line still carries the descriptor's end, and the final flush is issued.
     - test=window_errors.
   * - R8
     - medium
     - A 4-line descriptor into an idle block sends its first line after about 18 ns against 15.43 ns.
     - Lines are joined only while the link side has a TLP queued. The header is written with the closing beat.
     - test=workload, write_latency_ns over 16 or more phases.
   * - R9
     - medium
     - The first round-trip bound left out the flush interval and the FIFO backlog, and 32 tags cap 256 B descriptors near 240 ns.
     - N, the round-trip limit and the FLUSH_TAGS floor are derived together in the Specification.
     - test=workload with the partner at the round-trip limit, test=traffic above it.
   * - R10
     - medium
     - A reorder SRAM clock at +60 ps exceeds the insertion limit and costs hold buffers on 74 inputs.
     - Reorder SRAM clock at 0 ps, because the loop has about 200 ps of slack.
     - Clock tree run, timing to the reorder SRAM address at SS and FF.
   * - R11
     - medium
     - Delay cells on leaf nets cannot make an SRAM clock pin 60 ps early.
     - Early pins hang on a tree node found by query, at least their offset ahead of the leaf mean, then trimmed.
     - Schedule comparison after clock tree synthesis and after routing.
   * - R12
     - medium
     - A record write and a retire read want the reorder SRAM in the same cycle.
     - The write wins and nothing retires in that cycle. The read data is taken as lost after a write.
     - test=traffic, test=reorder. Pipeline model, read data kept over a write fails.
   * - R13
     - high
     - A flush time-out frees the tag in the same epoch and never re-issues the read. The late completion proves later writes through a reused index, or a lone descriptor is never reported.
     - A time-out is handled as a link drop. The epoch advances and the store replays from its tail with a fresh tag. This holds for a superseded read too, whose late completion would otherwise match the next read under its index.
     - test=timeout, test=tags. Message model, a time-out that only releases its tag fails.
   * - R14
     - high
     - After core_rst_n alone, completions of reads issued before the reset carry the same epoch and prove new writes.
     - Ingress closed and every completion dropped for a quiet time after release, which ends one programmed CPL_TIMEOUT after CTRL.ENABLE is set (see R24).
     - test=core_reset. Message model, no quiet time fails.
   * - R15
     - high
     - core_rst_n alone cuts a TLP off on the live link port.
     - The link side finishes the TLP it has started before it acknowledges the clear. Its payload is complete, because the header follows the payload.
     - test=core_reset.
   * - R16
     - high
     - A late completion passes the tail..head check after the store wraps and frees unproven entries.
     - When a completion moves the tail, every outstanding tag it passes is marked superseded, and a superseded tag only releases.
     - test=reorder, test=tags. Message model, no supersede marking fails.
   * - R17
     - medium
     - An asynchronous reset assertion reaches cw_ready and every synchronous reset untimed.
     - The synchronizer also synchronizes assertion. Two flops with asynchronous clear, then two plain flops that drive the resets and the registered ready outputs.
     - The four-state run (tools/sim_four_state.sh), the sign-off crossing check, test=core_reset and test=link_reset with resets near a clock edge.
   * - R18
     - high
     - A line with byte enables 0xE then 0xF in adjacent DWs is sent as one write of three or more DWs whose first DW enables are 1110b but whose last DW enables are, for example, 0110b. PCIe allows partial enables in such a write only where they are contiguous with the data between the first and last DW, so the controller receives a malformed TLP.
     - A partial DW starts a write of two or more DWs only with enables 1000b, 1100b or 1110b, and ends one only with 0001b, 0011b or 0111b. Any other partial DW is sent as a 1-DW write of its own.
     - test=traffic, which rotates such patterns through every DW position and checks every write against the rule.
   * - R19
     - medium
     - From random register values, the RTL's assertions run before any reset has reached the domain, because the reset synchronizer's plain stages can read 1 for three edges (u_splitter.emitted_from_dw_0 fires at time 0).
     - Every assertion also waits for its domain's reset-seen flag, set once the synchronizer's last three stages have been 0 together. Only assertions read the flag, so synthesis removes it and the netlist is unchanged.
     - tools/sim_random_start.sh, every bench run from three random starts with assertions on.
   * - R20
     - medium
     - test=link_drop +seed=16 in four-state: the link drops during a replay, and the link side still offers a flush read of the old epoch 7 cycles later. The reference model dated the epoch from that read and rejected the next epoch change, which the block made correctly.
     - The model gives each epoch change a drop cause of its own, dated from the read's first offer.
     - test=link_drop +seed=16 in both simulators, in tools/sim_four_state.sh.
   * - R21
     - medium
     - test=mixed +seed=19: a TLP first offered 4 cycles after lk_up fell and held by a stalling partner until cycle 31 failed the bench's 24-cycle rule, which counted from the transfer.
     - The bench judges the lk_up and core-reset start rules at the TLP's first offer, since the Interface document holds the outputs while valid is 1 and ready is 0.
     - test=mixed +seed=19.
   * - R22
     - medium
     - test=window_errors +seed=17: the window-size sweep wrote table index 128, which the block maps to window 0, while the reference model's out-of-range write depended on the simulator.
     - The sweep writes windows 16, 32 and 64 only.
     - test=window_errors +seed=17.
   * - R23
     - medium
     - The two simulators took different stimulus paths: the order in which a call's arguments are evaluated, lk_up set at a core_clk edge, random streams shared by processes on one edge, polling on the edge, and an untaken conditional arm evaluated.
     - One draw per statement, lk_up set with a nonblocking assignment, separate streams for the partner's ready and receive sides, polling after the edge, and late completions released in the transmit process.
     - Every bench run gives the same port trace in both simulators.
   * - R24
     - high
     - A partner answers flush reads after 10 us with CPL_TIMEOUT programmed to 1024 (15.4 us). After core_rst_n alone, the quiet time of one reset-value time-out (4096 cycles) ends, the block is enabled, and the completion of a read issued before the reset arrives under the tag of the new run's first flush read and reports that descriptor before its write has landed.
     - The quiet time counts 17 ticks of the time-out counter while CTRL.ENABLE is 1, so it lasts one programmed time-out from the enable, and CPL_TIMEOUT is written before CTRL.ENABLE. A quiet time of the largest time-out (about 1 ms) and a CPL_TIMEOUT kept over the reset were rejected (Specification, Quiet time after a core reset).
     - test=core_reset, slow-partner case. Message model, a quiet time that ends with completions in flight fails.
   * - R25
     - low
     - Mutants 96 and 108 of the window table's access state survive every bench run.
     - None needed. Both are proved equal to the design at the ports of the register file and window unit, from reset with every input free.
     - ``make window-mutants`` (tests/cases/window_mutants/prove.py), an own check under ``make signoff``, and runs/mutants-second.rst.
   * - R26
     - medium
     - test=traffic +seed=42 and test=timeout +seed=45, outside the run list: a descriptor ends with a line whose byte enables are all 0. Its last write closed at that line's first beat with 134 entries since the last flush read, so it took an intermediate flush read, and the end marker that followed gave the final one. The two reads left back to back, and the reference model took the first as the final read and failed the second as a flush read after 0 entries.
     - None in the block, whose two reads each meet a rule of the Interface document, at the cost of one read per 128 entries at most. The model takes the first read of such a run as intermediate, and the Specification and the Interface document state the case.
     - test=traffic, a directed case of 43 unjoined lines and a zero line that checks the pair appears, and seeds 31 to 60 of ten tests.
   * - R27
     - medium
     - test=core_reset +seed=50, outside the run list: the slow-partner case queued its descriptor while an earlier flush read still held tag index 0, so the read before the core reset took index 1 and the first read after it index 0, and the case did not test the collision it exists for.
     - The case waits until every flush read sent has had its completion taken, and 16 more core cycles for the index to be freed, before it queues its descriptor. It still fails when the two tags differ.
     - test=core_reset, slow-partner case, and seeds 31 to 60 of ten tests.
   * - R28
     - medium
     - test=link_drop +seed=56, outside the run list: lk_up fell during a replay and a write of that replay was offered 2 ns later. The reference model took the write for the start of the next replay at its own next position, which used up the drop cause, and then failed the real second replay, from the tail, as out of order.
     - None in the block. The model no longer counts as a replay start the entry it expects next when that entry is offered within the drop lag (24 ns) of the cause.
     - test=link_drop, and seeds 31 to 60 of ten tests.
   * - R29
     - high
     - CTRL.TC has changed and the store empties as a flush completes. In that cycle C4 builds the header of a one-beat write with the old class, the TC in use loads the new one, and the write's flush read then carries the new class. A partner that lets the read pass the write of the other class completes it first, and the descriptor is reported before its write has landed.
     - The class is stamped on a header or flush header in C5, as the entry is taken, from the TC in use of that cycle, and the TC in use loads only in a cycle in which the store and its side buffer hold nothing and take nothing. Every entry held then has the TC in use.
     - Pipeline model, whose STAMP_CLASS_IN_C4 variant fails. RTL assertion class_held_with_entries. test=reorder sends a one-line descriptor one core cycle later in each of 64 steps across the completion that empties the store, with a class change waiting, and every run checks that a flush read carries the class of the writes before it.
   * - R30
     - high
     - The TC in use is 3 and a posted write of class 3 is still in the controller when core_rst_n is asserted. The new run starts in class 0, writes the same line again and proves it with a class-0 flush read, and the old write lands afterwards over the new data.
     - The quiet time orders completions only. Software writes the previous run's class to CTRL.TC before CTRL.ENABLE, as it writes CPL_TIMEOUT, and changes the class only once the new run has reported a descriptor (Interface, Traffic class and No Snoop).
     - Message model: both a class of 0 after the reset and a change before the first report fail. test=core_reset checks that both fields and the TC in use read 0 after each reset and that the first TLP after it carries the fields written then.
   * - R31
     - medium
     - The change alters the ordering rules, but neither protocol model had a traffic class, and the partner delivered in order across classes, so the fault of R29 was not reachable in them.
     - Both models carry two classes and a partner that lets a flush read pass writes of the other class.
     - make model.
   * - R32
     - low
     - The class of a re-issued flush read was given as the TC in use in the Interface document and as the class of its first issue in the Specification.
     - Stated once: it keeps the class of its first issue, which equals the TC in use because the store has held entries since.
     - test=link_drop, a class change waiting through a drop and replay, in which every replayed write repeats its header and every re-issued flush read its first issue apart from the tag.
   * - R33
     - low
     - The change points were given only in internal cycles, so a bench could not predict the No Snoop bit of writes near a CTRL write, nor fail a block that never takes a new class.
     - The Interface document gives the No Snoop window at the ports (old before the APB write begins, new once the first beat is taken after it completes) and the first cycle that meets the rule for the class.
     - Every run checks both fields of every TLP against the CTRL values that could be in effect when its header was built.
   * - R34
     - low
     - Neither document marked the new fields, so a bench written from them would fail release 1.0's RTL on read-back.
     - The fields and header bits are marked as release 1.1's.
     - The release 1.1 bench run once on release 1.0's RTL, which fails on the new checks (runs/eco1.rst).
   * - S1
     - high
     - The grade's budget table named only the counters and the SRAM reads. The scoreboard's free-index search over 96 tags had +65.2 ps at first placement and lost 17.4 ps to routing at 943 ps, so it is about -42 ps placed and -59 ps routed at 833 ps. The outbound FIFO's space flag and the supersede compare had no recorded figures.
     - Release 1.1's routed database was timed against the 833 ps constraints first, and every core_clk endpoint group below zero is listed with its cause and remedy. A change to allocation or to K2 goes through the pipeline model before its RTL.
     - runs/grade-timing.rst (84 endpoints in 15 groups below zero, worst -85.6 ps on the counters, -49.5 ps on the free-index search, -25.2 ps on the supersede compare, +8.8 ps on the space flag). The pipeline model on the changed allocation and K2, and placed timing at SS after each change, are in the records of each RTL change.
   * - S2
     - medium
     - The released outline leaves 175 um2 below 53.5% for release 1.0's netlist. ECO 1's logic and two 350-flop stages (255 um2) give 53.77%, so the 53% target cannot hold in the old outline.
     - The outline is derived again at the grade's RTL freeze from 53% at 1.4:1, with pin sides and order kept. The die-area goal joins the limits then, not before.
     - The floorplan and scan check in CI on the frozen netlist, and the die-area goal after RTL freeze.
   * - S3
     - high
     - Both SDC files bounded the core_clk crossings at 943 ps. With writes 833 ps apart, a Gray pointer stepping 0, 1, 2 can show 00010 (pointer 3) at the synchronizer for 70 ps when bit 0 of the first step takes 943 ps and bit 1 of the second 40 ps, and the link side then sends a stale header. Sign-off's crossing check does not judge this bound.
     - Every crossing and asynchronous input into or out of core_clk is bounded at the faster period of its two clocks in both modes, computed from the period variables. The core reset in shift mode, which had half the shift period (5,000 ps), is bounded at 833 ps as well.
     - make bounds (flow/crossing_bounds.tcl) in CI on the placed database: the bounds as the timer holds them in func and shift, every one into or out of core_clk at 833 ps, and the worst functional path of each crossing. It fails on a copy of the constraints with 943 ps crossings.
   * - S4
     - high
     - CPL_TIMEOUT counts 16 core_clk cycles, so every time-out, the reset time-out and the quiet time after a core reset shrink by 11.7% (15.09 to 13.33 ns per unit, 3.86 to 3.41 us at reset). A driver that keeps release 1.x's value for a partner answering in 14.6 us times out every flush read and never reports its descriptors.
     - The unit stays 16 core_clk cycles. The Interface document gives the unit and the reset time-out for each grade (Flush reads and durability, Register map), and the integration notes tell driver writers to program CPL_TIMEOUT for the chip's clock, with this case as the example (Resets).
     - test=timeout and test=core_reset of the bench at 833 ps, which time the time-out and the quiet time in units of 16 core_clk cycles of the period given.
   * - T1
     - low
     - The skew schedule's retire group matched head_q, done_q and retire_q only. The changed loop starts and ends on head_done_q and reads head_next_q, so those 9 flops fell outside the group and would not follow an offset written for it.
     - The group's pattern names head_next_q and head_done_q as well (274 flops), and its row in the schedule table says which registers it holds.
     - make schedule-paths on the frozen RTL's placement, and the schedule check of make own-checks on the routed layout.
   * - T2
     - low
     - The Specification still read the head's record at the next head in every cycle and kept a read-valid flag that a record write cleared. The changed RTL reads the record in the retire cycle and keeps no flag, so a record written in one cycle retires in the next, which the text said could not happen.
     - The Retire loop section describes the read as the RTL makes it. Protocol models says that the pipeline model keeps the earlier rule, which retires one cycle later after a record write, and why order and ownership do not depend on it.
     - test=reorder and test=traffic of the bench, with the assertion that the head's done register equals the head's bit of the done vector.
   * - T3
     - low
     - The pipeline model's two counterexamples of the change, a registered offer that does not leave out the index taken in its cycle and K2 without its tail compare, had no bench case, so nothing showed that the bench catches either.
     - Each is a damaged copy of the RTL that the bench must fail.
     - tests/cases/offer_reuse (fails test=traffic +seed=11 and test=link_drop +seed=16) and tests/cases/tail_check (fails 7 of 12 runs), each run with the random-start script.
   * - T4
     - low
     - The proof that the two-level free search and the half-ID replay mark equal the forms they replace ran only by hand, so a later change to either could break it unseen.
     - The proof is one of the own checks.
     - make free-search-proof, under make signoff.
   * - T5
     - medium
     - Two resets a few nanoseconds apart, the second a link reset shorter than the four link_clk cycles that the Interface document asks for, such as link_rst_n low for 5.0 ns, high for 3.86 ns and low for 0.97 ns, at 18 of 100 phase offsets across the 5 ns beat of the two clocks. The core side entered RUN on a link state that answered an earlier level of core_run, both sides then restarted every 5 ns, and 7,560 completions taken on lk_rx after both resets had ended were dropped. Release 1.x's two copies of the handshake behave the same. Resets of the length that the Interface document asks for pass in every case tried.
     - Each level of core_run is held for 12 core_clk cycles, and the core side leaves STOP or START only after that, so the link state it acts on answers its present level (Specification, Reset handshake).
     - tests/cases/reset_pairs (make reset-pairs, in CI and among the own checks): 9,000 single and paired resets of either domain through both FIFOs, at 11 gaps and 100 phases. It fails on a copy without the wait in 861 cases, all of them ending in a short link reset.
   * - T6
     - low
     - The Specification said that the link side's state changes one bit at a time. A link reset takes it from RUN (11) to IDLE (00) at once, across a two-stage bus synchronizer.
     - The Specification names the exception and shows that a read of that step as STOPPED or STOPPING for one cycle still ends in STOP.
     - Specification, Reset handshake. No test reaches a misread synchronizer value.
   * - T7
     - low
     - The window table's clock offset (-30 ps at SS, -20 ps at FF) and its reason in the skew schedule came from release 1.x's paths, in which setup balanced at -11 ps. With the read stage the address side binds at +126.3 ps placed at the clocks' mean, so at -30 ps it keeps +96.3 ps, below the +100 ps that the write path's record aims at.
     - The offsets were derived again from the frozen RTL's placement at zero offset (186 ps on the address side, 410 ps on the read side), which needs no offset for setup. The offset stays, because 13 ps or more ahead at FF clears the hold of the table's 73 inputs and saves 63 hold cells, and the schedule table gives that reason.
     - make schedule-paths on the frozen RTL's placement, and the schedule check of make own-checks (window table clock at -27.8 ps at SS and -21.1 ps at FF on the first full pass).
   * - T8
     - low
     - The Specification and the outbound FIFO's comment said that a push reaches the room flags about three cycles after the store decides it. It takes two, so the worst occupancy is 62 of 64 entries and the bound of four free entries has two to spare, not one.
     - Both say two cycles. The bound is unchanged.
     - The review's trace of the flags against the free counts that they replace, for every occupancy from 0 to 64 with and without a push. No test is known to reach 62 entries.
   * - T9
     - medium
     - The locked bench passes 17 of 17 runs both on the changed handshake and on a copy with the handshake before the change, so no test in the repository showed the fault or its fix.
     - A case of its own drives both FIFOs through single and paired resets, with the handshake before the change as its damaged copy.
     - tests/cases/reset_pairs (make reset-pairs, in CI): 0 of 9,000 cases fail on the RTL, 861 on the damaged copy.
   * - T10
     - low
     - The Specification and the module's comment said that a link reset read for a cycle as STOPPED or STOPPING ends in STOP at most two cycles later. With the core side in START while core_run settles, STOP comes about eight core_clk cycles later. The link side waits in IDLE meanwhile and nothing moves.
     - Both say that STOP comes at most two cycles after the wait ends.
     - Specification, Reset handshake. The review's unbounded proofs that no side clears its pointers under a running reader and that the link side never enters RUN with uncleared pointers, at clock ratios from 1.0 to 1.2 and at slower link clocks, passed in a scratch folder and are not part of the repository.
   * - T11
     - low
     - The Specification said that each level of core_run is held for at least 12 core_clk cycles. A core reset in the cycle in which core_run rises drops it after one cycle.
     - The Specification and the comment say that a core reset drops core_run at once. STOP then counts its 12 cycles from the drop, so the link state it acts on still answers the present level.
     - tests/cases/reset_pairs, core then link and link then core pairs at 100 phases.
   * - P1
     - high
     - The placement stage's report runs the unclocked-register check and stops on any finding, and the layout check lists every register without scan. The tied spare flops would stop placement, and every CI step after it, as unclocked register pins and as registers without scan.
     - Those checks and the scan shift's flop count exempt exactly the unused spare flops, by the spare name pattern and a clock pin on a net that a tie-low cell drives, and still fail on any other register. The integration notes say that the chip's check lists them.
     - The placement stage and the layout check on the layout with spares (53 groups, 106 spare flops exempt). make spare-faults, in CI: the layout check fails on a spare flop clocked by core_clk and on a removed spare, the scan shift's count on the clocked spare, the placement report on a register tied to a spare net and on a spare flop clocked by an undriven net, and the stage count on a removed spare.
   * - P2
     - high
     - Repeating ECO 1 as a metal-only change takes 7 spare registers. Plain DFFHQNx1 spares have no scan pins, so those registers would sit on no chain, which breaks full scan.
     - Spare flops are SDFHx1 with D, SI and SE tied low, and a register added by a change joins the nearest chain of its domain in metal, within the chains' 2% balance (about 40 flops a chain).
     - The scan shift through all eight chains and the layout check on the routed layout with spares: 14,554 flops on the chains, 106 unused spare flops off them.
   * - P3
     - medium
     - Seven gates of each group (NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5, XOR2xp5) match the flow's barred pattern for pin access. Some 385 such cells with 990 tied pins would have to route cleanly, and again after a change with no cell moved.
     - The groups use NAND2x1, NOR2x1, AOI22x1, OAI22x1 and XOR2x2.
     - The router's violations (0) and the sign-off's drc (0 markers judged) on the layout with spares.
   * - P4
     - low
     - The figures did not recompute: 55 groups cost 0.92%, not 1.2%, and came from the routed cell count, not the count at insertion. The plan also placed groups densely at the ingress registers and none in the west port register column, which is the same place.
     - About 50 groups of 2.0 um2, one for about every 1,000 cells at insertion. The dense groups go beside the skid and beat-pairing registers east of the port column.
     - The Specification's spare table (Floorplan and clocking, Spare cells): 53 groups from 52,135 cells at insertion, 105.9 um2, 1.1% of the routed standard-cell area. The layout check's utilization with and without the spares (54.70% and 54.35% placed, release 2.0's run of record).
   * - E1
     - high
     - JOIN_OFF gated on write_at_end_q stores 0 after a line's first beat, so the second beat opens a write of its own and every line leaves as two 32 B writes. Gated on write_line_end_q it acts only through the idle close, which waits for a cycle with no beat offered and a quiet link side, so under load four lines still leave as one 256 B write.
     - JOIN_OFF makes the join decision act as if the link side had nothing queued. The registered link-busy flag takes link_busy and not JOIN_OFF, which a line's first beat does not read, so a write closes after its line's second beat.
     - test=traffic +seed=11 (JOIN_OFF set and cleared three times under load with a write open, and 256 B descriptors with JOIN_OFF 1 leaving as four writes each), test=mixed +seed=19 and +seed=20 (JOIN_OFF changed at random under load). Every write is judged by the cycles in which its lines were taken on cw, and both beats of a full line must stay in one write.
   * - E2
     - high
     - The release flow sets dont_touch on the spare gates and on their tie nets, and the database refuses to connect or disconnect a pin of either, so cutting the first spare's input from its tie net stops the change.
     - The ECO script lifts dont_touch from exactly the spares that it uses and from their groups' tie nets, and the spare count takes the list of used spares.
     - make eco2 from an empty build folder (the stage counts 20 used and 881 left, at the change and after routing). make eco2-spare-faults: the layout check fails on a copy of the used list with one spare left off.
   * - E3
     - low
     - The plan took the JOIN_OFF register's reset from core_rst_n, which in the flat database is the pin's net ahead of the synchronizer, and the crossings check lets the raw reset reach only the synchronizer chains.
     - JOIN_OFF takes its next value from the same hold and write terms as CTRL.NO_SNOOP, which carry the core domain's synchronized reset.
     - The sign-off crossings check on the ECO layout. test=core_reset +seed=13: CTRL reads back 0 after every core reset, with JOIN_OFF set before it.
   * - E4
     - low
     - A spare flop taken for the message flag is a new link_clk sink. The frozen clock_tree item compares sinks, and the plan's except list named the JOIN_OFF flop only.
     - Every used spare flop is under except with its reason (three flops), and the message flag joins the nearest link_clk chain.
     - The sign-off frozen check of the ECO configuration. make eco2-scan-shift through all eight chains, chains 1, 2 and 6 one flop longer.
   * - E5
     - low
     - A 256 B write joined with JOIN_OFF at 0 and replayed after a link drop while JOIN_OFF is 1 is re-sent as stored. A bench rule judged at the link port flags it, and the bench's pending list cannot carry the miss.
     - The bench judges the one-line rule by the cycle in which each line was taken on cw.
     - test=link_drop +seed=16: JOIN_OFF set during a drop and just before one, with joined writes in the store, which the replay sends as stored.
   * - E6
     - low
     - The message decode adds paths from lk_rx_hdr and lk_rx_sop through spare gates outside the east port column, so the link port's setup arcs grow, but the plan wrote no new Liberty.
     - The hand-off views are written again from the ECO layout, the LEF must equal release 2.0's, and the integration notes give the grown chains' lengths and inversion parity.
     - make eco2-handoff and its check against the routed timing. The LEF comparison.
   * - E7
     - medium
     - With the link-busy gate alone, a write whose line ended before JOIN_OFF applied stays open while the splitter's output buffer is full, because the idle close needs room. A line taken on cw after the APB write completed that reaches the splitter before the buffer drains then continues that write, which holds two lines.
     - The join decision also refuses to continue a write that has ended its line while JOIN_OFF is set. The term acts on the registered write-at-end flag, ahead of the address compare that limits the join path.
     - test=traffic +seed=11: lines taken after the APB write while the open write waits behind a full output buffer. A copy of the RTL without the term fails there.
   * - E8
     - medium
     - In the layout, JOIN_OFF's register beside the register file is 60 um from the join decision. Its path through the spare gates into the continue decision missed setup at SS by 92.4 ps, and by 65.8 ps with a spare buffer after the register, because the SDFHx1's own clock-to-output and the wire came on top of a path that had 98 ps to spare.
     - The splitter registers JOIN_OFF in a spare flop of the group beside it, on the splitter's clock leaf and chain, and both splitter gates read that copy. The setting then applies one core_clk cycle later, well before the APB write completes.
     - The ECO stage's timing on extracted wires: setup +58.0 ps at SS, as release 2.0's. The sign-off slack check of the ECO configuration.
   * - E9
     - medium
     - The change applies JOIN_OFF where writes are built. A clear of JOIN_OFF therefore also reaches lines taken while it was 1 that still wait in the write path, and under a stalled partner a line waited 444 core_clk cycles there. The bench, judging each line by the cycle in which it was taken, failed test=traffic +seed=11 and test=mixed +seed=20 on a write that joined such lines after the clear.
     - None in the logic. Holding the value with each line would need a register in each stage from cw to the splitter (port register, skid buffer, beat pairing, window stages), which a metal-only change cannot give. The Interface document states the rule as the design applies it: a line taken after a write that sets JOIN_OFF has completed is sent in writes of its own line unless a write that clears JOIN_OFF began before its write was presented on lk_tx.
     - test=traffic +seed=11: JOIN_OFF cleared while lines taken with it set wait behind a stalled partner, judged by the stated rule.
   * - H1
     - low
     - Inferred gating named only global controls, so the west and east port registers and the dd_ output registers could be gated as well. A gate on the dd_ registers puts the retire select, which has 83 ps to spare, behind a gate whose clock comes early.
     - The synthesis script names the west port registers, every register of u_link_rx and u_link_tx and the dd_ outputs under the gating command's exception list, and the gating report fails where one of them is gated.
     - make gating-report (in CI) on the synthesized netlist. The placed timing of the west port and the retire group at SS (runs/rtl-freeze-2.2.rst).
   * - H2
     - low
     - One more gate level, and the store's gates hung about 95 ps ahead of the leaf mean, lengthen the core_clk tree, whose insertion was 216 ps at SS in release 2.0 against 350 ps.
     - Insertion and skew are measured at every register, those behind gates included, from the first tree on.
     - make check-clocks on the tree stage's and the routed layout's arrivals at SS and FF: 227.2 ps of insertion and 23.4 ps of skew for core_clk at SS on the routed layout of the repaired RTL (runs/port-repair-2.2.rst).
   * - H3
     - low
     - The SLVT share and the hold-buffer share are taken over about 6,900 fewer cells and less area, so a layout near either limit in release 2.0 would cross it unchanged.
     - Both shares are reported at every stage. Release 2.0 had 4.4% and 2.62%, far from 25% and 10%.
     - make check-cells on the routed layout: 3.58% hold buffers and 5.0% SLVT on the repaired RTL (runs/port-repair-2.2.rst; 3.70% and 5.5% on the second pass, 4.24% and 4.4% on the first pass with smaller gates).

Also noted, with no fault: the latency reserve is about 1.9 ns, and the outline is computed at RTL freeze from the synthesized area, because 53% at 195 x 139 um was already 53.9% before taps.

The reviews of the RTL changes also worked cases that found no fault, in scratch folders that are not part of the repository. For the write path they were table writes one cycle before, in and after the lookup of the same entry, limit and base-add boundaries, long stalls, and a bounded comparison of the store before and after the change to step 10. For the counters they were reads crossing from apb_clk in the cycle of an event, over more than 4,096 events and every wrap, and a proof of the register file's ports against those before the change. For the shared handshake they were a proof of the module against both copies that it replaced, under free clocks and resets, and the proofs and sweeps named in T10.

The protocol models and the derivations of the Specification changed three further rules after these reviews. The proven frontier carries a wrap bit, an epoch value is entered only after its retirement time (both under Protocol models), and the flush round-trip limit for full rate is 260 ns rather than about 300 ns (under Sizes and margins).
