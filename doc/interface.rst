Interface
=========

pascoite_ntb takes 64 B dirty cache lines on its west edge, sends them to the partner controller as PCIe posted writes on its east edge, and reports each descriptor on the west edge once a flush read has proved every one of its writes durable. This document gives what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - 833 ps in the 1.2 GHz grade (release 2.0), 943 ps in releases 1.0 and 1.1. Clocks the west ports, the registers and the whole write path.
   * - link_clk
     - in
     - 1000 ps, asynchronous to core_clk. Clocks every lk\_ port.
   * - apb_clk
     - in
     - 10 ns, asynchronous to both. Clocks every apb\_ port.
   * - core_rst_n, link_rst_n, apb_rst_n
     - in
     - Active-low resets, one per clock domain, asynchronous in assertion and release.
   * - scan_en, scan_mode
     - in
     - Test controls. Both must be 0 in functional operation.
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - Scan chains. scan_out is 0 outside scan shift.

A reset must be held for at least four cycles of its own clock, with that clock running. A domain leaves reset four cycles after its pin is released, because the release and the assertion both pass a two-stage synchronizer and then two more register stages. While a domain is in reset, none of its ports accepts a transfer: cw_ready, lk_rx_ready and apb_pready are 0 and dd_valid and lk_tx_valid are 0.

Cache write port (west, core_clk)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - cw_valid
     - 1
     - in
     - A beat is offered.
   * - cw_ready
     - 1
     - out
     - The beat is taken in a cycle with cw_valid and cw_ready both 1. Driven from a register.
   * - cw_data
     - 256
     - in
     - 32 bytes of the line. Byte k of the beat is the byte at address cw_addr + k.
   * - cw_be
     - 32
     - in
     - Byte enables, one per byte of cw_data.
   * - cw_addr
     - 48
     - in
     - Local byte address of the beat. Bits 4:0 are 0. Bit 5 is 0 on the first beat of a line and 1 on the second.
   * - cw_id
     - 8
     - in
     - Descriptor ID.
   * - cw_eod
     - 1
     - in
     - Set on the second beat of a descriptor's last line.

A line is two beats with the same cw_id and the same cw_addr[47:6], first bit 5 = 0, then bit 5 = 1. Beats of one line may be separated by idle cycles. A descriptor is a run of lines with one ID, ended by cw_eod. Descriptors follow each other without interleaving. IDs must be issued consecutively modulo 256, starting from 0 after a core reset, and an ID may be reused only after its done report. A line with a cw_id other than the expected one is still sent and sets ID_SEQUENCE. The done reports that follow are undefined until the next core reset.

A beat whose byte enables are all 0 is accepted and sends nothing. A line is sent as posted writes whose byte enables follow the PCIe rules, cut as given under Splitting.

cw_ready is 0 while the core domain is in reset, while CTRL.ENABLE is 0, while the link is down or a replay is queued, for the quiet time after a core reset, and whenever the write path is full. It may drop at any cycle. cw_ready falls at most five core_clk cycles after lk_up falls or a flush times out, and at most three link_clk plus six core_clk cycles (8 ns at 1.2 GHz) after link_rst_n is asserted. A beat offered in the first cycle after cw_ready rises is taken.

Descriptor done port (west, core_clk)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - dd_valid
     - 1
     - out
     - A descriptor is reported. There is no ready: a report is one cycle.
   * - dd_id
     - 8
     - out
     - Its ID.
   * - dd_status
     - 4
     - out
     - Bit 0: a line missed every window. Bit 1: a line failed the window's limit. Bit 2: the completion of the flush that proved it had a status other than successful. Bit 3: a link drop or a flush time-out came while one of its writes, or its end, was held in the replay store, so that write may have been sent again. Every write already presented on lk_tx is held there until it is proven.
   * - dd_info
     - 60
     - out
     - Bits 47:0: local address of the descriptor's first line. Bits 59:48: the number of lines, saturating at 4095.

