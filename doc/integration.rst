Integration notes
=================

pascoite_ntb is a flat ASAP7 block, one per mirror link, so the chip carries two instances. These notes give what chip integration needs beyond the Interface document, which defines the ports, registers and the effect of each reset. Release 2.0 is the 1.2 GHz grade of the block, built again from release 1.1's function with core_clk at 833 ps. Release 2.1 adds two functions to release 2.0 in metal and vias alone (see Release 2.1).

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - core_clk period and setup uncertainty
     - 943 ps, 28.3 ps
     - 833 ps, 25.0 ps
   * - west input and output delay (65% of the period)
     - 613 ps
     - 541.5 ps
   * - left inside the block at the west port, after the uncertainty
     - 302 ps
     - 266.5 ps
   * - bound on every crossing into or out of core_clk
     - 943 ps
     - 833 ps
   * - die outline
     - 207.414 x 148.770 um
     - 209.304 x 150.120 um
   * - pin names, edges, layers and order
     - as listed under Pins
     - unchanged
   * - pin positions
     - as in release 1.1's LEF
     - moved with the outline, at most 1.2 um, see Pins
   * - CPL_TIMEOUT unit (16 core_clk cycles) and time-out at its reset value
     - 15.09 ns, 3.86 us
     - 13.33 ns, 3.41 us
   * - shortest core_rst_n pulse (four core_clk cycles)
     - 3.77 ns
     - 3.33 ns
   * - SRAM power per 256x128, 256x64, 128x64 and 64x64 macro (estimates)
     - 4.0, 2.5, 1.5 and 1.5 mW
     - 4.53, 2.83, 1.70 and 1.70 mW
   * - shift-mode Liberty models
     - functional arcs kept, pessimistic on some link inputs
     - scan ports, resets and clocks only
   * - skew schedule as built
     - in these notes
     - a hand-off file of its own, pascoite_ntb_schedule.rst
   * - spare cells
     - none
     - see Spare cells

link_clk (1.0 GHz), apb_clk (100 MHz), the east and south budgets, scan shift at 100 MHz and every port and register are unchanged.

Release 2.1
-----------

Release 2.1 is release 2.0 with two functions added as ECO 2, a change in metal and vias alone on release 2.0's routed database that uses its spare cells (Specification, Release 2.1: ECO 2 in metal only). Every cell, its place and its flavour, the outline, the pins, the supply straps and the blockages are those of release 2.0, and release 2.1's LEF equals release 2.0's byte for byte. Ports, clocks, resets, port budgets and every other register are unchanged. ``make eco2-handoff`` writes release 2.1's views from the ECO's layout into build/eco2/handoff/ and checks them as release 2.0's were (runs/handoff-2.1.rst).

Received messages are taken and dropped. A well-framed Msg or MsgD on the link receive port, recognized by Fmt and Type[4:3] of its first header DW (lk_rx_hdr[31:29] and lk_rx_hdr[28:27] with lk_rx_sop), is taken up to its eop and dropped with no effect. It sets no ERROR_STATUS bit, raises no apb_irq, counts in no counter and reaches no completion check. Up to release 2.0 every message that the partner's switch or controller forwarded to the transaction layer set MALFORMED and, with that bit enabled, raised apb_irq. A message with a framing error is still malformed. The rule is given in the Interface document (Link receive port, TLP formats).

CTRL.JOIN_OFF (CTRL bit 3, 0 after a core reset) stops the joining of lines into one write. While it is 1 no write continues across a 64 B line boundary, so a descriptor of 256 B leaves as four writes of 64 B in place of one of 256 B. A new value applies to every line taken on cw after the APB write that sets it has completed. The value is applied where writes are built, so a clear also reaches lines taken while it was 1 that still wait in the write path. Flush reads, their order behind the writes and replay are unchanged, and a replay re-sends each write as it was stored. The bit is a bring-up control for isolating the partner's handling of joined writes. It costs about 20% of the link's write bandwidth, so it is left at 0 in operation. The rule and its cost are given in the Interface document (Splitting, Register map).

Masks
~~~~~

