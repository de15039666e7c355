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
     - 943 ps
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

After core_rst_n is released, cw_ready stays low and every completion is dropped for 4096 core_clk cycles (about 3.9 us). The quiet time assumes that the partner answers every flush read within 4096 core_clk cycles of its issue. A partner that may answer later, and for which CPL_TIMEOUT is programmed above its reset value, could deliver a completion after the quiet time that matches a new tag. The quiet time cannot follow the programmed value, because a core reset returns CPL_TIMEOUT to its reset value.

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

The supply pins are the M9 straps, 1.2 um wide at a 10.8 um pitch. The block's static drop target is 3% per rail (18.9 mV at 0.63 V), measured from those straps. The chip grid's drop down to the straps is not part of that figure, so the chip must hold its own share of the supply budget within what remains. M8 and M9 are taken by the block's grid over its whole area.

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

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - merged layout with the SRAM abstracts of the kit
   * - LEF
     - outline, pins on M4 to M7, M9 supply straps, obstructions on M1 to M9
   * - Liberty
     - timing models for func and shift, each at SS 0.63 V 100 C and FF
   * - netlist
     - routed Verilog with scan stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints by mode, clocks and port budgets as above
   * - skew schedule
     - intended and achieved arrival of each scheduled group, in the Specification's format

Estimates
---------

The SRAMs are the kit's abstract models. Their power is taken from Requirements, section 5 (4.0 mW per 256x128, 2.5 mW per 256x64, 1.5 mW per 128x64 or 64x64), and their timing comes from typical-only Liberty files (0.7 V, 25 C, with a fixed 218 ps access time), which are used unchanged at both the slow and the fast corner. Every figure that rests on them is an estimate: the IR drop, the SRAM paths in the timing reports, hold into and out of the SRAMs, the skew schedule's SRAM offsets, and the power totals. They must be checked again against the foundry's compiled memories before tape-out.
