Hand-off views of release 2.1
=============================

Release 2.1's views were written by ``make eco2-handoff`` from ECO 2's layout, which ``make eco2-sources eco2`` built at commit f31c87a on release 2.0's routed database in 2 minutes. The targets of this record are those of commits 65f1f20 to 538d2f3. Release 2.0's synthesized netlist and layout were those of the release build of commit d263959 and were only read. The ECO stage used 20 spares, routed 50 nets again and ended with no routing violation. The views took 15.5 minutes, 5 of them in the check. Release 2.0's LEF and its four Liberty and SDC views were written again in the same build from release 2.0's layout, and each is byte-identical to the view of record (runs/handoff-2.0.rst).

The ECO stage writes the SRAMs' fast-corner Liberty copies (fakeram*_fast.lib, fakeregfile_64x64_fast.lib) into the release layout's folder, because flow/scenes.tcl puts them into LAYOUT_DIR. They were written again with the same content, only their dates changed, and no stage reads them as an input of its digest. The stage should write them into its own folder. That needs a change of flow/scenes.tcl, which every release stage from the clock tree on takes as an input, so it was not made here.

Check
-----

``flow/check_handoff.py`` passed every item on release 2.1's views::

    PASS views present: 15 files
    PASS lef pin shapes: every signal pin on the layer and at the place of the routed DEF
    PASS lef obstructions: on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    PASS liberty pascoite_ntb_func_ss clock arcs: core_clk 348 setup, 346 hold, 74 clock-to-output; link_clk 73 setup, 72 hold, 396 clock-to-output; apb_clk 48 setup, 47 hold, 35 clock-to-output
    PASS liberty pascoite_ntb_shift_ss test arcs only: setup, hold and clock-to-output only at scan ports and resets
    PASS schedule ss met: every group within 15 ps of its aim
    PASS schedule ff against the layout: leaf means and offsets within 0.5 ps of the layout's own arrivals
    PASS sdc pascoite_ntb_func_ss slack: the slack of each of 61434 endpoints as with the constraints (core_clk setup 58.05 ps)
    PASS liberty pascoite_ntb_func_ss against routed: 60 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_valid hold +4.51 ps, lk_tx_ready setup +3.69 ps
    PASS sdc pascoite_ntb_shift_ff slack: the slack of each of 44350 endpoints as with the constraints (core_clk setup 7564.78 ps)
    all checks passed

The shift models note the same six ports without a timed path in the routed design as release 2.0's. The check ran with the cut of arcs behind held scan ports as it stands in this commit.

Worst slack of the block's own constraints, timed in the check's constraint sessions:

.. list-table::
   :header-rows: 1

   * - Clock and check
     - func SS, 2.0 / 2.1 (ps)
     - func FF, 2.0 / 2.1 (ps)
     - shift SS, 2.0 / 2.1 (ps)
     - shift FF, 2.0 / 2.1 (ps)
   * - core_clk setup
     - 58.05 / 58.05
     - 171.17 / 171.11
     - 7401.34 / 7401.35
     - 7564.91 / 7564.78
   * - core_clk hold
     - 23.83 / 23.83
     - 9.59 / 9.59
     - 23.83 / 23.83
     - 9.59 / 9.59
   * - link_clk setup
     - 109.05 / 109.32
     - 314.79 / 314.75
     - 8839.74 / 8839.73
     - 9042.13 / 9042.13
   * - link_clk hold
     - 21.50 / 25.56
     - 8.29 / 7.29
     - 34.54 / 34.54
     - 11.74 / 11.74
   * - apb_clk setup and hold
     - unchanged
     - unchanged
     - unchanged
     - unchanged

Each new flop adds two timed endpoints for setup and two for hold, so the check compares 61,434 endpoints in the functional mode (61,422 in release 2.0) and 44,350 in shift (44,342). The least hold slack of link_clk at FF moves to u_link_rx.write_status[2], whose clock leaf also carries the new message flag register and arrives 2.4 ps later than in release 2.0. The east port registers are 493 with that flag and lie -1.6 to 5.1 ps from the leaf mean at SS (-1.6 to 3.8 ps in release 2.0). The hand-off SDC's port delays, which count from the leaf mean, move by less than 0.3 ps. The ECO stage's own report, from the router's timer, gives +58.0 ps of setup on core_clk and +104.0 ps on link_clk at SS, as release 2.0's, and 9.5 ps of hold at FF on link_clk, against 11.7 ps in release 2.0 (the least hold of both is 9.6 ps on core_clk in release 2.0).

LEF
---

``make eco2-lef-compare`` wrote release 2.0's LEF from release 2.0's layout into build/handoff/ and compared it with release 2.1's line by line. The writer puts no date into the file, so no line is left out of the comparison::

    f8bed71e680b9ca5c3add11d3272f8c9910da56c32eb45e98101ea5331939b8f  build/handoff/pascoite_ntb.lef
    f8bed71e680b9ca5c3add11d3272f8c9910da56c32eb45e98101ea5331939b8f  build/eco2/handoff/pascoite_ntb.lef
    LEF of release 2.1 equals release 2.0's

