Write path at 833 ps
====================

Release 1.1's routed database, timed against the 833 ps constraints at SS with 5% OCV, failed three core_clk groups of the write path and left five more under +30 ps. Placement of the same RTL at 833 ps (ideal clocks, placement parasitics) showed the same paths near the top of its list. Each group was traced in a path report of the placed design before its RTL changed. The figures below are setup slack at SS.

.. list-table::
   :header-rows: 1

   * - Group
     - Routed, release 1.1 (ps)
     - Levels
   * - u_splitter.main_q -> u_store.memory_data_q
     - -36.2
     - 12
   * - u_window.u_table.u_macro -> u_window.tr_addr
     - -7.3
     - 12
   * - u_ingress.count_q -> u_window.u_table.u_macro
     - -4.3
     - 11
   * - u_outbound.dw_space -> u_store.head_q
     - +8.8
     - 13
   * - u_window.lookup_index_q -> u_window.tr_limit
     - +10.1
     - 13
   * - u_window.tr_be -> u_splitter.write_last_be_q
     - +26.6
     - 13
   * - u_outbound.dw_space -> u_store.side_valid_q
     - +28.4
     - 13
   * - u_splitter.main_q -> u_store.memory_enable_q
     - +28.9
     - 14

Store write data
----------------

main_q[13] is the entry's first-beat flag. It set the payload's position parity, the fit beside a pending flush and with them the pair of the side buffer and of a new header or flush, and these selects fanned out to the 512 data registers of both pairs through a three-way select and a hold::

    u_splitter.main_q[13]/QN       48.4   SDFHx4_SL
    _057380_/Y  XNOR2x1           119.0   payload position parity
    _057405_/Y  AND2x4            151.1
    rebuffer5317, 5314, 3654      311.2   fan-out 7, 11, 17
    _058283_/Y  OA332x1           441.0   three-way select, 16.1 fF
    _058285_/Y  AO32x1            598.6   hold
    u_store.memory_data_q[1][172]/D       slack +160.5 placed, -36.2 routed in release 1.1

At placement the data bits themselves were worst, through the same select and hold (main_q[120] to memory_data_q[0][98], +59.8 ps, 7 levels).

The placement is now formed for both values of the flag from registered state, and the flag picks one. The address and data registers load in every cycle with the payload beat as the default, because a macro is enabled only where an entry or a replay read goes, so no hold and no acceptance reaches them. A header entry differs from its data only in the class and the upper half, so the entry's data meets one select. Further paths of the store had causes of the same kind. The open write's header position (flush_valid to open_pos_q, +102.0 ps, 16 levels) is now head plus the pending flush, without the add and subtract. The header push register (mode_q to hw_hdr, +101.2 ps, 13 levels) takes the read data while a replay read is held and the flush or entry otherwise. The room flags compared the store size less the occupancy, two subtractions in a row (tail_q to room_q, +54.1 ps in one placement, 17 levels), and now compare the occupancy with each bound.

Window table
------------

The table was late on both sides. On its address side the skid buffer's count selected the 350 bits of the beat, and its buffer tree lay before the index logic::

    u_ingress.count_q[1]/QN        47.3   SDFHx4_SL
    rebuffer6333, 6164, 3188      270.7   fan-out 19, 38, 31
    _048810_/Y  OAI22x1           291.3   beat select
    _048908_ ... _048919_         541.4   index, 29 window sizes
    _048921_/Y  AO32x2            618.8   register access select
    u_window.u_table.u_macro/addr_in[3]   slack +50.2 placed with the clock 60 ps early

On its read side the 240 ps access, the 48-bit add and the translated beat's selects shared a cycle::

    u_window.u_table.u_macro/rd_out[6]   239.8
    _055773_ ... _056054_ (adder)        625.4   11 levels
    _056056_, _056057_ AO32x1            701.3   fresh or kept partner, hold
    u_window.tr_addr[43]/D               slack +88.2 placed with an ideal clock, -7.3 routed with it 60 ps early

With the sum of both sides near +140 ps at placement, no clock offset could give each of them +100 ps, and release 1.1's routed read side had 155 ps less than this placement shows.

The ingress now forms the window index from the port register and from the buffer head side by side and selects it with a register of its own that equals count = 0. The window gets a read stage (C3a): the table's data, the line's limit field and miss flag and the beat are registered in the cycle after the read, and the base add and the limit compare run from registers into the translated beat (C3b). The line's base, limit and miss flag are kept for its second beat and for a first beat that waits. The offset needs no bit above bit 39, since the register file holds the window at 2^40 or below. The read stage adds one core cycle to every line and about 430 registers. The miss flag's 128-to-1 select of the valid vector (lookup_index_q to tr_limit) now ends at the read stage as well.

Space flags
-----------

