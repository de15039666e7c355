The flow at 833 ps on the folded RTL
====================================

The whole flow ran at core_clk 833 ps on the RTL of release 1.1's function, from an empty build folder, with ``make layout`` on commit ac488fe: synthesis, floorplan, placement, clock trees with the skew schedule, routing, finish, GDS and both pictures. The outline was derived from the netlist (Specification, Outline) and came out as release 1.x's, 3,801 sites by 543 rows, a 207.414 x 148.770 um die (30,857 um2) at 52.96%. The window table's clock moved to -30 ps at SS and -20 ps at FF from the placed paths (Specification, Skew schedule). The route stage's setup gate stayed at its default, 2% of the period (-16.7 ps), and was not reached.

Every timing target of the flow is met on this layout. The endpoint groups that release 1.1's routed layout missed at 833 ps all have positive slack here, because that layout's netlist was synthesized for 943 ps and this one for 833 ps.

Results
-------

Setup at SS and hold at FF are the router's figures on its extracted wires (final_timing.rpt). The sign-off figures are from ``signoff run signoff/pascoite_ntb_1200.toml --only slack,electrical --out build/signoff/slack`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Insertion at SS / FF (ps)
     - Skew outside the schedule at SS / FF (ps)
   * - core_clk
     - +45.1 / 0
     - +9.4
     - 223.7 / 147.6
     - 20.9 / 15.1
   * - link_clk
     - +87.1 / 0
     - +11.7
     - 136.0 / 89.1
     - 10.6 / 9.9
   * - apb_clk
     - +4,235.4 / 0
     - +7.3
     - 81.9 / 54.8
     - 1.6 / 2.1

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Made by
   * - sign-off setup and hold
     - +49.9 ps at SS (u_regs counter), hold +6.8 ps at FF (cw_data[76]), slack 42 of 42 and electrical 13 of 13 items pass
     - ``signoff run ... --only slack,electrical``
   * - shift mode
     - setup +160.9 ps at SS, hold +6.8 ps at FF
     - the same run
   * - global route overflow
     - 0 on the tracks; 10 gcell edges over the 25% reduced capacity by one track each, at the south ends of the store channels (x 84 to 90 and 122 um, y 59 to 72 um)
     - route.log, route_congestion.rpt
   * - router violations
     - 4,563 to 0 in five iterations, 0 after the incremental route, 0 at the final check
     - route_drc.rpt, final_drc.rpt
   * - cells and area
     - 55,578 standard cells, 9,132.4 um2
     - final_cells.rpt
   * - hold cells
     - 2,712 cells, 216.2 um2, 2.37% of the cell area against 10% (1,791 after the clock tree, 921 more on the extracted wires)
     - ``make check-cells``
   * - Vt mix
     - RVT 89.3%, LVT 6.0%, SLVT 4.7% of cells (at most 25%)
     - ``make check-cells``
   * - skew schedule
     - 46 of 46 items pass, every scheduled pin within 5 ps of its offset
     - ``make check-clocks``
   * - floorplan and scan
     - 10 of 10 checks pass, 52.95% at the floorplan (53.47% with taps)
     - ``make check``
   * - early sign-off on place.def
     - lock, placement, exceptions, constrained and sdc pass
     - ``signoff run ... --early build/layout/place.def``

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Most of it
   * - synthesis
     - 20 s
     -
   * - floorplan
     - 6 s
     -
   * - placement
     - 43 s
     -
   * - clock tree
     - 16 min 52 s
     - about 13 minutes in the SRAM clock chains' trials and trims, 125 s in tree synthesis, 54 s in setup repair
   * - routing
     - 7 min 48 s
     - about 6.5 minutes in the trims of the SRAM clock pins after the first route, 32 s in detailed routing
   * - finish, GDS and both pictures
     - 2 min 55 s
     -
   * - early sign-off, slack and electrical sign-off
     - 12 min 14 s, 10 min 25 s
     -

The clock tree and routing stages spend most of their time timing the SRAM clock pins' trials. Each trial times both corners again, and the leaf mean of all 11,920 registers is taken again for each pin.

Loss from placement to routing
------------------------------

The worst core_clk setup slack goes from +50.4 ps at placement (ideal clocks) to +39.6 ps after the clock tree, +40.0 ps at global route and +45.1 ps routed, so the flow's own loss at the worst endpoint is 5.3 ps. Endpoint groups with more slack lose more. The figures are from flow/endpoint_table.tcl and flow/endpoint_groups.py on place.odb and on final.odb with its extracted wires.

.. list-table::
   :header-rows: 1

   * - Group (start to end)
     - Placed (ps)
     - Routed (ps)
     - Release 1.1 layout at 833 ps (ps)
   * - u_regs counters
     - +76.6
     - +45.1
     - -85.6
   * - scoreboard allocation (tag_valid_q to alloc_index_q)
     - +50.4
     - +49.2
     - -49.5
   * - window table read to tr_addr
     - +88.2
     - +63.1
     - -7.3
   * - dd_valid to its port
     - +93.6
     - +62.7
     -
   * - store write data (u_splitter main_q to u_store memory_data_q)
     - above +107
     - above +107
     - -36.2
   * - window table address (u_ingress count_q to the table)
     - +110.2 at zero offset
     - +111.6
     - -4.3
   * - K2 lookup to timeout_pending_q
     - above +107
     - +95.3
     - -27.3
   * - retire loop (head_q to head_q)
     - above +107
     - +129.8
     - -1.9

Three causes of the flow's own loss showed in the paths.

- Clock derates. The 5% early and late derate acts on about 210 ps of insertion delay, and only the common part of two branches is credited back. The counter path loses 10 ps to its clocks (launch 226.8 ps late, capture 189.9 ps early with 26.7 ps credited), and a path from the scoreboard to the done vector 24 ps, since its branches part near the root.
- Hold cells on paths with setup slack. Hold repair at FF puts RVT buffers of 44 to 47 ps at SS each into paths that end at the reorder buffer's address (two on addr_in[1], 91 ps) and at the west port registers (three on cw_data[199], 103 ps).
- Flavour recovery. Sizing moves cells with slack to RVT or LVT, and the clock-tree stage's setup repair rebuilds some cones. The retire loop into the reorder buffer's ce_in goes from +273.3 ps placed to +140.5 ps routed through mostly RVT and LVT cells. The same reaches port paths. The dd_valid register ends as SDFHx1 in RVT (99 ps from clock to output at SS) and the west port buffers as BUFx2 in RVT or LVT rather than the SLVT buffers that placement inserts, so dd_valid spends about 204 ps of the 266.5 ps inside the block, against about 130 ps planned.

West port
---------

The 420 west port registers lie within 3.4 ps of the core_clk leaf mean at SS and within 2.5 ps at FF, against the 30 ps that ``make check-clocks`` then allowed port registers (every group is now held to 15 ps). At 833 ps the west budget leaves 291.5 ps inside the block, 266.5 ps after the setup uncertainty. The worst input, cw_data[199], uses 196 ps of it (+70.4 ps, with three hold cells) and the worst output, dd_valid, about 204 ps (+62.7 ps; +82.5 ps in the sign-off run's extraction).

Not run or left open
--------------------

The window table balances at -52 ps on the routed paths, against -11 ps on the placed ones, and the layout was not rebuilt with that offset, since both sides keep over 60 ps. The schedule is set again from the routed paths of the frozen RTL. The whole sign-off, the hand-off views, equivalence, the scan shift simulation and IR drop were not run on this layout. The RTL changes for timing that are under way are not in it.
