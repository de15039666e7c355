Integration notes
=================

pascoite_ntb is a flat ASAP7 block, one per mirror link, so the chip carries two instances. These notes give what chip integration needs beyond the Interface document, which defines the ports, registers and the effect of each reset. Release 2.0 is the 1.2 GHz grade of the block, built again from release 1.1's function with core_clk at 833 ps.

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

After core_rst_n is released, cw_ready stays low and every completion is dropped until CTRL.ENABLE has been set for one time-out at the value then in CPL_TIMEOUT. A core reset returns CPL_TIMEOUT to its reset value, so after every core reset the driver must write CPL_TIMEOUT, with a value that covers the partner's longest completion time, before it sets CTRL.ENABLE.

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
     - the quiet time runs for one CPL_TIMEOUT from here, then cw_ready may rise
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
     - 968
   * - release 2.0
     - 833 ps
     - 13.33 ns
     - 3.41 us
     - 1,096

Driver writers must compute the value from the chip's core_clk, as the partner's longest completion time divided by the unit and rounded up, and must not carry a value over from a chip of the other grade. The value 968 at 1.2 GHz gives a time-out of 12.9 us, so every flush read to that partner would time out, the link would be dropped and replayed again and again, and no descriptor would be reported.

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

``make handoff`` writes the views into build/handoff/ from the routed layout in build/layout/ and checks them against the block's own timing. ``make handoff HANDOFF_LAYOUT=folder`` takes them from another routed layout of this flow, which is only read and must hold final.odb, final.def, final.v, final.gds, final_slow.spef, final_fast.spef and final_arrivals.tsv. The views are written again whenever one of those files changes. The views of record are those of the release layout, written in the release build of commit d263959, and their check is in runs/handoff-2.0.rst.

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

Releases 1.0 and 1.1 are built from commit 9099cee. Release 1.0 is the layout that ``make`` builds there from the frozen RTL. Release 1.1 adds CTRL.NO_SNOOP, CTRL.TC and STATUS.TC_IN_USE (Interface document, Traffic class and No Snoop) as ECO 1 on release 1.0's routed database, an all-layer change, since that layout has no spare cells. For the chip only registers and the header bits of TLPs change between them, and release 1.1's LEF equals release 1.0's. Release 2.0 takes release 1.1's function into new RTL and a new layout, with the changes listed at the top.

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