Every output is driven from a register. Descriptors are reported exactly once each, in ID order, at most one per cycle. A descriptor is reported only when each of its writes has been followed by a flush read, sent in the link epoch in which that write was sent, whose completion has been received (see Flush reads and durability). A line that is not sent because of a window miss or a limit error still counts for its descriptor, and its status bit is set. A descriptor all of whose lines were errored is reported after a flush read too, so order is kept.

Link transmit port (east, link_clk)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - lk_tx_valid
     - 1
     - out
     - A beat of a TLP is presented.
   * - lk_tx_ready
     - 1
     - in
     - The controller takes the beat in a cycle with lk_tx_valid and lk_tx_ready both 1.
   * - lk_tx_sop
     - 1
     - out
     - First beat of a TLP. lk_tx_hdr is valid in this beat only.
   * - lk_tx_eop
     - 1
     - out
     - Last beat of a TLP.
   * - lk_tx_hdr
     - 128
     - out
     - The header, DW0 in bits 31:0. A 3-DW header leaves bits 127:96 at 0.
   * - lk_tx_data
     - 256
     - out
     - Payload, address aligned: the DW at partner address A sits in lane A[4:2].
   * - lk_tx_dwen
     - 8
     - out
     - Lanes of lk_tx_data that carry payload. 0 for a read.

All outputs come from registers and hold their values while lk_tx_valid is 1 and lk_tx_ready is 0. The beats of one TLP are presented back to back when the controller is ready. A memory write of n payload beats takes n cycles, the header beside the first beat. A flush read takes one cycle with sop, eop and no payload.

Link receive port (east, link_clk)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - lk_rx_valid
     - 1
     - in
     - A beat of a received TLP.
   * - lk_rx_ready
     - 1
     - out
     - The beat is taken in a cycle with lk_rx_valid and lk_rx_ready both 1. Driven from a register.
   * - lk_rx_sop, lk_rx_eop
     - 1 each
     - in
     - First and last beat of a TLP.
   * - lk_rx_hdr
     - 128
     - in
     - Header, valid with sop, DW0 in bits 31:0.
   * - lk_rx_data
     - 256
     - in
     - Payload. Only DW0 of the first beat is read.
   * - lk_up
     - 1
     - in
     - The link is up. Asynchronous level.

The block expects completions and, from release 2.1, messages. A received TLP that is neither a completion (Cpl or CplD) for this requester ID nor a well-framed message is dropped and sets MALFORMED. Beats after sop up to eop are taken and ignored. A beat without sop outside a TLP, or a sop inside one, makes that TLP malformed. That TLP then ends at the next eop, and a header beside the inner sop is ignored. Completion data beyond the first DW is not read. Completions already received when lk_up falls are still delivered to the core domain and count as stale. Completions still in the completion FIFO when link_rst_n is asserted are cleared with it and count in no counter. A TLP whose eop has not been taken when the link domain enters reset is dropped in the same way, and its beats taken after the reset form a malformed TLP.

From release 2.1 a well-framed Msg or MsgD (Fmt 3'b001 or 3'b011, Type 5'b10rrr) is taken and dropped with no effect. It sets no ERROR_STATUS bit, raises no apb_irq, counts in no counter and reaches no completion check, and its beats up to eop are taken and ignored as those of any other TLP. Well-framed means that its first beat carries sop outside a TLP. A message with a framing error stays malformed whatever its header says. The partner's switch and controller forward vendor-defined and power management messages to the transaction layer, and in releases up to 2.0 each one set MALFORMED and, with the bit enabled, raised apb_irq.

Register port (south, apb_clk)
------------------------------

APB with apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0], apb_prdata[31:0], apb_pready, apb_pslverr and the level interrupt apb_irq. Every access is 32 bits wide on a word address. The registers are kept in the core domain, so an access takes a few apb_clk cycles of wait (three when the clocks are at their nominal periods). An access to an unmapped address, or any access while the core domain is in reset, completes with apb_pslverr = 1 and reads 0. An access whose setup phase starts within eight apb_clk cycles after core_rst_n is released, or while the APB domain is in reset, may also complete with apb_pslverr = 1. It then reads 0 and has no effect. If apb_rst_n alone is asserted during an access, that access is ended, and a write that had already reached the core domain takes effect.

