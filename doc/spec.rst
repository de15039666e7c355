Specification
=============

pascoite_ntb is the mirror-write engine of one non-transparent-bridge link of the storage interconnect chip. It takes dirty 64 B cache lines on its west edge, translates each into the partner controller's aperture, and sends them as PCIe posted writes through the transaction layer of a Gen5 x8 controller on its east edge. After the last write of a descriptor it sends a 1-DW flush read. PCIe ordering does not let the read pass the writes before it, so its completion proves that they have landed, and only then is the descriptor reported done on the west edge. Every TLP stays in a replay store until a flush covering it completes, so a link that goes down and returns loses nothing.

The block is flat, in ASAP7, with core_clk at 1.2 GHz (833 ps) in release 2.0. Releases 1.0 and 1.1 ran core_clk at 1.06 GHz (943 ps), and the figures of this specification that still come from them say so. It has ten SRAMs and about 48,000 standard-cell instances. What is seen at the ports and registers is defined in the Interface document. This specification covers the internal design, its floorplan and clocking, and the derivation of its sizes. The targets are those of Requirements, section 5.

Normal operation
----------------

A line arrives as two beats of 256 bits. The ingress registers each beat at the port and pairs the beats into a line. The window unit looks up the line's window in a 128-entry table, adds the window base and checks the limit. The splitter joins contiguous lines of one descriptor into posted writes of up to 256 B while the link side still has a TLP queued, and otherwise sends each line alone at once. It cuts writes at 256 B and 4 KB boundaries and where the byte enables cannot be expressed by first and last DW enables, and it builds each header, in the 3-DW format for a partner address below 4 GB and in the 4-DW format above.

Each payload beat is written in the same cycle into the outbound data FIFO and the replay store. The header is written when the write closes, into the header FIFO and into a store position reserved for it before the first payload beat, so the store keeps every TLP in stream order. After a descriptor's last write the flush unit appends a flush read in the same stream, with a tag from the scoreboard. The link side pairs each header with its payload beats and presents the header beside the first beat, so a 256 B write takes 8 link_clk cycles and a flush read one.

A completion that proves a flush frees every store entry up to the read and marks done every descriptor that ended before it. The retire loop reports done descriptors in ID order, one per cycle, from the reorder buffer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Contents
   * - core_clk
     - 833 ps
     - core PLL
     - ingress, window, splitter, replay store, flush, scoreboard, reorder buffer, registers, write side of the outbound FIFOs, read side of the completion FIFO
   * - link_clk
     - 1000 ps
     - PCIe controller, asynchronous
     - transmit framing, receive capture, read side of the outbound FIFOs, write side of the completion FIFO
   * - apb_clk
     - 10 ns
     - management domain, asynchronous
     - APB interface

Setup uncertainty is 3% of each period (25.0, 30 and 300 ps) and hold uncertainty 8 ps.

Each domain has one reset synchronizer (ntb_reset_sync). The pin clears two flops asynchronously, and two further flops without a reset follow them, so both assertion and release reach the domain on a clock edge. The fourth flop drives every synchronous reset of the domain and gates the domain's ready outputs. The first two flops (DFFASRHQNx1) are the only asynchronously reset registers, and they have no scan twin. Every other control register is reset synchronously, so it maps to a scan flop. Datapath registers have no reset. A domain therefore enters reset and leaves it four cycles after its pin changes. In scan_mode the synchronizer output is the pin itself through a multiplexer, so that shifting never pulses a reset.

Every crossing is an asynchronous FIFO with Gray pointers through two-stage synchronizers, a four-phase request and acknowledge with held data, or a two-stage synchronizer on a level. A crossing FIFO or handshake is reset as one unit. A reset of either side clears both sides through a reset handshake, and each side holds its valid and ready low until both sides are out of reset. The effect of each reset alone is given in the Interface document. Internally it comes down to the following rules.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Internal effect
   * - core_rst_n
     - Store, scoreboard, reorder buffer, epoch and registers return to their reset values. The window table's valid vector is cleared. The link side finishes the TLP it is presenting before it acknowledges the FIFO clear. Its payload is complete in the data FIFO, because a header is written only after its payload. After release the ingress stays closed and every completion is dropped for the quiet time (see below).
   * - link_rst_n
     - Handled as a link drop (see Link drop and replay). A TLP being presented is cut.
   * - apb_rst_n
     - The APB interface returns to idle and ends an access in flight with an error. The request toggle is part of the four-phase handshake, so the core side sees no phantom access.

There are two modes. In ``func`` the three clocks run at their periods. In ``shift`` all three clock pins run at 100 MHz from the tester with scan_en and scan_mode at 1. Both modes close on one layout.

Reset handshake
~~~~~~~~~~~~~~~

Both crossing FIFOs are reset through one module, ntb_crossing_reset. Its core side runs the states STOP, CLEAR, HOLD, START and RUN and sends one level, core_run, which is high in START and RUN. Its link side returns a 2-bit state (IDLE 00, STOPPED 01, RUN 11, STOPPING 10) that changes one bit at a time, except at a link reset, which takes RUN to IDLE at once. Both cross through two-stage synchronizers. Read for a cycle as STOPPED or STOPPING, that step still ends in STOP on the core side, at most two cycles after the wait below ends, and a pass through CLEAR there moves no entry.

A core reset, a link state other than RUN, or a clear request from the epoch unit (outbound FIFOs only) sends the core side to STOP, which drops core_run. The link side stops at core_run low, clears its pointers and reports STOPPED. The outbound link side first finishes the TLP it is presenting in STOPPING and clears its pointers in IDLE once the framer is idle. The completion FIFO's link side has nothing to finish and goes from RUN straight to STOPPED, clearing its write pointer as it leaves RUN. A link reset returns the link side to IDLE, and the core side leaves RUN when it sees that.

Each level of core_run is held for at least 12 core_clk cycles (10.0 ns at 1.2 GHz), except that a core reset drops it at once, and the core side leaves STOP for CLEAR, or START for RUN or STOP, only once core_run has held its level that long. The link side's answer to a change of core_run reaches the core side within four link_clk and three core_clk cycles (6.5 ns at 1.2 GHz, 6.8 ns at 1.06 GHz), so the state that the core side then acts on answers its present level. Without the wait, a link reset shorter than the four link_clk cycles that a reset must be held, a few nanoseconds after another reset, can leave a link state that answers an earlier level. The core side then enters RUN on a stale RUN and stops again, the link side restarts and clears its pointers in step with it, and at the 6:5 ratio of the two clocks the pattern repeats every 5 ns for as long as the clocks keep their phase. Completions taken on lk_rx in that time are dropped.

When the core side sees STOPPED it clears its own pointers, passes CLEAR and waits in HOLD while a clear request is held. It then enters START and raises core_run a cycle later, so its cleared pointers reach the link side first. The link side enters RUN on core_run, and the core side enters RUN when it sees that. The core side writes or reads entries only in RUN, and the link side starts a transfer only in RUN. The core side's pointers also clear while the link side is in IDLE, which moves no entry and clears its own pointers there, so both sides' pointers are known before the first reset ends.

Quiet time after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the scoreboard and the epoch, and the next run starts at epoch 0 with the lowest free tag index, so a completion of a read issued before the reset can carry the tag of a new flush read. The quiet time drops every completion and keeps the ingress closed until all such completions have arrived. It ends at the 17th tick of the time-out counter (one tick every CPL_TIMEOUT cycles) counted while CTRL.ENABLE is 1 from the first cycle in which the outbound FIFOs run after the reset, that is between 1.0 and 1.0625 times the programmed time-out after the block is enabled, or after the FIFOs run if that is later.

The rule rests on the assumption that the tag time-out and the retirement of an epoch value already make: the partner answers every flush read within the programmed time-out. A core reset returns CPL_TIMEOUT to its reset value, and software programs it again for the same partner before it sets CTRL.ENABLE. The link side finishes the TLP it was presenting at the reset before the outbound FIFOs are cleared and run again, and a flush read held there by lk_tx_ready or by the link being down leaves only then. Every read of the previous run has therefore left the block more than one time-out before the quiet time ends, and its completion has arrived by then. A quiet time of one time-out at the reset value (4096 cycles) does not cover a partner that answers later, with CPL_TIMEOUT programmed above its answer time. Such a partner's completion can then arrive after the quiet time, match the tag of a new flush read and prove that read's writes before they have landed (test=core_reset, the slow partner case).