The same checksum stands for the LEF of record. The target failed on a copy of release 2.1's LEF with apb_clk's pin moved by 0.036 um::

    18c18
    <         RECT  120.624 0 120.648 0.084 ;
    ---
    >         RECT  120.660 0 120.684 0.084 ;
    make: *** [Makefile:437: eco2-lef-compare] Error 1

Masks
-----

``make eco2-masks`` took the XOR of each of the 43 layers of the two GDS files over the whole hierarchy, and over the placed cells alone, in 3 minutes on four threads. It wrote the table that the Integration notes include (doc/eco2_masks.rst)::

    changed: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    mask list passed: every base layer, the cells' own shapes, M8, M9 and V8 unchanged

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - Shapes 2.0
     - Shapes 2.1
   * - M2, M3, M4, M5, M6, M7
     - 2.07, 2.86, 6.20, 3.89, 16.43, 0.55
     - 835,142, 563,157, 212,976, 111,074, 38,904, 12,418
     - 835,263, 563,338, 213,151, 111,273, 38,995, 12,443
   * - V1, V2, V3, V4, V5, V6
     - 0.083, 0.140, 0.072, 0.049, 0.049, 0.033
     - 2,545,069, 275,023, 96,002, 106,068, 21,975, 15,544
     - 2,545,088, 275,088, 96,051, 106,125, 22,019, 15,560
   * - M1
     - 0
     - 1,678,076
     - 1,678,095
   * - V7, M8, V8, M9, V0 and every other layer
     - 0
     - equal
     - equal

M1 holds 19 more shapes with no change of geometry. The routing ends with 19 more VIA12 instances (208,717 to 208,736), and the M1 pads of the vias lie within the cells' M1 pins. On a copy of release 2.1's GDS with one INVx1 moved by one site and one box drawn on M8, the generator failed on 17 base, outline, pin and grid layers, 13 of them also as the cells' own shapes::

    FAIL 2/0 fin drawing: the placed cells' shapes differ by 0.0038 um2
    FAIL 18/0 V0 drawing (base) changed
    FAIL 19/0 M1 drawing: the placed cells' shapes differ by 0.0192 um2
    FAIL 80/0 M8 drawing (power grid) changed
    mask list FAILED: 17 layers changed that must stay as released

Arcs and chains
---------------

``make eco2-arcs`` compared every timing table of the four models with release 2.0's. 38 arcs at lk_rx inputs move by more than 1 ps in both functional models, and link_clk's late insertion delay moves at SS by up to 2.5 ps at the slowest clock slew, in the functional and the shift model. No other arc moves by more than 1 ps. The Integration notes list the arcs (Release 2.1, Link port arcs)::

    lk_rx_hdr[27]    link_clk   setup                           20.01        72.93   +52.92  +52.72 to +86.17
    lk_rx_sop        link_clk   setup                           46.36        69.06   +22.70  +15.72 to +22.77
    lk_rx_hdr[47]    link_clk   hold                            73.58        79.63    +6.05  +5.27 to +6.06

``make eco2-scan-shift`` passed through all eight chains of the ECO's netlist::

    scan shift: 14557 flops on the chains, 103 unused spare flops off them
    chain 1: expected 2102 flops, observed 2102, not inverting
    chain 2: expected 2102 flops, observed 2102, not inverting
    chain 6: expected 1860 flops, observed 1860, not inverting

Not run
-------

The ECO's sign-off (``signoff run`` on its own configuration), its equivalence check, DRC and LVS of its GDS, the static IR drop and the other own checks (four-state runs, random start, spare checks on the ECO's DEF) were not run for this record. The views were checked with the present flow/check_handoff.py and flow/handoff_liberty.tcl, whose cut of arcs behind held scan ports is being changed, so the check must be run again on the changed scripts. The README's table of targets does not list the eco2 targets yet.

Views of record
---------------

The views of record were written again on the run of record's build (runs/eco2.rst): ``make handoff`` from release 2.0's layout and ``make eco2-handoff eco2-lef-compare eco2-masks eco2-arcs`` from the ECO's, at commit fa7a858, whose hand-off sessions read ICG views that pass a rising edge with SE held (runs/handoff-2.0.rst, Gated registers in shift mode). Every check passed on both releases, and the shift models are now compared at 32 port times at each corner instead of 26::

    PASS liberty pascoite_ntb_shift_ss against routed: 32 port times within 1.0 ps or on the safe side
    PASS liberty pascoite_ntb_shift_ff against routed: 32 port times within 1.0 ps or on the safe side
    all checks passed
    LEF of release 2.1 equals release 2.0's
    mask list passed: every base layer, the cells' own shapes, M8, M9 and V8 unchanged

The mask table that the build wrote equals doc/eco2_masks.rst as committed.
