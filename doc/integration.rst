Integration notes
=================

pascoite_ntb is a flat ASAP7 block, one per mirror link, so the chip carries two instances. These notes give what chip integration needs beyond the Interface document, which defines the ports, registers and the effect of each reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period
     - Insertion delay limit
     - Relation
   * - core_clk
     - south, west third
     - 833 ps (1.2 GHz grade; 943 ps in releases 1.0 and 1.1)
     - 350 ps
     - from the core PLL
   * - link_clk
     - east, middle
     - 1000 ps
     - 350 ps
     - from the PCIe controller, asynchronous to core_clk
   * - apb_clk
     - south
     - 10 ns
     - 350 ps
     - from the management domain, asynchronous to both

The three clocks have no timed path between them. Every crossing is a Gray-pointer FIFO, a four-phase handshake or a level synchronizer, constrained with set_max_delay -ignore_clock_latency and set_false_path -hold. The Liberty views carry each clock's insertion delay to the port registers, so the chip's tree can be balanced against it. No clock is divided inside the block. In shift mode all three pins take the 100 MHz tester clock.

Resets
------

core_rst_n, link_rst_n and apb_rst_n are active low and may be asserted and released at any time, with no order between them. Each must be held for four cycles of its own clock with that clock running. Assertion and release both reach the domain four cycles after the pin changes, and the ports of a domain accept no transfer while it is in reset.

After core_rst_n is released, cw_ready stays low and every completion is dropped until CTRL.ENABLE has been set for one time-out at the value then in CPL_TIMEOUT (3.41 us at its reset value at 1.2 GHz, 3.86 us at 1.06 GHz). A core reset returns CPL_TIMEOUT to its reset value, so after every core reset the driver must write CPL_TIMEOUT, with a value that covers the partner's longest completion time, before it sets CTRL.ENABLE. A partner slower than the reset value is then covered as well.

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

CPL_TIMEOUT counts in units of 16 core_clk cycles, which is 13.33 ns in the 1.2 GHz grade and 15.09 ns at 1.06 GHz. Driver writers must compute the value from the chip's core_clk, as the partner's longest completion time divided by the unit and rounded up, and must not carry a value over from a chip of the other grade. For a partner that answers within 14.6 us, the value is at least 1,095 at 1.2 GHz and 968 at 1.06 GHz. The value 968 at 1.2 GHz gives a time-out of 12.9 us, so every flush read to that partner would time out, the link would be dropped and replayed again and again, and no descriptor would be reported.

Skew schedule as built
----------------------

The Specification's skew schedule gives each SRAM clock pin and retire-loop group an offset from its clock's leaf mean at SS and at FF. The table gives the arrivals of the routed layout of record, measured on the flow's extraction by flow/check_clocks.py. The Liberty views carry the insertion delays, so the chip balances each clock pin to the block's leaf mean and not to the early SRAM pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Aim SS / FF (ps)
     - Achieved SS (ps)
     - Achieved FF (ps)
   * - window table clock
     - -60 / -40
     - -60.7
     - -39.1
   * - replay store clocks (4)
     - -60 / -40
     - -57.0 to -58.5
     - -37.3 to -38.7
   * - reorder buffer clock
     - 0 / 0
     - -2.4
     - -1.0
   * - retire head, done vector, read-valid flag (265 flops)
     - 0 / 0
     - worst -5.1
     - worst -4.3
   * - west port registers (420 flops)
     - 0 / 0
     - worst -4.1
     - worst 3.2
   * - outbound FIFO write clocks (4)
     - 0 / 0
     - -2.1 to -0.2
     - -2.4 to 2.3
   * - outbound FIFO read clocks (4)
     - 0 / 0
     - -1.2 to 0.2
     - -3.5 to 0.5
   * - east port registers (492 flops)
     - 0 / 0
     - worst -2.4
     - worst 2.7

The latest registers are clocked 212, 140 and 74 ps after the core_clk, link_clk and apb_clk pins at SS, and 143, 90 and 47 ps at FF.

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
     - 613 ps
     - 613 ps
     - 330 ps (302 ps after uncertainty)
   * - lk\_
     - east
     - link_clk
     - 400 ps
     - 450 ps
     - 570 ps in, 520 ps out, after uncertainty
   * - apb\_
     - south
     - apb_clk
     - 5 ns
     - 5 ns
     - about 4.7 ns