Two other rules were considered. A quiet time that covers the largest programmable time-out (65,535 x 16 cycles, about 0.99 ms) is sound, but it holds the block for a millisecond after every core reset, power-up included. A CPL_TIMEOUT value kept over a core reset needs a register that no reset clears, and the block has no reset other than its three domain resets, so that register would have no defined value after power-up. The chosen rule counts the ticks that the time-out counter already makes, so it needs only a 5-bit counter and the enable.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Storage
   * - ntb_ingress
     - core
     - port register, two-entry skid buffer, beat pairing, window index, ID sequence check
     - flops
   * - ntb_window
     - core
     - table read, read stage, 48-bit base add, limit compare, table access from the registers
     - fakeram7_128x64, valid vector in flops
   * - ntb_splitter
     - core
     - joining and cutting of writes, header build, reorder record
     - flops
   * - ntb_store
     - core
     - replay store, head, tail and send pointers, header reservation, side buffer, replay read, FIFO write side
     - 4 x fakeram_256x128
   * - ntb_flush
     - core
     - final and intermediate flush insertion, flush header build
     - flops
   * - ntb_scoreboard
     - core
     - FLUSH_TAGS entries, completion match, supersede marking, time-out, release
     - flops
   * - ntb_epoch
     - core
     - link state seen by the core, epoch counter, retirement timers, replay sequencing, quiet time
     - flops
   * - ntb_reorder
     - core
     - done, completion-error and replayed vectors, retire loop, done report
     - fakeram_256x64, vectors in flops
   * - ntb_outbound
     - core to link
     - data and header FIFOs, Gray pointers, reset as one unit, epoch filter on the read side
     - 4 x fakeregfile_64x64, headers in flops
   * - ntb_link_tx
     - link
     - TLP framing, header beside the first beat, output registers
     - flops
   * - ntb_link_rx
     - link
     - completion capture and decode
     - flops
   * - ntb_cpl_fifo
     - link to core
     - completion FIFO
     - flops, 8 entries
   * - ntb_crossing_reset
     - core and link
     - reset handshake of each crossing FIFO
     - flops
   * - ntb_apb, ntb_regs
     - apb, core
     - APB slave, four-phase handshake, register file, counters, interrupt
     - flops

A line passes five core stages in six cycles, because C3 takes two.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Stall condition
   * - C1
     - port register, skid buffer, beat pairing
     - cw_ready low when the skid buffer cannot take two more beats
   * - C2
     - window index select, table read
     - a table access from the registers takes a cycle without a lookup
   * - C3a
     - table data and miss flag of the line into the read stage
     - none
   * - C3b
     - 48-bit base add and limit compare into the translated beat
     - none
   * - C4
     - join or close the write, header build, reorder record write on the descriptor's last line
     - side buffer full, or a flush being inserted
   * - C5
     - payload beat into the data FIFO and the store, header or flush into the side buffer, header into the header FIFO
     - store space, data or header FIFO space, a free flush tag, a replay

Three paths of the write side are arranged for the 833 ps cycle.

- The table's address comes from the port register or from the skid buffer's head. The ingress forms the window index from both and selects it with a register of its own that equals count = 0, because the count also selects the 350 bits of the beat and its fan-out would otherwise lie between the count and the table.
- The table's 240 ps access falls in a cycle of its own (C3a), and the 48-bit add and the limit compare in the next (C3b). The line's base, limit and miss flag are kept for its second beat and for a first beat that waits, since the read data is valid only in the cycle after the read. The offset has no bit above bit 39, because the window is at most 2^40 bytes.
- The first-beat flag of the entry from the splitter decides the payload's position and with it the pair of every write in C5. The store forms its placement for both values of the flag, and the flag only picks one. The macros' address and data registers load in every cycle, with the payload as the default, because a macro is enabled only where an entry or a replay read goes.

The outbound FIFO gives the store four registered flags in place of free counts, room for a push and room for a replay read, each for data and for headers. A flag is formed from the pointers at the edge at which a free count would be registered. A push needs four free entries, because it reaches the flags two cycles after the store decides it, which leaves two entries to spare, and a replay read needs three more, one for each read in flight.

The completion path has three stages. K1 takes one entry from the completion FIFO and reads the scoreboard entry of its tag. K2 decides (see Flush and scoreboard). K3 sets the done bits of the reorder buffer. The retire loop runs beside them.

Replay store
------------

The store has 512 entries of 256 bits. Even entries lie in macros 0 and 1 (bits 127:0 and 255:128), odd entries in macros 2 and 3, so a read selects one pair. Positions are 10 bits, the 9-bit index and a wrap bit, so that head minus tail distinguishes a full store from an empty one.

A write takes one header entry and one entry per payload beat. The first payload beat of a write reserves the header's position, the entry before it. Header and flush entries go through a one-entry side buffer and are written into the pair that the payload beat of that cycle does not use. Consecutive positions alternate between the pairs, so the side buffer waits at most one cycle and the single-port macros keep up with 8 beats in 9 cycles.

Three pointers describe the store. Head is the next position to write. Tail is the oldest entry not yet proven. Send is the next entry to re-send and is used only during a replay. Entries from tail to head are held, and the store accepts an entry only while head minus tail leaves room for it (two entries for the first beat of a write, which also reserves its header).

A flush entry keeps, beside its header, the sequence number of the last descriptor that ended before it. A replay needs it to fill the scoreboard again.

Traffic class and No Snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers hold CTRL.NO_SNOOP, CTRL.TC and the TC in use, all reset by core_rst_n. The TC in use loads CTRL.TC in a cycle in which the store reports itself empty: head equals tail, the side buffer is empty and no entry is written in that cycle. The condition comes from the store's pointers directly. STATUS.IDLE is registered and lags by a cycle, so a flush written into an empty store in that cycle would keep the old class while the next writes took the new one.

The splitter puts CTRL.NO_SNOOP into each write header as it builds it in C4. The class is put into a header or flush header by the store in C5, as the entry is taken into the side buffer and the header FIFO, from the TC in use of that cycle. A header built in C4 is not yet in the store, and a one-beat write whose header is built in the cycle the store empties would otherwise carry the old class while its flush read carried the new one. Because a cycle in which the store takes an entry never loads the TC in use, every entry held in the store has the TC in use. The store keeps whole headers, so a replay sends the writes unchanged, and a re-issued flush read keeps the class of its first issue with a fresh tag.

Flush and scoreboard
--------------------

The flush unit inserts a final flush read after each descriptor's last write. It also inserts an intermediate flush read between two writes once N = 128 entries have been written since the last flush read, so that a descriptor larger than the store still frees entries. The intermediate flush is decided when a write closes. A descriptor's end normally comes with its last write. Where the descriptor's last beat sends nothing (its byte enables are all 0, or its line is errored) and no write is open at that beat, the end reaches the flush unit as a marker after the last write, and the final flush follows the marker. A descriptor all of whose lines were errored ends in the same way. If the count reached N with that last write, an intermediate flush read is inserted after it and the final one follows with no entry between them. The extra read costs one link cycle and a tag, at most once every N entries. Every flush, intermediate or final, records the last descriptor that ended before it. A flush read is sent to the header FIFO in the cycle its entry leaves the side buffer for the store.

Each scoreboard entry holds a valid bit, a superseded bit, the store position of the read, the covered descriptor's sequence number and the age of the tag. A tag is {epoch[2:0], index[6:0]}.

The index for the next flush read is offered from a register with a ready flag, so the store's accept logic sees no search. In each cycle the next offer is the lowest free index of the valid vector as it stands at the start of the cycle, leaving out the offered index when a flush read takes it in that cycle. The valid vector does not show that allocation until the next cycle, so without this the same index would be offered twice. An index released in a cycle is therefore offered from the second cycle after, and with every index free the offer is index 0. The search has two levels: each group of eight indices finds its lowest free index, and the lowest group with a free index is selected. The offer is also held as a one-hot group and member, so that leaving it out of the search and writing its entry need no decode.

K1 reads the valid and superseded bits, the position and the sequence number of the entry that the completion's tag names, and registers the index also as a one-hot group and member. A release of that entry by K2 in the same cycle clears the valid bit as read. K2 handles the completion from these registers as follows.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - quiet time, no current epoch, or epoch field differs from the current epoch
     - Dropped and counted as stale.
   * - index not outstanding
     - Dropped, UNEXPECTED set.
   * - tag superseded when K1 read it
     - Tag released, nothing else.
   * - read not behind the tail
     - Tail moves to the read's position plus one. Every other outstanding tag whose read lies before the proven one is marked superseded at the end of the next cycle. The covered descriptor goes to K3. The tag is released.
   * - read behind the tail, not superseded when K1 read it
     - Tag released. The tail passed the read in one of the two cycles before, and its mark had not reached the entry when K1 read it.