Release 2.1 changes twelve masks: M2 to M7 and V1 to V6. Every base layer, M1, V7, M8, V8 and M9 keep release 2.0's geometry. The base layers are every layer below M1 and the cells' own layers. V0 is the contact from M1 down to the local interconnect (LIG and LISD) and is drawn inside the cells alone, so it counts as a base layer. The ECO routes on M2 to M7. Its routing ends with 19 more M1-to-M2 vias than release 2.0, and their M1 pads lie within the cells' M1 pins, so the GDS holds 19 more M1 shapes with no change of M1's geometry.

The table is the XOR of each GDS layer of the two releases over the whole hierarchy, written by ``make eco2-masks``, which fails where a base layer, the placed cells' own shapes on any layer, a pin or label layer, M8, M9 or V8 differ.

.. include:: eco2_masks.rst

Spare cells used
~~~~~~~~~~~~~~~~

The change takes 20 of the 901 spare cells, in four groups. 881 spare cells are left, 103 of them flops, and 49 of the 53 groups are untouched. Every spare in the table below is freed from its group's tie nets. The cells left in these four groups stay tied, as do both tie cells of each group.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Logic
     - Cells used
     - Cells left in the group
   * - spare_g20
     - 74.844, 39.150
     - CTRL.JOIN_OFF register, its next value and its read-back into CTRL bit 3
     - SDFHx1, OAI22x1, 2 NOR2x1, 2 INVx2
     - 2 INVx2, 2 BUFx2, 2 NAND2x1, AOI22x1, XOR2x2, SDFHx1
   * - spare_g32
     - 25.596, 65.610
     - the splitter's registered copy of JOIN_OFF, its gate on the link-busy flag and its term in the join decision
     - SDFHx1, NAND2x1, OAI22x1, 2 INVx2
     - 2 INVx2, 2 BUFx2, NAND2x1, 2 NOR2x1, AOI22x1, XOR2x2, SDFHx1
   * - spare_g29
     - 157.032, 47.250
     - message decode of lk_rx_hdr[31], [29], [28] and [27] at lk_rx_sop, and the message flag register
     - SDFHx1, 2 NAND2x1, 2 NOR2x1, AOI22x1, INVx2
     - 3 INVx2, 2 BUFx2, OAI22x1, XOR2x2, SDFHx1
   * - spare_g18
     - 157.032, 28.890
     - gate on the completion FIFO write
     - OAI22x1, INVx2
     - 3 INVx2, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, AOI22x1, XOR2x2, 2 SDFHx1

Scan chains
~~~~~~~~~~~

Each of the three new flops joins the chain of its clock beside the registers it sits by, so chains 1, 2 and 6 are one flop longer. Every SDFHx1 has QN alone and inverts, and the other cells on each chain invert an even number of times in all, so a chain of odd length returns scan_in inverted at scan_out and one of even length returns it as shifted in. The three chains that grew change from inverting to not inverting, and the chip's scan patterns must take the new lengths and polarities. The gate-level scan shift through all eight chains of release 2.1's netlist (``make eco2-scan-shift``) observed every length and polarity below.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 2.0
     - Flops, release 2.1
     - scan_out against scan_in, release 2.0
     - scan_out against scan_in, release 2.1
     - New flop (place from scan_in)
   * - 1
     - core_clk
     - 2,101
     - 2,102
     - inverted
     - not inverted
     - spare_g32_flop0, the splitter's copy of JOIN_OFF (339)
   * - 2
     - core_clk
     - 2,101
     - 2,102
     - inverted
     - not inverted
     - spare_g20_flop0, CTRL.JOIN_OFF (1,573)
   * - 6
     - link_clk
     - 1,859
     - 1,860
     - inverted
     - not inverted
     - spare_g29_flop0, the message flag (626)

Chains 0, 3 and 4 (2,101 flops, inverted), chain 5 (2,102 flops, not inverted) and chain 7 (88 flops on apb_clk, not inverted) are unchanged.

Link port arcs
~~~~~~~~~~~~~~

Of the port arcs, only those of the link receive port move by more than 1 ps between release 2.0's functional models and release 2.1's (``make eco2-arcs``). The message decode loads the buffered inputs lk_rx_hdr[27], lk_rx_hdr[28], lk_rx_hdr[29], lk_rx_hdr[31] and lk_rx_sop and adds a path from each to the new flag register. lk_rx_hdr[30] (Fmt bit 1) is not decoded and keeps its arcs. The flag register hangs on the clock leaf of 12 registers of the received TLP's summary (u_link_rx.write_dw0, write_is_cpl and write_status), whose clock it makes 2.7 to 3.8 ps later at SS and 1.3 to 2.4 ps later at FF, with a slower edge, so the inputs that these registers take need less setup and more hold. The table gives each arc at zero input and clock slew, as a timer reads it at an ideal port, and the range of the move over the model's slew table. No arc of lk_tx, lk_up or the other lk_rx ports moves, and the shift models carry no arc at any lk\_ port.