Minimum delays are 0 on every input and output. Inputs are driven by BUFx2_ASAP7_75t_L and every output drives 4 fF. Every west input enters a register within a few microns of its pin, and every output of the block comes from a register. The west port registers are clocked early (see the Specification's skew schedule), which the chip's clock plan must keep in mind when it balances core_clk to the cache fabric's flops. The completion data beyond the first DW of lk_rx_data has no register and no timing path.

The descriptor done port has no ready. The cache fabric must take a report in the cycle it is presented.

Power
-----

The supply pins are the M9 straps, 1.6 um wide, one VDD and one VSS strap in every 10.8 um, 19 of each net, running the full height of the core. M8 carries the horizontal half of the same mesh, so the chip must not route over the block on M8 or M9 and joins its grid to the M9 straps from above. The block draws about 87.5 mW on the sustained workload at the typical corner (0.7 V), 66.7 mW of it in the SRAMs, which is an estimate (see Estimates).

The block's static drop limit is 3% per rail measured from its own M9 straps. Release 1.0 uses 2.07% on VDD and 1.44% on VSS in its run of record (make signoff on commit 24443da, runs/signoff-closure.rst). The chip's drop from its bumps to those straps adds to the block's, so the chip's grid must hold its own share of the supply budget within what is left of it. The densest load is the outbound FIFO column, 25 um inside the east edge, at about 31 uW/um2.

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

``make handoff`` writes the views into build/handoff/ from the routed layout of release 1.1 (ECO 1 on release 1.0's database, build/eco1/layout) and checks them against the block's own timing. ``make handoff HANDOFF_LAYOUT=build/layout`` gives release 1.0's views. The last comparison is in runs/handoff-views.rst.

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
     - abstract for chip placement and routing: the 207.414 x 148.770 um outline, 1,311 signal pins, on M4 at the west and east edges and on M5 at the south edge, VDD and VSS on the M9 straps, and M1 to M9 obstructed over the whole block. It has no antenna figures.
   * - Liberty
     - pascoite_ntb_{func,shift}_{ss,ff}.lib
     - one timing model per mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written with only its corner loaded. It gives setup and hold at each input, clock-to-output at each output and each clock's insertion delay, which counts only when the chip's clocks are propagated. Setup and hold include the block's derates, and the clock-to-output arcs take the chip's derate. The models hold no exceptions between clocks, so the chip bounds lk_up as the block's constraints do. The shift models keep some functional input arcs and are pessimistic there.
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
     - this document, Skew schedule as built
     - intended and achieved arrival of each scheduled group at both corners

Releases and changes
--------------------

Release 2.0 is the 1.2 GHz grade, built again from release 1.1's function with core_clk at 833 ps. link_clk, apb_clk and scan shift are unchanged. The west port budgets are 65% of the new period (541.5 ps), every crossing into or out of core_clk is bounded by 833 ps, and the time of a CPL_TIMEOUT unit follows the clock (Resets above). Releases 1.0 and 1.1 are built from commit 9099cee, and what follows in this section describes them.

Release 1.0 is the layout that ``make`` builds from the frozen RTL. Release 1.1 adds CTRL.NO_SNOOP, CTRL.TC and STATUS.TC_IN_USE (Interface document, Traffic class and No Snoop) as ECO 1 on release 1.0's routed database. For the chip, only registers and the header bits of TLPs change. The ports, pins, pin order, outline, power grid and clock ports stay as they were, so release 1.1's LEF equals release 1.0's, and its timing models have the same arcs with figures from the changed layout (runs/handoff-views.rst).

ECO 1 is an all-layer change. The layout has no spare cells, so the new gates and registers take free sites beside their loads, where fill gives way, and are routed on every layer. Every cell of release 1.0 keeps its place, and gates that the change leaves without a load stay in place, unloaded. A later metal-only change would need spare cells placed before routing and spread over the block, with their inputs tied and kept from optimization, and a change small enough to be made from them and from these unloaded gates. The base layers (every cell and its place, fill included) must then stay as they are, which signoff's frozen check holds with base_layers.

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

The SRAMs are the kit's abstract models. Their power is the figure in the Specification's table under IR-drop estimate, scaled by 943/833 for the 1.2 GHz grade (4.53 mW per 256x128, 2.83 mW per 256x64, 1.70 mW per 128x64 or 64x64; 4.0, 2.5 and 1.5 mW at 1.06 GHz), plus the internal energy of their clock pins in the kit's views (1.345 pJ an edge, about 3.2 mW a clock pin at 1.2 GHz), and their timing comes from typical-only Liberty files (0.7 V, 25 C, with a fixed 218 ps access time), which are used unchanged at both the slow and the fast corner. Every figure that rests on them is an estimate: the IR drop, the SRAM paths in the timing reports, hold into and out of the SRAMs, the skew schedule's SRAM offsets, and the power totals. They must be checked again against the foundry's compiled memories before tape-out.