TLP formats
-----------

A request to a partner address below 4 GB (bits 47:32 all 0) is sent in the 3-DW format, as PCIe requires, and any other in the 4-DW format. Memory write header, as sent:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:29
     - Fmt
     - 3'b010 (3 DW) below 4 GB, 3'b011 (4 DW) otherwise
   * - 28:24
     - Type
     - 5'b00000
   * - 22:20
     - TC
     - TC in use when the header entered the store (release 1.1, see Traffic class and No Snoop)
   * - 12
     - Attr[0], No Snoop
     - CTRL.NO_SNOOP when the header was built (release 1.1)
   * - 9:0
     - Length
     - Payload DWs, 1 to 64
   * - 63:48
     - Requester ID
     - REQUESTER_ID
   * - 47:40
     - Tag
     - 0
   * - 39:36, 35:32
     - Last DW BE, First DW BE
     - Byte enables of the last and first DW. Last DW BE is 0 for a 1-DW write.
   * - 95:64
     - DW2
     - 3 DW: Address[31:2] in bits 95:66, bits 65:64 are 0. 4 DW: Address[63:32], with address bits 63:48 at 0.
   * - 127:96
     - DW3
     - 3 DW: 0. 4 DW: Address[31:2] in bits 127:98, bits 97:96 are 0.

The address is the partner address of the first DW. Other header bits are 0. Flush read header: Fmt 3'b000 (3 DW) for a FLUSH_ADDR below 4 GB and 3'b001 (4 DW) otherwise, Type 5'b00000, TC in use, No Snoop 0, Length 1, First DW BE 4'hF, Last DW BE 0, address FLUSH_ADDR in DW2 and DW3 as in a write, and a 10-bit tag: bits 9:8 of the tag in DW0 bit 23 (T9) and bit 19 (T8), bits 7:0 in the Tag field. Tag bits 9:7 hold the link epoch and bits 6:0 the scoreboard index.

A completion is accepted when DW0 Fmt/Type is Cpl (3'b000, 5'b01010) or CplD (3'b010, 5'b01010), DW2 bits 31:16 equal REQUESTER_ID, and it ends with eop. Its status is DW1 bits 15:13; its tag is {DW0 bit 23, DW0 bit 19, DW2 bits 15:8}. A message (release 2.1) is recognized by DW0 bits 31:29 (Fmt) equal to 3'b001 or 3'b011 and bits 28:27 (Type[4:3]) equal to 2'b10. Its routing field, Type[2:0], and every other header bit are ignored.

Splitting
---------

Consecutive lines of one descriptor whose partner addresses follow each other are joined into one write while the link side still has a TLP queued. A write is closed at a 256 B or 4 KB partner-address boundary, at a line whose byte enables it cannot take, at the end of a descriptor, when the next line does not follow, and when the link side has nothing queued. The byte enables of one write are all ones except in its first and last DW, so a line with holes is cut into several writes, one per run of enabled DWs. PCIe allows partial enables in a write of two or more DWs only where they are contiguous with the data between its first and last DW. A partial DW therefore starts such a write only with enables 1000b, 1100b or 1110b (byte 0 in bit 0), and ends one only with 0001b, 0011b or 0111b. Any other partial DW, such as 0110b or 1001b, is sent as a 1-DW write of its own, with its enables as First DW BE. The QW-aligned 2-DW case, which PCIe would also allow, is not used. A write is never longer than 256 B.

A line with every DW partial and in its own write, such as cw_be = 0x66666666 on both beats, takes 16 writes and 32 store entries. The intermediate flush keeps such a descriptor from filling the store.

From release 2.1, CTRL.JOIN_OFF = 1 stops the joining of lines. While it applies, a write never continues across a line boundary, so every write holds data of one 64 B line at most. The two beats of one line are still sent as one write where their enables allow, and the byte-enable, 256 B and 4 KB cuts stay as above. Flush reads, their order behind the writes, and replay are unchanged. A replay re-sends each write as it was stored, so a write joined before JOIN_OFF took effect is re-sent joined.