.. list-table::
   :header-rows: 1

   * - Arc to link_clk
     - Corner
     - Release 2.0 (ps)
     - Release 2.1 (ps)
     - Move over the table (ps)
   * - lk_rx_hdr[27] setup
     - SS / FF
     - 20.0 / -11.9
     - 72.9 / 10.3
     - +52.7 to +86.2 / +21.8 to +44.0
   * - lk_rx_hdr[27] hold
     - SS / FF
     - 77.4 / 61.5
     - 42.5 / 46.3
     - -37.3 to -7.3 / -17.4 to +4.0
   * - lk_rx_hdr[28] setup
     - SS / FF
     - 98.1 / 23.8
     - 109.7 / 31.8
     - +11.3 to +40.3 / +7.8 to +18.3
   * - lk_rx_hdr[28] hold
     - SS / FF
     - 52.7 / 46.2
     - 46.5 / 45.4
     - -11.3 to +74.7 / -2.2 to +35.7
   * - lk_rx_hdr[29] setup
     - SS / FF
     - 100.5 / 25.1
     - 112.3 / 32.9
     - +11.6 to +42.0 / +7.6 to +18.7
   * - lk_rx_hdr[29] hold
     - SS / FF
     - 52.2 / 45.8
     - 41.3 / 43.0
     - -13.1 to +71.7 / -2.8 to +33.5
   * - lk_rx_hdr[31] setup
     - SS / FF
     - 101.5 / 25.5
     - 110.5 / 31.6
     - +8.8 to +19.6 / +5.9 to +8.8
   * - lk_rx_hdr[31] hold
     - SS / FF
     - 51.9 / 45.7
     - 64.2 / 54.5
     - +12.2 to +89.7 / +8.6 to +43.5
   * - lk_rx_sop setup
     - SS / FF
     - 46.4 / 15.8
     - 69.1 / 25.8
     - +15.7 to +22.8 / +8.1 to +9.9
   * - lk_rx_sop hold
     - SS / FF
     - 83.4 / 62.0
     - 72.8 / 56.4
     - -12.1 to +6.6 / -6.2 to +7.4

The 14 inputs that the registers of that leaf take, lk_rx_data[1], [15], [17], [20], [21], [23], [24], [28] and [31] and lk_rx_hdr[24], [25], [26], [46] and [47], need 4.4 to 6.5 ps less setup and 4.3 to 6.1 ps more hold at SS, and 1.9 to 3.1 ps less setup and 2.5 to 4.5 ps more hold at FF, over the whole table.

The late insertion delay of link_clk also moves, by 0.01 ps at zero clock slew and by up to 2.5 ps at SS at the slowest clock slew of the table, in the functional and the shift models. The block still meets the link port's budgets. Timed with the hand-off SDC, link_clk keeps 109.3 ps of setup slack at SS and 7.3 ps of hold slack at FF (109.0 and 8.3 ps in release 2.0), the latter on the input path into u_link_rx.write_status[2], one of the registers of that leaf.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion delay limit
     - Relation
   * - core_clk
     - south edge, 101.5 um from the west corner
     - 833 ps
     - 350 ps
     - from the core PLL
   * - link_clk
     - east edge, 76.5 um from the south corner
     - 1000 ps
     - 350 ps
     - from the PCIe controller, asynchronous to core_clk
   * - apb_clk
     - south edge, 120.6 um from the west corner
     - 10 ns
     - 350 ps
     - from the management domain, asynchronous to both

The three clocks have no timed path between them. Every crossing is a Gray-pointer FIFO, a four-phase handshake or a level synchronizer, constrained with set_max_delay -ignore_clock_latency and set_false_path -hold. The Liberty views carry each clock's insertion delay to the port registers, so the chip's tree can be balanced against it. No clock is divided inside the block. In shift mode all three pins take the 100 MHz tester clock.

Resets
------

