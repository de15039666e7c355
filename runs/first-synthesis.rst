First synthesis and placement
=============================

The first full synthesis counted the cells that set FLUSH_TAGS, and the first placement on the designed floorplan judged the RTL's timing at SS.

Cell count and FLUSH_TAGS
-------------------------

The specification plans about 48,000 instances and lets FLUSH_TAGS lie between 32 and 96, above the floor of 38 that the round-trip limit gives. The scoreboard holds one entry of about 40 flops per tag, with its comparators, so the tag count moves the size most.

.. list-table::
   :header-rows: 1

   * - FLUSH_TAGS
     - Cells
     - Registers
     - Cell area after the scan swap (um2)
     - Core at 53% and 1.4:1 (um)
   * - 64
     - 43,209
     - 13,058
     - 7,728
     - 201.5 x 143.9
   * - 96
     - 47,242
     - 13,892
     - 8,350
     - 205.3 x 146.6

FLUSH_TAGS is set to 96, the top of the range and the value nearest 48,000. The design stays 758 cells (1.6%) under the estimate, which is reported here and not padded.

Placement
---------

The floorplan holds the four store macros against the north edge, the window table inside the west ingress strip, the reorder buffer in the south-west and the FIFO column 25 um inside the east edge. Standard cells and macros fill 53.05% of the core at the floorplan (53.57% with taps). After placement, stitching of eight chains and repair, the layout check passes all nine targets, and the early sign-off run passes lock, placement, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS at 64 tags (ps)
     - WNS at 96 tags (ps)
   * - core_clk
     - +60.0
     - +65.2
   * - link_clk
     - +139.2
     - +94.5
   * - apb_clk
     - +4266.9
     - +4247.7

The worst core_clk path at 96 tags runs from a scoreboard valid bit through the free-index search into the registered allocation index::

    Startpoint: u_scoreboard.tag_valid_q[93]$_SDFFE_PP0P_
    Endpoint: u_scoreboard.alloc_index_q[1]$_SDFF_PP0_
                                  65.2   slack (MET)

The next ones are the outbound FIFO's busy flag and the supersede compare from the store's tail. Setup holds with 65 ps in hand, so no RTL change was made for timing at this stage.

What was not run
----------------

These figures use ideal clocks and placement parasitics. The SRAM clock offsets of the schedule, hold, the clock tree and routing are not in them. The placement stage also moved most cells to the RVT flavour, so the share of SLVT cells fell from 4% after synthesis to 2.9%.