A read always lies before the head, so K2 compares its position with the tail alone. The read is behind the tail when their 10-bit difference is negative, which holds for a read up to 512 positions behind it. The marks lag the proof by a cycle so that the position compares of all entries take a whole cycle, and the tail check stands in for them until they land, so it is part of the rule and not only a guard. In the two cycles before a read's mark lands, the tail can move at most to the head of the cycle before, which lies within 512 positions of the tail that the read was not behind. An assertion checks that every proof lies between tail and head.

K3 sets the done bit of every descriptor from the proven frontier up to the covered one, with a 256-bit range mask, and moves the frontier. The frontier and the covered descriptor are 9-bit sequence numbers (the ID and a wrap bit). With 256 descriptors open and none proven, the newest ID equals the frontier's ID, and an 8-bit range would mark nothing.

A tag that is outstanding and older than CPL_TIMEOUT x 16 cycles triggers the link-drop sequence below, with lk_up still high. A completion that reaches K2 in the cycle of its tag's time-out wins, and the time-out is ignored.

Retire loop
-----------

The reorder SRAM holds one 64-bit record per ID: status bits 1:0 (window miss, limit), the line count and the address of the first line. It is written when the descriptor's last line passes C4. The done, completion-error and replayed bits are kept in 256-bit flop vectors.

The loop retires the head in a cycle in which its done bit is set and no record write takes the SRAM's single port. In that cycle it reads the head's record, clears the done bit and advances the head, and the record's read data with the head's ID and flags is registered into dd_valid, dd_id, dd_status and dd_info over the next two cycles. The loop itself is exactly one cycle, and a record written in one cycle can retire in the next.

The head's done bit is held in a register beside the done vector, and the ID after the head in another. In each cycle the register takes the done bit of the ID after the head when the head retires, and otherwise keeps its own, each with the proof of that cycle. The 256:1 select of the done bit therefore runs from the second register and lies outside the loop, which runs from the head's done bit through the retire decision into the head, the SRAM's enable and the register itself. An assertion checks that the register equals the head's bit of the done vector.

The record is read only in the retire cycle, so no read-valid flag is kept. A record write in the same cycle holds the head, and the head retires in the next cycle without a write.

Link drop and replay
--------------------

A drop is seen by the core domain when lk_up falls, when link_rst_n is asserted or when a flush times out. The drop sequence is the same in each case.

1. The current epoch is left. Every outstanding tag is released.
2. cw_ready falls and C5 takes no new entry. The side buffer still drains into the store, but a flush that leaves it is not sent.
3. The outbound FIFOs are cleared through the reset handshake. On a time-out the link is up, so the link side finishes the TLP it is presenting first. The link side also drops any FIFO entry whose epoch is not the current one.
4. Send is set to tail. The retirement timer of the left epoch starts once the clear has ended, because a flush read held on lk_tx at the drop leaves with that epoch only when the link side has finished it.

The epoch counter moves to the next value at the drop, and the replay starts only when that value has been out of use for CPL_TIMEOUT. With eight values this is at once in practice. Until then no epoch is current and every completion is dropped as stale. When the link is up, an epoch is current and the side buffer is empty, the replay reads the store from send to head, one entry per cycle. Payload and header entries are sent unchanged. A flush entry is sent with a fresh tag and its covered descriptor. The reserved position of a write whose header has not been built yet is skipped, and its payload beats are re-sent, so that its header finds them in the data FIFO when it follows after the replay. When send reaches head, C5 and the ingress resume. A descriptor some of whose writes were sent again reports bit 3 of its status. The scoreboard names these descriptors in the cycle after the replay starts, from the first one not proven to the last one whose header or end has entered the store. The reorder buffer compares each half of the first and last ID with every value of a half in the next cycle and sets the replayed bits of the IDs in range that are not done one cycle later. No proof can arrive in between, because the replay has not sent a flush read yet.

Registers and counters
----------------------

The register file lies in the core domain. An APB access reaches it as a four-phase request whose address and data are held while the request is high. The core side takes them in the cycle the synchronized request is seen and decodes the access in the next cycle, in which a write takes effect and the read data is registered. That data is held until the acknowledge has crossed back.

The seven counters (LINES to LINK_DROPS) are 32 bits wide, count at most one event per cycle, wrap modulo 2^32 and are cleared only by a core reset. A read returns the value that the counter holds at the start of the decode cycle, which counts every event up to the cycle before. An event in the decode cycle itself counts toward the next read.

Each counter steps in eight 4-bit segments, so that no carry runs through more than four bits. Segment 0 steps on every event. A registered flag says that segment 0 is all ones. It is written on every event, set when the segment steps to all ones and cleared otherwise, so it always equals the AND of the segment's bits. Segment 1 steps on an event while that flag is set. Each segment k from 2 up has a second flag that says segments 1 to k-1 are all ones. It is registered from the counter in every cycle and so lags by one cycle, and the segment steps on an event while both flags are set. The lag matters only in the cycle after segment 0 has wrapped, the only cycle in which segments 1 and up can differ from the cycle before. Segment 0 is zero then and its flag clear, so no segment from 1 up steps in that cycle. Assertions check both rules. The carry into a segment is thus the event and registered flags alone. No carry is ever pending, so the counter holds its exact value in every cycle, a read in any cycle returns what a single 32-bit adder would give, and the read takes no extra cycle.

Scan and clock gating
---------------------

Full scan uses SDFHx1 flops (QN only, so chains invert). They are swapped in after the floorplan and stitched by location after the first global placement into eight chains on scan_in[7:0] and scan_out[7:0]. Six chains carry the core_clk domain, one the link_clk domain and one the apb_clk domain, so no chain crosses a clock domain and no lockup latch is needed. Off the chains are only the first two flops of each reset synchronizer and the first stage of each data synchronizer, and no chain ends on a synchronizer. A script lists the registers off the chains, and a gate-level simulation shifts a pattern through every chain.

Every clock gate is an ICGx1 cell with SE on scan_en, so that shift clocks every register. The cell latches its enable while its clock is low, so the gated clock carries the rising edge of exactly those cycles in which the enable is high at that edge. Two kinds of gate are used.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM clock pin has a gate of its own inside its SRAM wrapper (ntb_clock_gate), enabled by exactly that port's access enable. The kit's macros do nothing on an edge whose enable is low, so a gated macro sees the same accesses, edge for edge, as an ungated one.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin
     - Gate
     - Enable
   * - window table
     - clk
     - u_window.u_table.u_gate
     - ce_in: a lookup (in_valid of a first beat) or a table access from the register file
   * - replay store, four macros
     - clk
     - u_store.u_even_low.u_gate and the three others
     - ce_in: memory_enable_q of the macro's pair, a register
   * - reorder buffer
     - clk
     - u_reorder.u_records.u_gate
     - ce_in: rec_valid (a record write pending) or head_done_q (the head descriptor done and not yet reported), both registers
   * - outbound FIFO, four macros
     - wclk (core_clk)
     - u_outbound.g_lane[n].u_sram.u_write_gate
     - wen_in: a data FIFO write
   * - outbound FIFO, four macros
     - rclk (link_clk)
     - u_outbound.g_lane[n].u_sram.u_read_gate
     - ren_in: a data FIFO issue

The reorder buffer's enable is rec_valid or head_done_q, which equals the earlier rec_valid or retire, since a retire is head_done_q without a record write. It is formed from the two registers, not from the retire decision, so the 256:1 select of the done vector and the head increment stay out of the gate's enable path.

A single-port macro's read data change only on an access edge. After a read they hold the word read, and after a write the kit's model leaves them undefined until the next read. Across gated cycles they keep what the last access left, exactly as with an ungated clock and a low enable. No reader takes them there: the window table's data are taken only in the cycle after a lookup or a register read, the store's only in the cycle after a pair read (access_valid_q), the reorder buffer's record only in the cycle after a retire (retire_q), and the FIFO's read data only in the link_clk cycle after an issue (pending).

Register bank gates
~~~~~~~~~~~~~~~~~~~

Registers that load under one enable are gated by synthesis. Each bank of at least 4 bits gets an inferred ICGx1 gate (clockgate$N) in place of its hold multiplexer, so a gated register has no multiplexer behind its gate. A gate takes up to 32 bits, and the clock tree buffers its registers behind it. Smaller gates would each bring a clock input that sees every edge, which at idle costs more than the tree behind a larger gate, since that tree is still while the gate is closed. The gates that the RTL already states stay: the outbound FIFO's header, side and buffer entries, the completion FIFO's entries and the link receive summary.

The west and east port registers (u_ingress port_q, offered_q, taken_q and ready_q, and every register of u_link_rx and u_link_tx) and the dd_ outputs of u_reorder are kept ungated. A gate's clock arrives ahead of its registers by its own delay, and these registers' budgets are measured at the port, where the retire select into dd_ has little to spare. Synthesis also keeps the multiplexer of an enable that settles late or has no timing, and of a set smaller than the minimum width.