core_rst_n, link_rst_n and apb_rst_n are active low and may be asserted and released at any time, with no order between them. Each must be held for four cycles of its own clock with that clock running. Assertion and release both reach the domain four cycles after the pin changes, and the ports of a domain accept no transfer while it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Shortest pulse, release 1.x
     - Shortest pulse, release 2.0
     - A shorter pulse
   * - core_rst_n
     - 3.77 ns
     - 3.33 ns
     - still resets the domain, since the pin clears the synchronizer's first two flops at once, but the link side can take a completion after the core domain has left reset and drop it when it sees core_run fall. In the reset pairs case a core reset of 1 to 3 ns, 12 ns after a 6 ns link reset, drops one completion at up to 94 of 100 phase offsets.
   * - link_rst_n
     - 4 ns
     - 4 ns
     - still resets the domain. The crossing FIFOs' reset handshake holds each level of core_run for 12 core_clk cycles, so link resets of 0.97 and 1.95 ns a few nanoseconds after another reset lost nothing in 4,400 cases of the reset pairs case. Such a pulse is still outside the Interface document's rule.
   * - apb_rst_n
     - 40 ns
     - 40 ns
     - not tested

A core reset drops open descriptors and completions in any case (Interface document, Resets of one domain), so a pulse below the minimum adds at most the loss of a completion taken just after the core domain leaves reset.

After core_rst_n is released, cw_ready stays low and every completion is dropped until CTRL.ENABLE has been set for one time-out at the value then in CPL_TIMEOUT, counted once the outbound FIFOs run again. They run again once the link domain is out of reset and the controller has taken the TLP presented on lk_tx at the reset. A core reset returns CPL_TIMEOUT to its reset value, so after every core reset the driver must write CPL_TIMEOUT, with a value that covers the partner's longest completion time, before it sets CTRL.ENABLE.

The domains may leave reset in any order, and each works on its own once out of reset. A driver brings the block up in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Reason
   * - 1
     - release core_rst_n, link_rst_n and apb_rst_n, in any order, each after four cycles of its clock
     - an APB access completes with apb_pslverr while the core domain is in reset
   * - 2
     - write the window table and the other registers, CPL_TIMEOUT last
     - CPL_TIMEOUT must cover the partner's longest completion time before the quiet time starts
   * - 3
     - set CTRL.ENABLE
     - the quiet time runs for one CPL_TIMEOUT from here (or from the time the outbound FIFOs run again, see Resets), then cw_ready may rise
   * - 4
     - the PCIe controller raises lk_up
     - new lines are sent once the link is up, and a replay follows every later drop

A reset of the link or APB domain alone needs no step from the driver. After a core reset alone, steps 2 and 3 are repeated.

CPL_TIMEOUT counts in units of 16 core_clk cycles, so its time follows the grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - core_clk
     - Unit
     - Time-out at the reset value (256)
     - Value for a partner that answers within 14.6 us
   * - release 1.x
     - 943 ps
     - 15.09 ns
     - 3.86 us
     - 973
   * - release 2.0
     - 833 ps
     - 13.33 ns
     - 3.41 us
     - 1,102

The time-out counts from the flush read's entry into the replay store, so CPL_TIMEOUT must cover the partner's longest completion time plus the time a read waits in the block and for lk_tx_ready, about 80 ns at full rate with lk_tx_ready high. A read held longer times out and is handled as a link drop. Driver writers must compute the value from the chip's core_clk, as that time divided by the unit and rounded up, and must not carry a value over from a chip of the other grade. The value 973 at 1.2 GHz gives a time-out of 13.0 us, so every flush read to that partner would time out, the link would be dropped and replayed again and again, and no descriptor would be reported.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Left inside the block
   * - cw\_, dd\_
     - west
     - core_clk
     - 541.5 ps
     - 541.5 ps
     - 291.5 ps (266.5 ps after the uncertainty)
   * - lk\_
     - east
     - link_clk
     - 400 ps
     - 450 ps
     - 570 ps in, 520 ps out, after the uncertainty
   * - apb\_
     - south
     - apb_clk
     - 5 ns
     - 5 ns
     - about 4.7 ns

Minimum delays are 0 on every input and output. Inputs are driven by BUFx2_ASAP7_75t_L and every output drives 4 fF. The port delays count from the block's leaf mean at each corner, which the hand-off SDC turns into a delay from the clock port. Every west input enters a register within a few microns of its pin, and every output of the block comes from a register. The completion data beyond the first DW of lk_rx_data has no register and no timing path.