A new JOIN_OFF value applies to every line taken on cw after the APB write that sets it has completed (apb_pready). Lines taken earlier may still be joined as before, and a write that is open when the value takes effect is closed at the end of its line. The value is applied where writes are built, not where lines are taken, so a clear also reaches lines that were taken while JOIN_OFF was 1 and are still in the write path. Under back-pressure a line can wait there for hundreds of cycles. A line taken after a write that sets JOIN_OFF has completed is therefore sent in writes of its own line, unless a write that clears JOIN_OFF (or a core reset) began before its write was presented on lk_tx.

JOIN_OFF is a bring-up control, for isolating the partner's handling of joined writes. It costs link bandwidth, because each 64 B line then carries its own TLP header and framing. A descriptor of 256 B in one 256 B block leaves as four writes of 64 B in place of one of 256 B, still 8 payload beats at lk_tx. With a partner that takes every beat, the bench measured payload in 80.0% of link cycles for such descriptors with JOIN_OFF 1, against 88.9% with JOIN_OFF 0 (test=traffic). On a PCIe link with 4 B framing, a 16 B header and a 4 B LCRC per TLP, the descriptor also takes 352 B of link bytes in place of 280 B, so the payload share of the link falls from 91.4% to 72.7%, a loss of about 20% of write bandwidth. A core reset returns JOIN_OFF to 0.

Address translation
-------------------

The window table has 128 entries. WINDOW_SIZE.LOG2 = s selects windows of 2^s bytes (s from 12 to 40). A beat's window is index = cw_addr[s+6:s], and its offset is cw_addr mod 2^s. An entry is {VALID in bit 63, LIMIT in bits 62:48, BASE in bits 47:0}. BASE must be line aligned, and its bits 5:0 are read as 0. The line is sent to BASE + offset, modulo 2^48, when VALID is 1 and offset < LIMIT x 4096; LIMIT = 0 means the whole window. A line with VALID = 0 is a window miss, one with the offset at or past the limit a limit error; either is not sent, counts in ERROR_STATUS and sets its descriptor's status. The translation is done per line, on its first beat.

Flush reads and durability
--------------------------

Every TLP the block sends is held in the replay store (512 entries of 32 bytes; a header takes one entry and each payload beat one) until a flush covering it completes. After each descriptor's last write a flush read follows in the same stream. A flush read is also inserted between two writes once 128 entries have been written since the last flush read, so that a descriptor larger than the store still frees entries. Where a descriptor's last beat sends nothing (all byte enables 0, or an errored line), such a flush read can follow the descriptor's last write directly, and the descriptor's own flush read then comes next with no write between them.

A completion is acted on only when its tag is outstanding in the current epoch, its read lies between the store's oldest unproven entry (tail) and its newest (head), and no later completion has already moved the tail past it. It then frees every entry up to and including its read, and every descriptor whose last write lies before it becomes done. A completion with a status other than successful still proves order; it sets CPL_ERROR and bit 2 of the status of each descriptor that it makes done. Any other completion only releases its tag, and one from an earlier epoch is dropped and counted as stale.

CPL_TIMEOUT must be at least the partner's longest completion time, because the time-out, the reuse of an epoch value and the quiet time after a core reset all rest on it. The time-out counts from the flush read's entry into the replay store, so CPL_TIMEOUT must cover the partner's longest completion time plus the time a read waits in the block and for lk_tx_ready, about 80 ns at full rate with lk_tx_ready high. A read held longer times out and is handled as a link drop. A flush read that has no completion after CPL_TIMEOUT (the time-out is taken between 1.0 and 1.0625 times the programmed value) is handled as a link drop: the epoch advances and the store is sent again from its tail, so the read is issued once more with a fresh tag. The descriptors that were waiting report bit 3 in their status.