The scan insertion step moves the SE pin of every inferred gate from synthesis's tie cell to scan_en and removes the tie cells left without loads. It fails on any clock gate whose SE is not on scan_en.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle of 1.4:1 (width to height) in which the synthesized, scan-swapped standard cells and the macros fill 53% of the core, inside a 1.08 um margin. It is fixed at RTL freeze by setting the core's sites and rows once in the Makefile (CORE_SITES and CORE_ROWS), and the floorplan and the floorplan check then take it as it stands. Until then the floorplan derives it from the present netlist, rounded to whole rows and sites, and reports it with the utilization in build/layout/outline.txt. The pin sides and order and the macro arrangement are given relative to the core, so they keep their places in any outline. The first estimate of the size is under Sizes and margins.

.. list-table::
   :header-rows: 1

   * - Outline
     - Cells, macros (um2)
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Utilization
   * - release 1.x, frozen at commit 17ed62d
     - 8,319.4, 7,617.6
     - 205.254 x 146.610 (3,801 sites, 543 rows)
     - 207.414 x 148.770
     - 30,857
     - 52.96%
   * - release 2.0, derived from the netlist of commit 386a355 (not frozen)
     - 8,320.6, 7,617.6
     - 205.254 x 146.610 (3,801 sites, 543 rows)
     - 207.414 x 148.770
     - 30,857
     - 52.96%

::

  north
  +-------------------------------------------------------------------+
  |             [S0 MY]ch[S1 R0]   [S2 MY]ch[S3 R0]                  |
  | cw_ [WIN MY]  replay store, 84 um                      [O0 MY] lk_tx
  |                                                        [O1 MY]    |
  |      translate, splitter, header build, flush          [O2 MY]    |
  | dd_ [ROB MY]  retire, scoreboard                       [O3 MY] lk_rx
  |               completion path, registers                          |
  +-------------------------------------------------------------------+
  south: apb_, scan_, core_clk, apb_clk, core_rst_n, apb_rst_n

Macro placement
~~~~~~~~~~~~~~~

Data flows from west to east, and the placement follows it. Every macro of the kit has its pins on its west edge in R0, so MY turns them to the east. Macros keep R0 or MY, sit on the manufacturing grid and have a 2.16 um halo for pin access and for the taps of the rows beside them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Lower-left (um)
     - Orientation
     - Reason
   * - window table (fakeram7_128x64)
     - 16.72 x 21.6
     - (12.0, 88.0)
     - MY
     - beside the ingress strip, pins toward the translate logic
   * - store 0 and 1 (fakeram_256x128)
     - 16.72 x 84.0
     - (47.84, 54.24), (76.56, 54.24)
     - MY, R0
     - facing pair against the north edge, 12 um channel between them for address, write data and bank select
   * - store 2 and 3
     - 16.72 x 84.0
     - (103.28, 54.24), (132.00, 54.24)
     - MY, R0
     - second facing pair, the four centred on the die
   * - reorder buffer (fakeram_256x64)
     - 16.72 x 42.0
     - (12.0, 8.0)
     - MY
     - south-west, near the dd\_ pins, pins toward the retire logic
   * - outbound FIFO 0 to 3 (fakeregfile_64x64)
     - 8.36 x 28.0
     - x = 163.2, y = 7.72, 40.04, 72.36, 104.68
     - MY
     - column 25 um inside the east edge, pins toward the link registers

The ingress registers occupy a strip about 10 um wide along the west edge. Placement scripts find macros and ports by query.

Pin edges
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
   * - west, upper two thirds
     - cw\_
     - 347
     - M4 and M6, alternating
   * - west, lower third
     - dd\_
     - 73
     - M4 and M6
   * - east, upper half
     - lk_tx\_
     - 396
     - M4 and M6
   * - east, lower half
     - lk_rx\_, lk_up
     - 389
     - M4 and M6
   * - east, middle
     - link_clk, link_rst_n
     - 2
     - M6
   * - south
     - apb\_, scan_en, scan_mode, scan_in, scan_out, core_clk, apb_clk, core_rst_n, apb_rst_n
     - 104
     - M5 and M7

The east edge takes 787 pins on 140 um, one every 0.178 um. Alternating between M4 (0.048 um pitch) and M6 (0.064 um pitch) gives each layer one pin every 0.36 um, several tracks apart. The core_clk pin sits in the west third of the south edge, below the ingress strip.

Power grid
~~~~~~~~~~

Standard-cell rails are M1 and M2 followpins. M5 (vertical) and M6 (horizontal) straps at a 10.8 um pitch and M7 (vertical) straps at 21.6 um join the rails to the upper mesh and leave most tracks of those layers to signals. M8 (horizontal) and M9 (vertical) carry no signals and form a mesh of 1.6 um straps at a 10.8 um pitch over the whole core. The M9 straps are the block's supply pins. Each SRAM is strapped on M5 over its M4 supply pins, with 0.408 um straps every 2.16 um, and these straps meet the core grid's M6.

.. list-table::
   :header-rows: 1

   * - Region
     - Load
     - Grid
   * - outbound FIFO column
     - about 7.2 mW a macro on 8.36 x 28 um (31 uW/um2)
     - M5 0.408 um every 2.16 um over the macro, M8 and M9 every 10.8 um above
   * - window table
     - about 4.4 mW on 16.72 x 21.6 um (12 uW/um2)
     - as the FIFO column
   * - reorder buffer
     - about 5.4 mW on 16.72 x 42 um (7.6 uW/um2)
     - as the FIFO column
   * - replay store row
     - about 6.9 mW a macro on 16.72 x 84 um (4.9 uW/um2)
     - as the FIFO column
   * - standard cells
     - about 21 mW on about 14,000 um2 (1.5 uW/um2)
     - rails, M5 and M6 every 10.8 um, M7 every 21.6 um, M8 and M9 every 10.8 um

A macro's power is the specification's figure plus the internal energy of its clock pins in the kit's SRAM views (1.345 pJ an edge, 3.23 mW a clock pin at 1.2 GHz and 2.85 mW at 1.06 GHz). The outbound FIFO has two clock pins, so its column is the densest load of the block, at twenty times the density of the standard-cell area. The current enters at the M9 straps and runs down via stacks at the M8 and M9 crossings, along M8 to the M7 straps, and along M6 to the macros' M5 straps. With M8 and M9 at 10.8 um, no point of the core is more than 5.4 um from a strap of each net on either layer. At the former 32.4 um pitch the current ran up to 16 um on M8 and then along thin M6 and M5, and the drop reached 5.0% at the FIFO column. The wide M5 straps cut the last step from the M6 crossing to the macro's pins by a factor of 3.4.

The sheet resistances are 0.463, 0.380 and 0.401 ohm per square on M5, M6 and M7 (the kit's layer RC figures). The kit's technology LEF gives none for M8 and M9. The flow takes them from the kit's extraction rules (Extraction Rules for OpenRCX in the ASAP7 platform, Metal 8 and Metal 9 resistance tables), 8.4 and 8.9 mohm/um for a 0.04 um wire, that is 0.336 and 0.356 ohm per square. The sign-off drop takes 0.401 ohm per square for both, as for M7, which is the higher value, so the figures reported for the limit rest on it. The static drop limit is 3% per rail of the supply at the power analysis corner, measured from the M9 straps. The chip's own drop to those straps adds to it.

Cell flavours
~~~~~~~~~~~~~

The kit has three threshold flavours of every cell. SLVT is the fastest and leaks most, RVT the slowest and leaks least, and the specification allows SLVT on at most 25% of the cells. Each stage of the flow names the flavours that its repairs may pick.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flavours
     - Reason
   * - synthesis
     - LVT, SLVT
     - LVT is read first, so flops, clock gates and most logic map to it, and SLVT serves where LVT misses the clock
   * - placement sizing and setup repair, after placement, the tree and routing
     - RVT, LVT, SLVT
     - cells with slack move to RVT for leakage, which is about seven times higher at SS than at TT, and short paths to SLVT
   * - clock tree buffers and the SRAM clock chains
     - SLVT, with LVT and RVT in the chains
     - the shortest insertion delay and the least spread between corners, and the chains' flavour sets the FF offset against the SS one
   * - hold repair
     - RVT, LVT
     - the most delay for the area, and the least leakage
   * - buffers of the data ports
     - SLVT
     - the west port's 266.5 ps inside the block after the setup uncertainty
   * - buffers of the held test inputs
     - RVT
     - no timing in functional operation

Spare cells
~~~~~~~~~~~

Spare cell groups are placed so that a later functional change can be made in metal and vias alone. Each group is one row stretch of 7.398 um (1.997 um2) with these RVT cells, in this order:

.. list-table::
   :header-rows: 1

   * - Cells
     - Instances
     - Inputs tied
   * - 4 INVx2, 2 BUFx2
     - inv0 to inv3, buf0, buf1
     - low
   * - 2 NAND2x1
     - nand0, nand1
     - high
   * - 2 NOR2x1
     - nor0, nor1
     - low
   * - AOI22x1, OAI22x1, XOR2x2
     - aoi0, oai0, xor0
     - high, low, low
   * - TIELOx1
     - tielo
     - drives spare_gNN_low
   * - 2 SDFHx1
     - flop0, flop1
     - CLK, D, SI and SE low
   * - TIEHIx1
     - tiehi
     - drives spare_gNN_high

Instances are named spare_gNN_CELL. Every input is tied through its own group's tie cells and every output is open, so no spare lies on a scan chain or a clock tree. The spare flops are scan flops, so that a register added by a change can join a chain. The kit's xp gates are not used, because the flow bars them for pin access.

The flow places one group for about every 1,000 standard cells present at insertion, which is after the second global placement and before port buffering, design repair and the clock tree. Eight groups go in pairs at the centres of the register file, the scoreboard, the splitter and the ingress registers behind the west port, and the rest on the regular grid over the standard-cell area whose points clear the keep-outs, of the grids with enough points and at most three to spare the squarest. No group lies in a macro's halo, in the west port column (west of the window table) or in the east port column (east of the outbound FIFO column's halo). Each group takes the free row stretch nearest its point, clear of taps and two group widths from the next group, and is fixed there before detailed placement moves the other cells out of its way.