The descriptor done port has no ready. The cache fabric must take a report in the cycle it is presented.

Pins
----

The 1,311 signal pins keep release 1.1's names, edges, layers and order: M4 on the west and east edges, M5 on the south edge, none on the north edge. Each pin moves along its edge in proportion to the new outline (by 209.304/207.414 on the south edge and 150.120/148.770 on the west and east edges) onto the nearest track of its layer, so no pin moves more than 1.2 um and the chip's routes to the block keep their order. The chip must take every position from release 2.0's LEF. The pins are placed at the floorplan and no later stage moves them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Release 1.1 (um)
     - Release 2.0 (um)
   * - west
     - dd\_
     - 73
     - 2.988 to 53.100
     - 3.036 to 53.580
   * - west
     - cw\_
     - 347
     - 59.532 to 118.284
     - 60.060 to 119.340
   * - east
     - lk_rx\_, lk_up
     - 389
     - 2.988 to 68.364
     - 3.036 to 68.988
   * - east
     - link_rst_n, link_clk
     - 2
     - 69.996, 75.852
     - 70.620, 76.524
   * - east
     - lk_tx\_
     - 396
     - 77.388 to 121.452
     - 78.108 to 122.556
   * - south
     - scan\_
     - 18
     - 45.708 to 93.324
     - 46.140 to 94.188
   * - south
     - core_rst_n, core_clk
     - 2
     - 99.564, 100.620
     - 100.476, 101.532
   * - south
     - apb\_
     - 84
     - 114.156 to 122.124
     - 115.212 to 123.228

Positions are pin centres along the edge, from the south-west corner of the die, in release 2.0's LEF. The table of every port and bus is in runs/handoff-2.0.rst.

Skew schedule as built
----------------------

The Specification's skew schedule gives each SRAM clock pin and retire-loop group an offset from its clock's leaf mean at SS and at FF. The hand-off file pascoite_ntb_schedule.rst gives each offset with its reason and the arrivals achieved, measured on the hand-off netlist and SPEF one corner at a time. The Liberty views carry the insertion delays, so the chip balances each clock pin to the block's leaf mean and not to the early SRAM pins. From the release layout, whose views are recorded in runs/handoff-2.0.rst:

.. list-table::
   :header-rows: 1

   * - Group
     - Aim SS / FF (ps)
     - Achieved SS (ps)
     - Achieved FF (ps)
   * - window table clock
     - -30 / -20
     - -24.8
     - -18.8
   * - replay store clocks (4)
     - -60 / -40
     - -61.6 to -58.6
     - -40.0 to -38.6
   * - reorder buffer clock
     - 0 / 0
     - -1.9
     - -1.5
   * - retire head, done vector, retire flag (274 flops)
     - 0 / 0
     - -4.0 to 1.1
     - -3.9 to 1.6
   * - west port registers (420 flops)
     - 0 / 0
     - -5.0 to 1.3
     - -4.1 to 2.3
   * - outbound FIFO write clocks (4)
     - 0 / 0
     - -4.2 to 1.1
     - -4.7 to 0.9
   * - outbound FIFO read clocks (4)
     - 0 / 0
     - -1.7 to 4.3
     - -4.4 to 5.6
   * - east port registers (492 flops)
     - 0 / 0
     - -1.6 to 3.8
     - -4.0 to 6.3

.. list-table::
   :header-rows: 1

   * - Clock
     - Leaf mean SS (ps)
     - Latest register SS (ps)
     - Leaf mean FF (ps)
     - Latest register FF (ps)
   * - core_clk
     - 207.3
     - 216.1
     - 135.6
     - 146.2
   * - link_clk
     - 151.1
     - 154.9
     - 96.2
     - 102.6
   * - apb_clk
     - 72.7
     - 73.3
     - 45.4
     - 46.3

Power
-----

The supply pins are the M9 straps, 1.6 um wide, one VDD and one VSS strap in every 10.8 um, 19 of each net, running the full height of the core. M8 carries the horizontal half of the same mesh, so the chip must not route over the block on M8 or M9 and joins its grid to the M9 straps from above. The block draws about 99 mW on the sustained workload at the typical corner (0.7 V), 74 mW of it in the SRAMs, which is an estimate (see Estimates).