The store compared the outbound free counts with its push and replay-read bounds in front of its accept logic (dw_space to head_q, +8.8 ps routed, the compare taking three of 13 levels). The outbound FIFO now registers four flags with the same bounds at the same edge, each compare made on the registered pointers, and the cycle's write picks one of two bounds.

Results
-------

Placement at 833 ps with the final RTL (commit 652e07b), ideal clocks. The SRAM paths are given with the SRAM clock at the leaf mean and, where it matters, 60 ps early.

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps)
     - After (ps)
   * - main_q -> memory_data_q
     - +59.8
     - +164.0
   * - main_q -> memory_enable_q
     - +165.9
     - +260.8
   * - count_q -> table address, clock 60 ps early
     - +50.2
     - +314.0
   * - port_q -> table address, clock 60 ps early / at the mean
     - +159.1 / +219.1
     - +66.3 / +126.3
   * - table read data -> tr_addr, ideal clock
     - +88.2
     - the read stage, +401.4
   * - read stage -> tr_addr, tr_limit
     - (none)
     - +80.4, +92.1
   * - lookup_index_q -> tr_limit (read stage after)
     - +121.3
     - +123.0
   * - dw_space or the flags -> head_q
     - +178.1
     - +222.6
   * - flush_valid -> open_pos_q
     - +102.0
     - +355.1
   * - mode_q -> hw_hdr
     - +101.2
     - +188.1
   * - store macro -> read_data_q, clock at the mean
     - +401.7
     - +379.8
   * - store registers -> macro pins, clock at the mean
     - +437.2
     - +379.6

With its clock at the leaf mean the window table has +126 ps on its address side, which now binds, and +401 ps on its read side, so every offset from about -25 ps to +300 ps leaves both sides +100 ps or more. The store's write and read sides each have about +380 ps at the mean. Neither SRAM group needs an early clock any more, and an offset of 0 suits both.

The port register path into the table (+126 ps) is set by the index logic over 29 window sizes and the register access select, in RVT cells that placement chose for leakage. The flop-to-flop paths of the read stage (+80 and +92 ps) and the splitter's byte-enable segments (tr_be to write_last_be_q, +100 ps, unchanged RTL) come out of synthesis as ripple structures in RVT and LVT, because synthesis with ideal clocks saw slack on them. Placement does no setup repair, so these settle between +80 and +110 ps in every run here, and the same groups moved by up to 50 ps between runs in which their own RTL had not changed.

.. list-table::
   :header-rows: 1

   * - Synthesis at 833 ps
     - Before (b9c99b6)
     - After (652e07b)
   * - cells
     - 46,893
     - 48,062
   * - registers
     - 13,892
     - 14,323
   * - area (um2)
     - 14,761
     - 14,906

The cells grow by 176 um2 after the scan swap (8,320.6 to 8,496.4 um2), most of it the window's read stage. In the outline frozen for release 1.x the utilization moves from 52.96% to 53.55%, past the floorplan check's 53.5%. The outline is derived again from 53% at release 2.0's RTL freeze, and at 53% this netlist gives 3,822 sites by 546 rows.

The locked bench passes before and after. The workload's write latency grows by one core cycle and the throughput is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (b9c99b6)
     - After (652e07b)
   * - write_latency_ns (bound 14.33)
     - 12.154
     - 12.993
   * - link_throughput_pct (at least 88.88)
     - 88.89
     - 88.89

The run with mutants and coverage (``signoff run signoff/pascoite_ntb_1200.toml --only design,bench,mutants,coverage``, 19 minutes) passed. The bench passed 17 of 17 items and coverage 3 of 3. The whole-design draw caught 30 of 30 mutants (two more proved equivalent and one set aside), among them mutants of the new window index and its select register. The control draw caught 18 of 20, and the survivors are 96 and 108 of the window table's access state, the same two as in the second mutants run. The lines left uncovered in the changed modules are the outbound FIFO's reset handshake and the splitter's saturating line count, none of them changed here. The four-state runs and the 36 runs from random starts pass with the new assertion on the index select. ``make window-mutants`` still proves survivors 96 and 108 equal at the ports of the register file and window unit (411 s and 329 s, against 315 s and 340 s before the read stage), and its control copy comes out different.

Not checked
-----------

No layout past placement was built, so the routed slack and the achieved clock arrivals of the new RTL are not known. The pipeline model was not run again, because the store's pipeline keeps its behaviour and the window unit lies outside the models. The store's new placement function was compared with the former expressions by enumeration over all 768 combinations of its inputs, and they agree. Its address and data registers now differ from the old ones in cycles without a write, so no equivalence check of the registers was run. The ready chain from the splitter through both window stages into the skid buffer (tr_be to u_ingress.slot0_q) ranged from +43 to +172 ps between placements and was left as it is.