CPL_TIMEOUT counts core_clk cycles, so the time that one value gives follows the chip's clock.

.. list-table::
   :header-rows: 1

   * - Grade
     - core_clk
     - Unit of CPL_TIMEOUT (16 cycles)
     - Time-out at the reset value of 256
   * - release 2.0
     - 1.2 GHz (833 ps)
     - 13.33 ns
     - 3.41 us
   * - releases 1.0 and 1.1
     - 1.06 GHz (943 ps)
     - 15.09 ns
     - 3.86 us

The value must be computed for the grade in use. A value written for 1.06 GHz gives 11.7% less time at 1.2 GHz.

Traffic class and No Snoop
--------------------------

CTRL.NO_SNOOP, CTRL.TC and STATUS.TC_IN_USE exist from release 1.1. In release 1.0 they read as 0 and every TLP carries TC 0 and attributes 0.

Every TLP carries the TC in use, writes and flush reads alike. PCIe orders TLPs only within one traffic class, so a flush read proves only the writes of its own class. The block therefore never holds TLPs of two traffic classes in the replay store. A header takes the TC in use in the cycle it enters the store. A value written to CTRL.TC becomes the TC in use in the first cycle in which the store, its side buffer included, holds no entry and takes none. Until then the block goes on with the previous value, which STATUS.TC_IN_USE shows. Under traffic that never lets the store empty, the new value waits indefinitely. Software that must change the class stops giving descriptors after the current one, waits until STATUS.IDLE is 1 and STATUS.TC_IN_USE equals CTRL.TC, and then resumes.

A memory write carries No Snoop (Attr[0]) when CTRL.NO_SNOOP is 1 in the cycle its header is built. A header is built when its write closes, at or after its last payload beat. At the ports this means that a write whose first beat is taken on cw after the APB write to CTRL has completed carries the new value, a write presented on lk_tx before that APB write began carries the old one, and writes in between may carry either. In stream order the value changes once for each CTRL write. Flush reads never carry No Snoop.

A write held in the store is replayed with the header it was first sent with, and a flush read that is issued again after a link drop or a time-out keeps the class of its first issue, with a fresh tag. Both equal the TC in use, because the store has held entries since they were built.

A core reset returns CTRL.TC, CTRL.NO_SNOOP and the TC in use to 0. The quiet time after it orders completions only. A posted write of the previous run can still be in flight in the controller, and a write of the new run in another class could pass it. Software therefore writes CTRL.TC with the previous run's class before it sets CTRL.ENABLE, as it writes CPL_TIMEOUT, and changes the class afterwards only through the procedure above, once a descriptor of the new run has been reported.

Link drop and replay
--------------------

When lk_up falls, or link_rst_n is asserted, the epoch advances, cw_ready falls, every outstanding flush tag is released, and both outbound FIFOs are emptied. The link side drops any FIFO entry of an earlier epoch, so a TLP is either presented whole or not at all. After lk_up falls, a TLP of the old epoch can still start on lk_tx (lk_tx_sop and lk_tx_valid set) at any of the next eight rising edges of link_clk, and never later. The eight edges cover the five core_clk and three link_clk cycles (7.7 ns) that the drop takes through the crossings into the core domain and back. When lk_up is 1 again and the link domain is out of reset, the store is sent again from its tail, headers and payloads unchanged and flush reads with fresh tags, and new lines are taken after the replay has been queued. A fall of lk_up or a link reset that comes before the replay after the previous drop has started belongs to that drop, is not counted in LINK_DROPS and does not advance the epoch. An epoch value (3 bits) is not used again until CPL_TIMEOUT has passed since the outbound FIFOs were emptied behind the drop that left it, which is after a TLP of that epoch held on lk_tx has been taken.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - Every open descriptor is dropped and not reported. The registers return to their reset values and the window table keeps its contents but is marked invalid until written. A TABLE_CMD read of an entry not written since the reset returns VALID 0 and the other bits as last written, undefined after power-up. After core_rst_n is asserted, a TLP can still start on lk_tx at any of the next six rising edges of link_clk, and never later. The link side finishes the TLP it is presenting, then empties the outbound FIFOs. After release, cw_ready stays 0 and every completion is dropped and counted in STALE for the quiet time, so that no completion of a read sent before the reset, or held on lk_tx across it, can prove a later write. The quiet time is counted from the time the outbound FIFOs run again, which is after the link domain is out of reset and the TLP presented at the reset has been taken, and ends when CTRL.ENABLE has then been 1 for between 1.0 and 1.0625 times the time-out programmed in CPL_TIMEOUT. CPL_TIMEOUT must therefore be written before CTRL.ENABLE is set. The next descriptor ID expected is 0.
   * - link_rst_n alone
     - Acts as a link drop. A TLP being presented is cut, and lk_tx_valid is 0 until the link domain is out of reset.
   * - apb_rst_n alone
     - Ends an APB access in flight with an error. The registers, the window table and the traffic are not affected.