The block's static drop limit is 3% per rail, measured from its own M9 straps with the workload's power. The chip's drop from its bumps to those straps adds to the block's, so the chip's grid must hold its own drop within what is left of the chip's supply budget.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst points (um)
   * - release layout, commit d263959 (runs/release-2.0.rst), byte-identical to commit 11cfb76's
     - 2.12% (14.8 mV)
     - 1.70% (11.9 mV)
     - VDD at (74.574, 148.770) by the north edge, VSS at (157.086, 68.040)
   * - spares on the earlier grid, commit 3740198 (runs/spare-cells.rst)
     - 2.30%
     - 3.13% (21.9 mV)
     - VSS at (114.48, 63.72) on the top rail of the last row under the store

The core grid's M5 straps run one row into the macro halos, so the outer rail of every row beside a macro has its own via stack. On the earlier grid that rail under the store ran about 38 um on M1 and M2 alone and took the VSS drop over the limit.

Orientation and the second engine
---------------------------------

The chip carries two engines, one per mirror link, from the same GDS and views. The block may be placed in R0 or MY on the chip's rows. MY mirrors the block about its vertical axis, so the link port faces west, for an engine whose PCIe controller lies west of it; the cache write port then faces east. MX and R180 would move the APB and scan pins to the north edge and are not used. Timing does not change with the orientation, because the wires are the same.

Each engine has its own three clock pins, resets, APB port and scan chains, and the two share no signal. The chip's core_clk tree must balance each engine's core_clk pin to its own insertion delay (see Clocks), and the two engines' APB ports are separate slaves of the management bus.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - scan_en
     - shift enable of every scan flop and SE of every clock gate
   * - scan_mode
     - 1 during test, takes each domain's reset straight from its pin
   * - scan_in[7:0], scan_out[7:0]
     - eight chains, six on core_clk, one on link_clk, one on apb_clk

Chains stay within one clock domain and invert (SDFH flops with QN only). The flops off the chains are the first two flops of each reset synchronizer and the first stage of each data synchronizer. scan_out is 0 outside scan shift. In shift mode all three clock pins run at 100 MHz, and scan_en and scan_mode are held at 1.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the routed layout in build/layout/ and checks them against the block's own timing. ``make handoff HANDOFF_LAYOUT=folder`` takes them from another routed layout of this flow, which is only read and must hold final.odb, final.def, final.v, final.gds, final_slow.spef, final_fast.spef and final_arrivals.tsv. The views are written again whenever one of those files changes. The views of record are those of the release layout, written in the release build of commit d263959, and their check is in runs/handoff-2.0.rst. ``make eco2-handoff`` writes release 2.1's views in the same way from the ECO's layout in build/eco2/layout/ into build/eco2/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content and use
   * - GDS
     - pascoite_ntb.gds
     - merged layout for the chip's GDS. The SRAMs are the kit's abstracts, because the kit has no drawn layout for them, so the chip takes their layout from the memory supplier.
   * - LEF
     - pascoite_ntb.lef
     - abstract for chip placement and routing: the 209.304 x 150.120 um outline, 1,311 signal pins (798 inputs, 513 outputs) in release 1.1's order as listed under Pins, VDD and VSS on 19 M9 straps each, and M1 to M9 and the threshold layers obstructed over the whole block
   * - Liberty
     - pascoite_ntb_{func,shift}_{ss,ff}.lib
     - one timing model per mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written with only its corner loaded. It gives setup and hold at each input, clock-to-output at each output and each clock's insertion delay, which counts only when the chip's clocks are propagated. Setup and hold include the block's derates, and the clock-to-output arcs take the chip's derate. The models hold no exceptions between clocks, so the chip bounds lk_up as the block's constraints do.
   * - Netlist
     - pascoite_ntb.v
     - routed Verilog with the scan chains stitched, fill and tap cells included
   * - SPEF
     - pascoite_ntb_ss.spef, pascoite_ntb_ff.spef
     - extracted parasitics of the routed block. The kit has one set of extraction rules, so both files hold the same values.
   * - SDC
     - pascoite_ntb_{func,shift}_{ss,ff}.sdc
     - stand-alone constraints for timing the block with its netlist and SPEF: clocks, port budgets, exceptions and derates. Port delays count from the clock port and include the block's mean clock arrival at that corner, so each file fits one corner. They give the same slack as the block's own constraints.
   * - Skew schedule
     - pascoite_ntb_schedule.rst
     - each scheduled group's offset, reason and achieved arrivals at SS and FF, and each clock's leaf mean