The spare gates and tie nets are dont_touch, set by their names at every stage, so repair, buffer removal and resizing keep them. The spare flops are left free, because a dont_touch flop stops the tree builder. Every stage counts the spares against the placement's list and stops if one is missing or rewired. The starting utilization of 53% is that of the frozen netlist, and the spares come on top of it like the taps. The layout check reports the utilization with and without them, and the hold-buffer and SLVT shares are reported both ways.

An unused spare flop is an unclocked register with no timing check, and the constraints hold no exception for it. The placement report's unclocked-register check, the layout check's list of registers off the chains and the scan shift's flop count exempt exactly the flops named spare_gNN_flopN whose clock pin is on a net that a tie-low cell drives, and fail on any other register (tests/cases/spare_faults).

With the frozen netlist the placement counted 52,135 standard cells at insertion and placed 53 groups, 45 on a 10 x 8 grid at 16.43 x 18.50 um and 8 beside the four units: 901 cells, 106 of them flops, and 105.9 um2, which raise the placed utilization from 54.35% to 54.70% of the core (release 2.0's run of record). The groups and their lower left corners:

.. include:: spare_groups.rst

Clock trees
~~~~~~~~~~~

Each clock is built from its pin as one tree with insertion delay at most 350 ps and skew at most 80 ps among the registers outside the schedule. Clock nets route with non-default rules on M5 and above. The core_clk trunk runs north from its pin along the ingress strip toward the store, so that the SRAM clock pins can be taken early from it. SRAM clock pins are left out of tree synthesis and hung afterwards on a tree node found by query, at least their offset ahead of the leaf mean, then trimmed with delay cells, because a delay cell can only make a pin later. The store's clock pins lie at the macros' north ends, more than 140 um of wire from the core_clk pin.

Every clock gate is a node of its tree. Before the tree is built, each register bank's gate is placed at the centre of its registers and each SRAM gate beside its macro's clock pin, so the gated net is short and the tree reaches the gate. An SRAM pin behind its gate is taken off tree synthesis with its gate, and the gate's clock input is hung on the tree in the pin's place, on a node up to the gate's own delay further ahead. The offset is still measured and trimmed at the macro pin. Insertion delay and skew are measured at every register, those behind gates included, and the leaf mean is taken over all of them.

Skew schedule
~~~~~~~~~~~~~

Offsets are relative to the leaf mean of the clock at each corner. One rule holds for every row, the west and east port register groups included: each SRAM clock pin and each register of a group must arrive within 15 ps of its row's offset at each corner, the bound of Requirements, section 5, for scheduled clock arrivals. A script compares the achieved arrivals with this table and reports the hold-buffer area against 10% of the standard-cell area.

Each offset is set from the slack into and out of its pin or group at zero offset (make schedule-paths, on the placed database with ideal clocks). A clock made later by an offset adds it to the setup slack of the paths into the pin and takes it from the paths out of it, so the offset that balances the two is half their difference. At FF an early pin shortens the hold of the paths out of it and lengthens that of the paths into it, and a late one does the reverse. The hold cost below is the change in hold delay cells that the offset brings against zero offset, at a 10 ps margin and about 14 ps a cell (negative where the offset saves cells).

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Pins
     - Offset at SS
     - Offset at FF
     - Reason
     - Hold cost at FF
   * - window table clock
     - core_clk
     - 1 SRAM clk
     - -30 ps
     - -20 ps
     - with the read stage the table has 186 ps on its address side and 410 ps on its read side, so setup needs no offset, and 13 ps or more ahead at FF clears the hold of its 73 inputs
     - 63 cells saved
   * - replay store clocks
     - core_clk
     - 4 SRAM clk
     - -60 ps
     - -40 ps
     - setup needs no offset (about 400 ps on both sides), but each macro's 138 inputs miss hold by up to 5 ps at FF at zero offset, and the read side keeps over 200 ps of hold
     - 59 to 134 cells saved per macro
   * - reorder buffer clock
     - core_clk
     - 1 SRAM clk
     - 0 ps
     - 0 ps
     - setup would balance 96 ps late, which needs no offset with 273 ps on the address side and would cost hold cells on its inputs
     - none (331 cells at the balancing offset)
   * - retire head, done vector, retire flag
     - core_clk
     - 274 flops
     - 0 ps
     - 0 ps
     - the group keeps its name from release 1.x and holds the head, the head's done and next registers and the done vector. The loop starts and ends on the head's done register, so skew cannot help it, and the group has 173 ps in and 83 ps out at placement
     - none
   * - west port registers (cw\_ inputs, cw_ready, dd\_ outputs)
     - core_clk
     - about 420 flops
     - 0 ps
     - 0 ps
     - port budgets count from the leaf mean, so registers on port paths are held to it, and the 266.5 ps left to an output is spent on clock-to-output and wire alone
     - none
   * - outbound FIFO write clocks
     - core_clk
     - 4 SRAM wclk
     - 0 ps
     - 0 ps
     - only paths into the pin, with 417 ps or more from the C5 registers
     - none
   * - outbound FIFO read clocks
     - link_clk
     - 4 SRAM rclk
     - 0 ps
     - 0 ps
     - 365 ps or more on both sides, and the balancing offset, about 150 ps late, would cost hold cells on the read address
     - none (about 40 cells per macro at the balancing offset)
   * - east port registers
     - link_clk
     - about 800 flops
     - 0 ps
     - 0 ps
     - the east budgets leave 520 to 570 ps inside the block
     - none

The slack at zero offset, from the placement of the frozen RTL (commit d65c948) at 833 ps (ideal clocks and placement parasitics, in ps):

.. list-table::
   :header-rows: 1

   * - Pin or group
     - Setup in (SS)
     - Setup out (SS)
     - Balancing offset
     - Hold in (FF)
     - Hold out (FF)
   * - window table clk
     - 185.8
     - 409.6
     - +111.9
     - -2.9
     - 203.3
   * - store clk (4 macros)
     - 436.1 to 481.7
     - 367.3 to 392.7
     - -55.8 to -27.6
     - -5.7 to +4.0
     - 209.1 to 219.0
   * - reorder buffer clk
     - 409.9
     - 479.5
     - +34.8
     - -0.2
     - 196.1
   * - retire head, done vector, retire flag
     - 172.7
     - 83.3 (172.5 inside the group)
     - -44.7
     - 15.7
     - 9.7
   * - outbound FIFO wclk (4 macros)
     - 256.0 to 385.6
     - none
     - none
     - -1.4 to +13.3
     - none
   * - outbound FIFO rclk (4 macros)
     - 407.0 to 490.2
     - 683.5 to 686.1
     - +97.9 to +139.6
     - 3.8 to 11.4
     - 190.7 to 191.4

The offsets written above keep their values for the frozen RTL. At the window table the balancing offset is now late, since the read stage moved the base add out of the read's cycle, and it would cost about 370 hold cells against 62 saved at the written offset. The retire group balances early, but the loop starts and ends in the group, and its 83 ps out lead to the done report's registers beside it.

The routed layout of commit ac488fe gives the same figures taken back to zero offset by the offsets it achieved (make schedule-paths-final). Routing cost the table's read side about 50 ps and its address side nothing, so on that layout the table balances at -52 ps, with 35.3 ps out and 139.4 ps in at zero offset (63.1 and 111.6 ps at its -27.8 ps). The store clocks balance at -31 to +6 ps with more than 378 ps on both sides, and their inputs miss hold at FF by 12 to 17 ps at zero offset, so the written offset saves 143 to 244 cells per macro. The reorder buffer's inputs keep 139 ps and the retire group 91 ps in, 98 ps out and 121 ps inside it. The offsets are set again from the routed paths of the frozen RTL.

For release 2.2 the table was derived again on the placement of the frozen RTL (commit c35e2e3), with each SRAM clock pin behind its gate. The gate hangs on the tree in the pin's place, and the offset is met at the macro pin. Every offset stands. The window table has 164.8 ps in and 460.5 ps out at zero offset and its inputs keep 12.4 ps of hold at FF, so the written offset neither costs nor saves hold cells, and the balancing offset, 148 ps late, would cost about 400. The store clocks balance at -69 to -4 ps with over 335 ps on both sides, and their inputs miss hold by up to 5.5 ps, so the written offset saves 6 to 118 cells per macro. The reorder buffer keeps 230.9 ps in and 476.5 ps out. The retire group has 139.2 ps in, 67.3 ps out and 77.4 ps inside it. The FIFO clocks keep 218 ps or more into the write pins and 426 ps or more on both sides of the read pins.

The SS offsets are set this way. At FF the same paths have far more setup slack, so the FF offset follows from the structure that builds the SS one. Each early SRAM pin hangs on a chain of its own from a root buffer beside the port, built of the same buffers as the register tree, and both scale together between corners. The register tree's insertion delay at FF is about 0.66 times that at SS, so a pin 30 ps ahead of the leaf mean at SS lies about 20 ps ahead at FF, and one 60 ps ahead about 40 ps. An early clock at an SRAM moves hold margin from the SRAM's inputs to its outputs, where about 200 ps from clock to read data at FF covers it.

The chains are built after the register tree, trimmed with delay cells once routed, and trimmed last by flavour on the routed wires. The three flavours of a buffer share one footprint, and an RVT buffer slows down more from FF to SS than an SLVT one, so changing the flavour of chain buffers moves the SS offset against the FF one without new wires.

Release 2.1: ECO 2 in metal only
--------------------------------

Release 2.1 adds two functions to release 2.0 without changing its base layers. Received messages are taken and dropped, and CTRL.JOIN_OFF stops the joining of lines into one write. The Interface document gives both at the ports and registers (Link receive port, Splitting, Register map). Release 2.0's RTL, bench and flow stay as they are, so the build rebuilds release 2.0's database unchanged. The RTL and bench changes are patches that the build applies to copies, and the patched RTL is synthesized only as the reference of the equivalence check. The change is made by a script on release 2.0's routed database, with the spare cells and in metal and vias alone.

Logic of the change
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Function
     - Unit and clock
     - Logic
   * - Message drop
     - ntb_link_rx, link_clk
     - Fmt and Type[4:3] are decoded at the start of a TLP and held with the other summary fields in one more register, write_is_msg, on the summary clock gate (set when the TLP is a Msg or MsgD and its first beat is well framed). The completion FIFO write, taken at eop, is gated with it.
   * - JOIN_OFF register
     - ntb_regs, core_clk
     - CTRL bit 3, written and cleared like NO_SNOOP, from the same write enable and the same synchronized core reset, and read back in bit 3 of CTRL.
   * - JOIN_OFF in the splitter
     - ntb_splitter, core_clk
     - The splitter registers JOIN_OFF once more, beside the join decision. The registered link-busy flag takes link_busy and not that copy, so that the splitter closes each write after its line's second beat as it does when the link side has nothing queued. A write that has ended its line is not continued while the copy is 1, which also holds where its header cannot leave at once because the output buffer is full and the next line is already waiting.

The copy in the splitter delays a new value by one core_clk cycle. The register file lies about 60 um from the join decision, and the direct path missed setup at SS. An APB write completes several apb_clk cycles after the core domain takes it, so every line taken on cw after that completion still meets the new value.

The link-busy gate alone would leave one case open. A write whose line ended before JOIN_OFF applied, and whose header is held back by a full output buffer, could still take a line that arrives before the buffer drains, including a line taken on cw after the APB write completed. The second term on the join decision closes that case. It acts on the registered write-at-end flag ahead of the join decision, and not on the address compare, which limits the join path.

Spares used
~~~~~~~~~~~

The change takes 20 of the 901 spare cells, from four groups, and 881 stay tied. flow/eco2.tcl lists every connection.

.. list-table::
   :header-rows: 1

   * - Group
     - Beside
     - Cells used
     - Function
   * - spare_g20
     - register file
     - flop0, oai0, nor0, nor1, inv0, inv1
     - CTRL.JOIN_OFF (flop0, next value in oai0 from the hold and write terms of CTRL.NO_SNOOP), its read-back into bit 3 of CTRL's read value (nor0, nor1, inv0), and its value towards the splitter (inv1)
   * - spare_g32
     - splitter
     - flop0, nand0, inv0, inv1, oai0
     - the splitter's copy of JOIN_OFF (flop0), the link-busy gate (nand0, inv0), and the term on the write-at-end flag (inv1, oai0)
   * - spare_g29
     - link receive unit (west of the east port column)
     - flop0, nor0, nor1, nand0, nand1, aoi0, inv0
     - the message decode of Fmt, Type[4:3], sop and the TLP state (nor0, nand0, nand1, nor1, aoi0, inv0) and the message flag (flop0) on the summary clock gate's leaf
   * - spare_g18
     - completion FIFO
     - inv0, oai0
     - the completion FIFO write, gated with the message flag

The three flops join the chain of their clock next to neighbours on the same leaf: JOIN_OFF on chain 2 after CPL_TIMEOUT bit 6, its copy on chain 1 after a byte-enable register of the open write, and the message flag on chain 6 after a completion FIFO requester bit. Chains 1, 2 and 6 grow by one flop each.

Metal-only rules
~~~~~~~~~~~~~~~~

No cell is added, removed, moved, resized or given another flavour, and the fill and tap cells stay, so every base layer is that of release 2.0. Wires and vias change on M1 to M7 and V1 to V7 only, and M8, M9 and V8 stay as released. The new logic takes spare gates and spare flops. A used spare is freed by cutting its inputs from its group's tie nets, and the script first lifts dont_touch from exactly the spares that it uses and their tie nets. Every spare flop that is used takes its clock from the leaf net of the registers it sits beside, its reset through a gate from the synchronized reset of its domain (never a reset pin), and a place on the nearest chain of its clock (SI from the previous flop's QN, its QN to the next flop's SI, SE from scan_en), so full scan holds. Setup and hold are repaired only with what the layout already holds, that is other spares, another routing or another group.

Sizes and margins
-----------------

Flush interval, round trip and flush tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full rate the link is the bottleneck. A 4 KB descriptor is 16 headers, 128 payload entries and two flush reads (one intermediate), 146 entries in 130 link cycles, so the store fills at r = 1.12 entries per ns. A 256 B descriptor is 10 entries in 9 cycles, 1.11 per ns.

An entry is freed when a flush after it completes. The oldest entry waits for the next flush to be inserted (at most N plus one write, 128 + 8 entries), for that flush to pass the outbound backlog (64 data beats and 8 headers, 72 entries), and for the round trip T, measured at the block's ports, plus about 8 ns of crossings and the completion path. Full rate holds while

  N + 8 + 72 + r (T + 8 ns) <= 512.

With N = 128 this gives T <= 263 ns for 4 KB descriptors, the worst case among the full-rate workloads, and T <= 380 ns for 256 B descriptors, which flush every 10 entries. The specification's round-trip limit for full rate is therefore 260 ns. An estimate at one entry per ns gives about 300 ns, which is too high. A smaller N would raise the limit at the cost of one link cycle per flush. N = 128 keeps that cost below 1% and leaves the store four flush intervals deep. Progress needs N + 9 + 1 <= 512, so that a full store always holds a sent flush.

A flush tag is held from the flush's store write to its completion: the backlog (72 ns at most), T and the 8 ns. With 256 B descriptors one flush is sent every 9 ns, so

  FLUSH_TAGS >= (72 + T + 8) / 9 = 38 at T = 260 ns.

The floor is 38 tags. FLUSH_TAGS is 64 until the first synthesis counts the cells, and is then set within 38 to 96 to come nearest 48,000 instances. At 64 tags the tags limit 256 B descriptors to T <= 496 ns, so the store is the binding limit. The index field has 7 bits, so 128 tags would be the structural maximum.

Lines whose byte enables split every DW into its own write put two entries into the store per link cycle. They fill the store faster than it drains, and cw_ready then paces them. Full rate is not required for them.

Outbound and completion FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data FIFO must hold a whole write (8 beats), because its header follows its payload and the link side cannot start a write before its header. Its pointer loop across the crossing (two synchronizer stages each way and the pointer registers) takes about 8 cycles, so 16 beats would sustain full rate. The depth is the fakeregfile_64x64's 64 words, four macros wide. The depth lets the core side, which runs 6% faster and can burst a whole descriptor, stay eight 256 B writes ahead of the link, and it sets the 72-entry backlog above.

The header FIFO holds 16 entries. With 256 B descriptors the 64 beats of data come with 8 headers and 8 flush reads, so the header FIFO fills no earlier than the data FIFO. With one-beat writes it fills first, and its 16 entries still cover the 8-cycle pointer loop.

Completions arrive at most one per link_clk cycle and K1 takes one per core_clk cycle, which is faster. The completion FIFO only has to cover its own pointer loop of about 6 cycles, and 8 entries do so. lk_rx_ready falls when it is full.

Latency
~~~~~~~

The budget is 10 core_clk plus 6 link_clk cycles, 15.43 ns at 943 ps and 14.33 ns at 833 ps. An isolated line in an idle block takes the following cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - first beat into C1, second beat one cycle later
     - 1 core
   * - C2 to C5 of the second beat, C3 in two cycles, header written with it
     - 6 core
   * - header FIFO write pointer registered and Gray-coded
     - 2 core
   * - two synchronizer stages, phase included
     - 2 link
   * - pointer compare and FIFO read enable
     - 1 link
   * - FIFO read data, output register, first beat taken
     - 2 link
   * - second beat taken
     - 1 link
   * - total
     - 9 core + 6 link, 14.49 ns at 943 ps and 13.50 ns at 833 ps

The reserve is about 0.9 ns at 943 ps and 0.8 ns at 833 ps. write_latency_ns is measured on every line that enters an idle block, from the core_clk edge that takes its first beat to the link_clk edge that takes its last data beat, over at least 16 phases of link_clk against core_clk.

West port
~~~~~~~~~

The west input and output delays are 65% of the period, 541.5 ps each, which leaves 291.5 ps of the 833 ps cycle inside the block, and 266.5 ps after the setup uncertainty (613, 330 and 302 ps at 943 ps). An input needs only a short wire and the setup of its port register, and the capture clock's insertion delay adds to its margin. An output needs the clock's arrival, the register's clock-to-output (about 55 ps at SS) and about 25 ps of wire, so the clock of cw_ready and the dd\_ registers must arrive by about 186 ps. Every cw\_ input therefore goes straight into a register within a few microns of its pin, every west output comes straight from a register, and the port registers are held at the leaf mean (see Skew schedule). The fan-out of the 350 input bits to the table and the store starts one cycle later, from those registers.

The minimum input delay is 0, so each input needs hold delay roughly equal to its register's clock arrival at FF. With the port registers near 80 ps at FF, about four hold buffers on each of the 510 registered west and east inputs (the unread completion data has no register) come to about 2,000 cells and 150 um2 (estimate), about 2% of the standard-cell area against the specification's 10% limit.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
     - Area (um2)
   * - flops
     - about 12,000 SDFHx1 at 0.3645 um2 (scoreboard 2,600, header FIFO 2,200, ingress 1,100, window and splitter stages 1,500, reorder vectors 800, FIFO side flops 700, completion FIFO 500, link side 1,500, registers and APB 800)
     - 4,370
   * - other cells
     - about 36,000 at 0.073 um2 average
     - 2,630
   * - standard cells
     - about 48,000, 0.146 um2 average
     - 7,000
   * - store
     - 4 x 16.72 x 84.0
     - 5,618
   * - reorder buffer
     - 16.72 x 42.0
     - 702
   * - window table
     - 16.72 x 21.6
     - 361
   * - outbound FIFO
     - 4 x 8.36 x 28.0
     - 936
   * - macros
     -
     - 7,618
   * - core at 53%
     - (7,000 + 7,618) / 0.53
     - 27,580

At 1.4:1 the core is 196.5 x 140.4 um, rounded up to whole rows and sites as 196.56 x 140.40 um (27,597 um2, 52.97%). Tap cells add about 1%. The figures rest on the cell-area assumption above, and the outline is fixed at RTL freeze from the synthesized area.

IR-drop estimate
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Basis
   * - 4 x fakeram_256x128
     - 16.0
     - 4.0 mW each, from Requirements, section 5 (estimate)
   * - fakeram_256x64
     - 2.5
     - Requirements, section 5 (estimate)
   * - fakeram7_128x64
     - 1.5
     - Requirements, section 5 (estimate)
   * - 4 x fakeregfile_64x64
     - 6.0
     - 1.5 mW each, Requirements, section 5 (estimate)
   * - standard cells
     - about 14
     - clock tree and flops about 8, logic about 5, leakage about 1 (estimate, replaced by the workload run's activity)
   * - total
     - about 40
     - about 63 mA at 0.63 V

In the 1.2 GHz grade the SRAM figures are scaled by 943/833 to 4.53, 2.83, 1.70 and 1.70 mW, which adds 3.4 mW to the macros. This first estimate left out the internal energy of the SRAMs' clock pins, which the kit's SRAM views add to the specification's figures (about 2.85 mW a clock pin), so the macros draw about 65 mW rather than 26. The grid under Power grid is sized for the full figure. The static IR-drop run uses the SRAM figures above, the views' clock energy and the workload run's activity for the cells.

Protocol models
---------------

The message protocol and the core-side pipeline are checked in Murphi before their RTL (model/messages.m and model/pipeline.m, run by model/run.sh). Both check ownership, data, order and deadlock. Each model has three descriptors, two tag indices with two epoch values, two traffic classes, and a store of four entries, smaller than its first descriptor. A verifier that runs past five minutes counts as a failure. Cover statements confirm that the cases of interest are reached, and a cover that is never hit also fails the run.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - States
     - Time
   * - messages
     - writes, intermediate and final flush reads, partner taking the TLPs of one class in order, passing those of the other class, and returning completions in any order, link down and up, time-out as a link drop, replay with fresh tags, stale completions across epochs, epoch reuse after retirement, a class change while the store is empty, a core reset with its quiet time that leaves the previous run's posted writes in the controller. Up to three drops. A completion that no state expects is an error.
     - 143,322
     - 3 s
   * - pipeline
     - C5 with header reservation and the side buffer, flush insertion, tag allocation from the registered offer, K1 with its read of the entry, K2 with supersede marks that land a cycle later, K3, the retire loop with its record read in the retire cycle and the report a cycle later, replay, time-out in the cycle of a completion, the link side pairing headers with beats. CTRL.TC changes in any cycle, the TC in use loads on an empty store, and the class is taken in C5. The partner holds posted writes and lets a flush read pass those of the other class. Descriptors use two IDs, so the third reuses the first. Up to two drops.
     - 102,500
     - 3 s

The checks are these.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - the store holds at most its entries, send lies between tail and head, an outstanding tag that is neither superseded nor marked lies between tail and head, two live tags never hold one position, the offered tag index is free, the side buffer's entry lies between tail and head, the tail never passes an entry that was not written
   * - data
     - an entry is freed only after its write landed, a descriptor is reported only after all its writes landed, the reported record is the descriptor's own, every payload beat is paired with its own header, a write of the previous run never lands after a write of the new run
   * - order
     - reports follow the descriptor order, each exactly once, and the proven frontier never moves back
   * - deadlock
     - no state without a transition, and from every state all descriptors can still be reported (liveness)

The pipeline model reads the reorder SRAM as the RTL does. In a cycle in which the head's done bit is set and no record is written, the head retires and its record is read, and the report takes the read data in the next cycle. A record write takes the single port, so the head waits for that cycle, and the read data after a write cycle is undefined, as in the SRAM's simulation model. A retire in the cycle after a record write reads the array with that write in it, and its cover statement is hit. No record is read in the cycle after its own write, because a descriptor becomes done only through a flush read that enters the store after its record is written. A copy of the model whose SRAM returns the previous record in that cycle passes with the same states, so the SRAM's behaviour there is not checked. The model writes a record in the cycle in which the descriptor's end enters the store, and the splitter writes it in that cycle or earlier. It leaves out the read data of idle cycles, which nothing takes, and the ingress and splitter stages between a report and the reuse of its ID, so a reused ID may reach C5 in the cycle in which its report is asserted. The models leave out the window unit, the splitter's joining rules, completion status, the register file and the crossings' synchronizers, whose delays they replace by arbitrary interleaving. The pipeline model clears the outbound FIFOs at a drop in one step, as the reset handshake does, so the epoch filter on FIFO entries is not exercised there. It leaves the core reset to the message model. The message model ends the quiet time at any point once every completion of the previous run has arrived, which is what the quiet time's length ensures, and does not model the length itself.

The message model gives every TLP the class in use when it is sent and changes the class in one step while the store is empty, so the load rule of the TC in use is checked in the pipeline model only. It has no addresses. A write of the previous run that lands after any write of the new run is an error, because the new run may write the same lines again. The pipeline model takes the header's class in C5. Its constant STAMP_CLASS_IN_C4 set to true takes it instead when C4 builds the header, one cycle before the write's last beat enters C5.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Each rule below was broken once in a copy of a model, and the model failed as listed. The correct models pass.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Failure
   * - a completion acts wherever its read lies
     - messages, pipeline
     - two flushes outstanding, the later one completes first, then the earlier one moves the tail back over freed entries
   * - no supersede marking
     - messages
     - a flush's completion is delayed while the tail passes it and the store wraps. Its position lies between tail and head again, it acts and frees entries whose writes have not landed.
   * - an epoch value reused before its retirement time
     - messages
     - after a time-out and a link drop, a completion of the first epoch arrives in the reused epoch and matches no outstanding tag
   * - a time-out releases its tag in the same epoch
     - messages
     - the late completion arrives for a tag that is no longer outstanding, or for its reuse
   * - no quiet time after a core reset
     - messages
     - a completion of a read issued before the reset arrives for a tag index of the new run
   * - the quiet time ends while completions of the previous run are still in flight (a partner slower than the reset value of CPL_TIMEOUT)
     - messages
     - a completion of a read issued before the reset arrives after the quiet time for a tag that is not outstanding
   * - 8-bit frontier and covered descriptor
     - pipeline
     - both IDs open, the second descriptor's flush completes first, the range from the frontier to it is empty, and the first descriptor is never reported
   * - a retire in the cycle of a record write
     - pipeline
     - the first descriptor is proven, and in the next cycle the second descriptor's end writes its record while the first retires. The write takes the SRAM, and the report reads undefined data (read of undefined value in record_out)
   * - the report takes the read data two cycles after the retire
     - pipeline
     - the first descriptor retires, the second descriptor's end writes its record in the next cycle, and the report then reads undefined data (read of undefined value in record_out)
   * - no intermediate flush
     - pipeline
     - the first descriptor fills the store without a flush in it and nothing progresses
   * - the replay stops at an open write's reserved header
     - pipeline
     - the open write's re-sent header finds no payload in the data FIFO and the link side waits for good
   * - a write header takes its class when C4 builds it (STAMP_CLASS_IN_C4 true)
     - pipeline
     - a flush read completes and the store empties. CTRL.TC changes, and the TC in use takes the new class in a cycle in which C4 builds the header of a one-beat write with the old one. The write enters the store with the old class and its flush read with the new one. The partner holds the write and lets the read pass it, and the completion frees the write's entry before the write lands.
   * - the next offer searched from the valid vector alone, keeping the index taken in that cycle
     - pipeline
     - a flush read takes index 0, the valid vector at the start of the cycle still shows it free, and index 0 is offered again while outstanding
   * - K2 acts on the superseded bit as K1 read it, without the tail check
     - pipeline
     - flush reads at positions 6 and 7. The completion of 7 acts and marks 6 while the completion of 6 is in K1 and reads its superseded bit as 0. In the next cycle it acts and moves the tail back from 0 to 7, over entries that were never written
   * - the TC in use starts at 0 after a core reset, with the previous run in class 1
     - messages
     - a write of the previous run is still in the controller, a write of the new run in class 0 passes it, and the old write lands after the new one
   * - the class changes after a core reset before the new run has reported a descriptor
     - messages
     - as above, with the new run's writes in the new class

Writing the models required these decisions, all reflected above. Every flush, intermediate or final, carries the last descriptor that ended before it, and done bits are set as a range from the frontier. The frontier is a 9-bit sequence number. Because supersede marks land a cycle after the proof, the tail check on completions is part of the rule, and an assertion checks that every proof lies between tail and head. The epoch counter enters a value only after its retirement time, and no completion is matched while no epoch is current. A flush read is sent when it leaves the side buffer. The replay waits for an empty side buffer, re-sends an open write's payload and skips its reserved header. A record write holds the head for its cycle, and the SRAM's read data is treated as undefined after it. A time-out loses to a completion in the same cycle. The tag offer is registered and leaves out the index taken in its cycle. K2 acts on the entry as K1 read it, and the tail check covers a supersede mark that has not landed yet. The fabric must reuse an ID only after its report, as the Interface document states. The pipeline model reported a wrong record when its input did not keep to this. A header takes its class as it enters the store. After a core reset, software writes the previous run's class to CTRL.TC and changes it only once the new run has reported a descriptor, because that descriptor's flush read in the same class follows every posted write of the previous run.

Also shown by the models, with no fault: sending a flush read at side-buffer entry rather than at its store write, and letting the replay start beside a full side buffer, are both safe because K1 and K2 take two cycles and the side buffer drains in one. The intermediate flush's covered descriptor only shortens the time to a report, since a later final flush marks the whole range. Because the store never holds two classes, no flush read of the checked pipeline model is sent while a posted write of the other class waits in the partner, and the partner's freedom to pass such a write is never used. Loading the TC in use in a cycle in which an entry enters the empty store breaks no data check either. Only a flush read or the first beat of a write can enter an empty store, and neither proves a write of the new class. It would leave a flush read of the old class in the store ahead of writes of the new one, which the Interface document excludes, so the load rule keeps the condition.

Bench cases from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Expected outcome
     - Run
   * - Two descriptors, the second's final flush completes before the first's.
     - Both reported in order after the second completion. The first completion only releases its tag.
     - test=reorder
   * - A completion held back while 1,100 store entries pass, then delivered.
     - It only releases its tag. No report and no freed entry follow from it.
     - test=reorder
   * - Eight link drops within one CPL_TIMEOUT, then a completion from the first epoch.
     - The ninth epoch waits for the first value's retirement. The completion is dropped and counted as stale.
     - test=linkdrop
   * - A flush time-out, then its completion.
     - Replay from the tail with a fresh tag. The late completion is dropped as stale, and the descriptor reports bit 3.
     - test=timeout
   * - core_rst_n alone with flushes outstanding, their completions delivered in the quiet time.
     - Every completion in the quiet time is dropped. New descriptors from ID 0 are reported only after their own flushes.
     - test=core_reset
   * - A partner that answers after 10 us, with CPL_TIMEOUT at 1024 (15.4 us). core_rst_n alone with one flush read outstanding, CTRL.ENABLE set again more than 4096 cycles after release, then one descriptor whose flush read takes the tag of the read before the reset.
     - cw_ready stays 0 until CTRL.ENABLE has been 1 for one programmed time-out. The old completion is dropped and counted in STALE, and the next descriptor is reported only after its own flush completes.
     - test=core_reset
   * - 256 descriptors open with IDs 0 to 255, the last final flush completes first.
     - All 256 reported in order.
     - test=reorder
   * - A descriptor ends in the cycle before the head descriptor becomes done.
     - The head's report carries its own record.
     - test=reorder
   * - A descriptor of 1,025 entries (every DW its own write) followed by a full-line descriptor.
     - Both reported. The store is never full while no flush read is outstanding.
     - test=sparse
   * - lk_up falls between an open write's first payload beat and its header, at each beat.
     - The write is presented whole once, after the replay, with its own payload.
     - test=linkdrop
   * - The store empties as a flush completes, CTRL.TC is changed, and a descriptor of one line is offered on cw one core cycle later in each of 64 steps across that completion. The partner completes flush reads ahead of posted writes of another class.
     - The write and its flush read carry the same TC, and the descriptor is reported only after its write has landed.
     - test=reorder
   * - Two flush reads in consecutive cycles, the second's offer searched in the cycle the first takes the offered index.
     - The two reads carry different tags. An offer that does not leave out the taken index fails test=traffic and test=link_drop (tests/cases/offer_reuse).
     - test=traffic, test=link_drop
   * - A completion whose read the tail passed in the cycle before, read by K1 before its supersede mark lands.
     - It only releases its tag, and the tail does not move back. K2 without the tail compare fails seven runs (tests/cases/tail_check).
     - test=traffic, test=reorder, test=timeout, test=mixed