Register map
------------

Every register is 32 bits. Reset values are 0 unless given, and bits that the table does not list read as 0 and ignore writes. A write to a read-only register and a read of TABLE_CMD complete without error. The write is ignored and the read returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0: ENABLE (cw_ready may rise). 1: IRQ_ENABLE. 2: NO_SNOOP (writes carry Attr[0]), from release 1.1. 3: JOIN_OFF (no write continues across a line boundary, see Splitting), from release 2.1. 6:4: TC (traffic class of every TLP, taken as the TC in use once the store is empty), from release 1.1.
   * - 0x004
     - STATUS
     - RO
     - 0: LINK_UP, 1 while lk_up, as seen by the core domain, is 1 and the outbound FIFOs are running; 0 while the link domain is in reset and while the FIFOs are cleared after a drop, a flush time-out or a core reset. 1: REPLAY, 1 while the store is being sent again after a drop or a time-out, from the time the link is up until new lines are taken. 2: QUIET (the time after a core reset). 3: IDLE (nothing held in the store). 6:4: TC_IN_USE (traffic class of the TLPs entering the store), from release 1.1. 15:8: EPOCH (bits 10:8). 31:16: entries held in the store.
   * - 0x008
     - WINDOW_SIZE
     - RW
     - 5:0: LOG2, reset 12. Values below 12 read and act as 12, above 40 as 40.
   * - 0x00C
     - FLUSH_ADDR_LO
     - RW
     - 31:2: flush read address bits 31:2.
   * - 0x010
     - FLUSH_ADDR_HI
     - RW
     - 15:0: flush read address bits 47:32.
   * - 0x014
     - REQUESTER_ID
     - RW
     - 15:0: requester ID of every request, and the one completions must carry. REQUESTER_ID is written only while STATUS.IDLE is 1, and before CTRL.ENABLE is set, because a replay re-sends requests with the ID they were built with.
   * - 0x018
     - CPL_TIMEOUT
     - RW
     - 15:0: flush completion time-out in units of 16 core_clk cycles, reset 256 (4096 cycles). 0 reads as 0 and acts as 1. The unit is 13.33 ns at 1.2 GHz and 15.09 ns at 1.06 GHz.
   * - 0x020
     - TABLE_INDEX
     - RW
     - 6:0: window table entry for TABLE_CMD.
   * - 0x024
     - TABLE_DATA_LO
     - RW
     - Entry bits 31:0.
   * - 0x028
     - TABLE_DATA_HI
     - RW
     - Entry bits 63:32.
   * - 0x02C
     - TABLE_CMD
     - WO
     - Write 1: write TABLE_DATA to the entry. Write 2: read the entry into TABLE_DATA. Other values have no effect. The access is done before the APB write completes.
   * - 0x030
     - ERROR_STATUS
     - W1C
     - 0: WINDOW_MISS. 1: LIMIT. 2: CPL_ERROR. 3: CPL_TIMEOUT. 4: STALE (completion from an earlier epoch). 5: UNEXPECTED (tag not outstanding). 6: MALFORMED. 7: ID_SEQUENCE.
   * - 0x034
     - IRQ_MASK
     - RW
     - One enable per ERROR_STATUS bit. apb_irq = CTRL.IRQ_ENABLE and any enabled error bit set.
   * - 0x038
     - FLUSH_DATA
     - RO
     - DW0 of the last completion that was acted on since the core reset, 0 before the first. For a Cpl, which has no data, bits 31:0 of lk_rx_data of its first beat.
   * - 0x040
     - LINES
     - RO
     - Lines passed from the ingress to the window unit, modulo 2^32. A line taken on cw that waits in the ingress buffer counts when it leaves.
   * - 0x044
     - WRITES
     - RO
     - Memory writes queued, first sends only.
   * - 0x048
     - FLUSHES
     - RO
     - Flush reads issued, re-issues included.
   * - 0x04C
     - DONE
     - RO
     - Descriptors reported.
   * - 0x050
     - STALE
     - RO
     - Completions dropped as stale.
   * - 0x054
     - TIMEOUTS
     - RO
     - Flush time-outs.
   * - 0x058
     - LINK_DROPS
     - RO
     - Falls of lk_up and link resets seen by the core domain. One that comes before the replay after the previous drop has started belongs to that drop, is not counted and does not advance the epoch. Flush time-outs count in TIMEOUTS only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A TABLE_CMD write and the lookups of the same window
     - The table is single ported and the lookup wins. The table access takes the first cycle without a lookup, at most two cycles later. Lines whose lookup is before that cycle use the old entry, later ones the new.
   * - A record write and a retire read of the reorder buffer
     - The write wins and nothing is reported in that cycle.
   * - Completions for several outstanding flushes
     - Any order is allowed. The first completion to arrive that lies in range makes done everything before its read. A completion for an earlier read that arrives after it only releases its tag.
   * - A completion in the same cycle as the tag's time-out
     - The completion wins.
   * - lk_up falls at any stage of a write
     - The write is either presented whole before the drop, or not at all and then replayed.
   * - A CTRL write and the build of a header in the same core_clk cycle
     - The header takes the old NO_SNOOP. A header built in the next cycle takes the new one.
   * - A CTRL.JOIN_OFF write and lines of an open write (release 2.1)
     - The rule is judged by the cycle in which each line was taken on cw. Every line taken after the APB write that sets JOIN_OFF completed is sent in a write of one line at most, until a write that clears it begins. Lines taken before may be joined or not, and an open write closes at the end of its line once the new value applies.
   * - A CTRL write that clears JOIN_OFF while lines taken with JOIN_OFF 1 wait in the write path (release 2.1)
     - Joining resumes for every write presented on lk_tx after the clearing write began, and such a write may join lines that were taken while JOIN_OFF was 1.
   * - CTRL.JOIN_OFF set while joined writes are held in the store, followed by a link drop (release 2.1)
     - The replay re-sends every stored write unchanged, joined writes included. Lines taken after the APB write are stored unjoined, so their replay is unjoined too.
   * - A message received in the first cycle after a link reset ends, or while a link drop replays (release 2.1)
     - The message is taken and dropped as at any other time, and the completions around it are delivered and checked as without it.
   * - The TC in use changes in the cycle a header is built
     - The header has not entered the store yet and takes the TC in use of the cycle it enters, which is the new one. The TC in use cannot change again while that header is held.
   * - A CTRL.TC write while the store holds entries, followed by a link drop or a time-out
     - The replay resends every header unchanged and the flush reads with the TC in use. The new TC still waits for the store to empty.
   * - A counter read and an event of that counter in the same core_clk cycle
     - The core domain decodes a read in the cycle after it sees the synchronized request, and the read returns the value that the counter holds at the start of that cycle. It counts every event up to the cycle before, and an event in the decode cycle itself counts toward the next read. The value is exact in every cycle, also when the event carries into the upper bits or wraps the counter at 2^32, and the read takes no extra cycle.
   * - A reset of one domain
     - As given under Resets of one domain. The first transfer offered in the first cycle after the port's ready rises is taken.