The shift models give setup and hold at scan_in and at the resets, clock-to-output at scan_out, and each clock's insertion delay and pulse limits. The functional ports keep their pins and capacitance but no arcs, because while shifting every scan flop takes its scan input and every clock gate is open, so no functional input is captured and no functional output is read. The shift SDC still times those ports as the block's own constraints do.

The LEF gives no ANTENNAGATEAREA or ANTENNADIFFAREA. The kit has no antenna rules and no diode cell, and its technology, cell and SRAM LEFs give no antenna areas, so there is no figure from which a pin's gate and diffusion area could be summed. The sign-off command reports the antenna check as not applicable for the same reason.

Releases
--------

Releases 1.0 and 1.1 are built from commit 9099cee. Release 1.0 is the layout that ``make`` builds there from the frozen RTL. Release 1.1 adds CTRL.NO_SNOOP, CTRL.TC and STATUS.TC_IN_USE (Interface document, Traffic class and No Snoop) as ECO 1 on release 1.0's routed database, an all-layer change, since that layout has no spare cells. For the chip only registers and the header bits of TLPs change between them, and release 1.1's LEF equals release 1.0's. Release 2.0 takes release 1.1's function into new RTL and a new layout, with the changes listed at the top. Release 2.1 is ECO 2 on release 2.0's routed database, in metal and vias alone (see Release 2.1), and its LEF equals release 2.0's.

Spare cells
-----------

Release 2.0 carries spare cell groups for changes made in metal and vias alone. Each group holds 4 INVx2, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, an AOI22x1, an OAI22x1, an XOR2x2, 2 SDFHx1 and a tie-high and a tie-low cell, all RVT, named spare_gNN_CELL. The Specification (Floorplan and clocking, Spare cells) lists every group with its location. Every input is tied to its group's net spare_gNN_low or spare_gNN_high and every output is open. The spare flops' clock pins are on spare_gNN_low, so the chip's unclocked-register check lists them (two a group) and should expect exactly these.

A metal-only change keeps every cell, its place and its flavour, the fill and the taps, and changes only the wires and vias from M1 up. It takes spares as follows:

- A spare gate is freed by cutting the wire from each used input to its tie net, and the new connections are routed to its inputs and its open output. Inputs that the change does not use stay tied.
- A spare flop takes its clock from the nearest core_clk leaf net (or the leaf net of its domain), in place of spare_gNN_low. The flops have no reset pin, as none of the block's chained registers has one, so a register that needs a reset gets it through a spare NOR2 or AOI22 in front of D from its domain's synchronized reset, as the RTL's registers do.
- A spare flop that joins the logic joins the nearest chain of its clock domain: SI from the QN of the flop before it on that chain, its QN to the SI of the next, and SE from the nearest scan_en net. The core_clk chains hold 2,101 or 2,102 flops, so each has room for about 40 more within 2% of the others.
- The spare inverters and buffers also serve a metal-only setup fix (a buffered copy of a loaded net) or a hold fix (a buffer pair in front of an input).

The base layers allow no new or resized cell and no change of flavour, because the threshold flavour is an implant layer. After a change the block is extracted and timed again at both corners and in both modes, and its views are written again.

Estimates
---------

The SRAMs are the kit's abstract models. Their power is the figure in the Specification's table under IR-drop estimate, scaled by 943/833 for the 1.2 GHz grade (4.53 mW per 256x128, 2.83 mW per 256x64, 1.70 mW per 128x64 or 64x64; 4.0, 2.5 and 1.5 mW at 1.06 GHz), plus the internal energy of their clock pins in the kit's views (1.345 pJ an edge, about 3.2 mW a clock pin at 1.2 GHz), and their timing comes from typical-only Liberty files (0.7 V, 25 C, with a fixed 218 ps access time), which are used unchanged at both the slow and the fast corner. Every figure that rests on them is an estimate: the IR drop, the SRAM paths in the timing reports and models, hold into and out of the SRAMs, the skew schedule's SRAM offsets, and the power totals. They must be checked again against the foundry's compiled memories before tape-out.
