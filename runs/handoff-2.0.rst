Hand-off views of release 2.0
=============================

The views of release 2.0 were built by ``make handoff HANDOFF_LAYOUT=folder`` on commit d9c24e2, from the routed layout of the first full pass on the frozen RTL (commit 62fc0f4, runs/first-pass.rst), which is only read. That layout is identified by its sign-off report (setup +57.9 ps, hold +7.7 ps, static drop 2.21%) and by its RTL digests, which are those of commit 62fc0f4 and not those of the reset handshake change (90683d6). It has no spare cells. The same target writes the views of the final layout.

From an empty build/handoff/ the target took 9.5 minutes, about 4 of them in the check, which runs four timing sessions at a time. ``flow/check_handoff.py`` passed every item::

    PASS views present: 15 files
    PASS lef size: (209.304, 150.12) against the die 209.304 x 150.120 um
    PASS lef ports: 1311 signal pins for 1311 ports
    PASS lef pin shapes: every signal pin on the layer and at the place of the routed DEF
    PASS lef supply VDD: USE POWER, 19 straps on M9 (19 in the DEF)
    PASS liberty pascoite_ntb_func_ss clock arcs: core_clk 348 setup, 346 hold, 74 clock-to-output; link_clk 73 setup, 72 hold, 396 clock-to-output; apb_clk 48 setup, 47 hold, 35 clock-to-output
    PASS liberty pascoite_ntb_shift_ss clock arcs: core_clk 7 setup, 6 hold, 6 clock-to-output; link_clk 2 setup, 1 hold, 1 clock-to-output; apb_clk 2 setup, 1 hold, 1 clock-to-output
    PASS liberty pascoite_ntb_shift_ss test arcs only: setup, hold and clock-to-output only at scan ports and resets
    PASS schedule ss met: every group within its tolerance of the aim
    PASS schedule ss against the layout: leaf means and offsets within 0.5 ps of the layout's own arrivals
    PASS sdc pascoite_ntb_func_ss slack: the slack of each of 61390 endpoints as with the constraints (core_clk setup 53.56 ps)
    PASS liberty pascoite_ntb_func_ss against routed: 60 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_valid hold +8.54 ps
    PASS sdc pascoite_ntb_shift_ss slack: the slack of each of 44388 endpoints as with the constraints (core_clk setup 7408.73 ps)
    PASS liberty pascoite_ntb_shift_ss against routed: 28 port times within 1.0 ps or on the safe side
         note: model pessimistic at scan_in[6] hold (model only), scan_in[6] setup (model only), scan_out[6] clock_to_output_max (model only), scan_out[6] clock_to_output_min (model only)
    all checks passed

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS, copied from the layout
     - pascoite_ntb.gds
     - 102.3 MB
   * - LEF abstract
     - pascoite_ntb.lef
     - 206 kB
   * - routed netlist, copied
     - pascoite_ntb.v
     - 23.3 MB
   * - SPEF at SS and FF, copied
     - pascoite_ntb_ss.spef, pascoite_ntb_ff.spef
     - 71.7 MB each
   * - Liberty models, func
     - pascoite_ntb_func_{ss,ff}.lib
     - 2.74 and 2.79 MB
   * - Liberty models, shift
     - pascoite_ntb_shift_{ss,ff}.lib
     - 0.79 and 0.82 MB
   * - SDC by mode and corner
     - pascoite_ntb_{func,shift}_{ss,ff}.sdc
     - 403 to 407 kB each
   * - skew schedule
     - pascoite_ntb_schedule.rst
     - 3.3 kB

.. list-table::
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
     - Run
   * - cw_valid setup to core_clk
     - -31.48
     - -31.54
     - +0.06
     - func SS
   * - core_clk to dd_valid
     - 382.54
     - 382.30
     - +0.24
     - func SS
   * - core_clk to cw_ready
     - 335.19
     - 334.91
     - +0.28
     - func SS
   * - lk_rx_valid setup to link_clk
     - 89.41
     - 89.38
     - +0.03
     - func SS
   * - link_clk to lk_tx_valid
     - 349.25
     - 349.03
     - +0.22
     - func SS
   * - apb_clk to apb_prdata[0]
     - 270.15
     - 269.92
     - +0.23
     - func SS
   * - core_clk to dd_valid
     - 217.07
     - 216.87
     - +0.20
     - func FF
   * - scan_in[0] setup to core_clk
     - -39.85
     - -39.94
     - +0.09
     - shift SS
   * - core_clk to scan_out[0]
     - 465.17
     - 464.67
     - +0.50
     - shift SS
   * - apb_clk to scan_out[7]
     - 227.43
     - 227.28
     - +0.15
     - shift SS

Skew schedule
-------------

Release 1.x handed the schedule over only as a table in the integration notes. The views now include pascoite_ntb_schedule.rst, written from the Specification's skew schedule (offsets and reasons) and from the arrivals that ``flow/handoff_schedule.tcl`` measures on the hand-off netlist and SPEF, one corner a session. The check fails a group that is missing from the file, lies outside its tolerance (15 ps, 30 ps for port registers) or differs by more than 0.5 ps from the layout's own arrival report. The two timers agreed within 0.05 ps on every leaf mean. Every group is met at both corners, the furthest from its aim being the outbound FIFO's lane 0 write clock at +9.7 ps (SS). A copy of the file with the store's aim moved to -80 ps and one with the reorder clock 1 ps late failed::

    FAIL schedule ss met: replay store clocks 23.8 ps from its aim
    FAIL schedule ss against the layout: reorder buffer clock: 1 pins, 0.96 to 0.96 against 1 pins, 1.96 to 1.96

Shift-mode models
-----------------

Release 1.x's shift models, and the first shift models of this layout, kept the arcs of every functional port: 348 setup arcs to core_clk, 73 to link_clk and 48 to apb_clk, and clock-to-output arcs on all 505 functional outputs. While shifting, every scan flop takes its scan input and every clock gate is open, but the scan flop's setup and hold checks on D have a condition-free table beside the conditional ones, and the timer keeps that table under scan_en = 1. The clock gates' enable inputs keep theirs in the same way, and lk_rx_sop's hold arc was 59.8 ps longer than its routed path, which ends at a clock gate.

The model is now written from the hand-off SDC with a false path from every functional input and to every functional output, found by query as the ports that are neither scan ports, resets nor clock sources. The model writer honours the first and leaves out the second with its warning on -to exceptions, so the script then takes the timing groups of the 505 functional outputs out of the written Liberty (1,010 groups, an early and a late one each). The functional pins stay in the model with their capacitance. The check fails a shift model that keeps a setup, hold or clock-to-output arc anywhere but at a scan port or a reset, and failed the earlier model::

    FAIL liberty pascoite_ntb_shift_ss test arcs only: 971 functional ports keep arcs, such as apb_irq apb_paddr[0] apb_paddr[10] apb_paddr[11] apb_paddr[1] apb_paddr[2]

.. list-table::
   :header-rows: 1

   * - Shift model at SS
     - Before
     - After
   * - setup arcs, core_clk / link_clk / apb_clk
     - 354 / 74 / 49
     - 7 / 2 / 2 (scan_in and the reset of each domain)
   * - hold arcs
     - 352 / 73 / 48
     - 6 / 1 / 1 (scan_in)
   * - clock-to-output arcs
     - 80 / 397 / 36
     - 6 / 1 / 1 (scan_out)
   * - size
     - 2.77 MB
     - 0.79 MB

With the functional arcs gone, the check compares the scan ports in shift mode, each against the clock of its chain as the constraints give it. The first comparison failed at three scan outputs, with the model early by 1.18 to 1.37 ps at SS::

    FAIL liberty pascoite_ntb_shift_ss against routed: model optimistic at scan_out[4] clock_to_output_max -1.18 ps, scan_out[5] clock_to_output_max -1.37 ps, scan_out[7] clock_to_output_max -1.29 ps

The offset was the same at every load (scan_out[7] 1.25 to 1.29 ps early from 0 to 5.5 fF), so it was not the table's interpolation. Each scan output passes an AND gate whose other input is scan_mode, which is held at 1 and reaches the gates with a slew of 109 ps through its buffer tree. The timer that sign-off uses carries that slew through the gate although the input never switches (15.2 ps at the gate's output, 11.4 ps in the router's timer, which writes the model). The port times of the routed design are now read with the arcs from every pin behind a held port cut, 14,658 pins in shift mode, and the model is then later than the routed time at every scan output:

.. list-table::
   :header-rows: 1

   * - Port at SS, shift
     - Model (ps)
     - Routed, held slew carried (ps)
     - Routed, held arcs cut (ps)
   * - scan_out[0]
     - 465.17
     - 466.03
     - 464.67
   * - scan_out[4]
     - 474.15
     - 475.33
     - 473.82
   * - scan_out[5]
     - 485.60
     - 486.97
     - 485.49
   * - scan_out[7]
     - 227.43
     - 228.72
     - 227.28

The hand-off SDC keeps the block's own constraints, so timing the block flat with it gives the sign-off timer's 1.4 ps more at those outputs. The cut applies to the port times alone. The func port times did not change with it.

scan_in[6] and scan_out[6], the link_clk chain, have arcs in the model and no timed path in the routed design in either session. The chain's first and last flops sit behind a clock gate whose SE is held at 1, and the sign-off timer passes no clock edge through such a gate. The check notes them as pessimistic.

Pins against release 1.1
------------------------

Release 1.1's pins were taken from its floorplan. In a worktree at commit 9099cee, ``make floorplan`` synthesized the RTL (46,745 standard cells, as in release 1.0's record) and gave the frozen outline of 207.414 x 148.770 um, and OpenROAD's write_abstract_lef wrote the abstract of build/layout/floorplan.odb. ECO 1 kept every pin, so this is release 1.1's pin table. No stage after the floorplan moves a pin: ``flow/handoff_pins.py`` finds release 2.0's routed DEF, its floorplan DEF and its LEF equal in every pin's layer, side, order and position (largest move 0.000 um).

The table below is generated by ``python3 flow/handoff_pins.py release-1.1.lef build/handoff/pascoite_ntb.lef --old-name 1.1 --new-name 2.0``. Order is the place along the side, counted from the south or west end. The same command with ``--pins file`` writes every pin's row.

Outline: 1.1 207.414 x 148.770 um, 2.0 209.304 x 150.120 um. Positions are the pin centres along the side, from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Side
     - Port
     - Layer
     - Pins
     - Order 1.1
     - Order 2.0
     - 1.1 (um)
     - 2.0 (um)
   * - east
     - lk_rx_data
     - M4
     - 256
     - 0 to 290
     - 0 to 283
     - 2.988 to 54.540
     - 3.084 to 57.324
   * - east
     - lk_rx_hdr
     - M4
     - 128
     - 224 to 388
     - 224 to 388
     - 24.492 to 68.364
     - 24.588 to 69.036
   * - east
     - lk_rx_ready
     - M4
     - 1
     - 233
     - 235
     - 42.252
     - 45.612
   * - east
     - lk_rx_valid
     - M4
     - 1
     - 232
     - 236
     - 42.156
     - 45.996
   * - east
     - lk_rx_eop
     - M4
     - 1
     - 234
     - 238
     - 42.348
     - 46.284
   * - east
     - lk_rx_sop
     - M4
     - 1
     - 235
     - 246
     - 42.444
     - 48.300
   * - east
     - lk_up
     - M4
     - 1
     - 297
     - 281
     - 55.596
     - 56.556
   * - east
     - link_rst_n
     - M4
     - 1
     - 389
     - 389
     - 69.996
     - 70.572
   * - east
     - link_clk
     - M4
     - 1
     - 390
     - 390
     - 75.852
     - 76.524
   * - east
     - lk_tx_data
     - M4
     - 256
     - 391 to 765
     - 391 to 754
     - 77.388 to 117.900
     - 78.060 to 117.804
   * - east
     - lk_tx_dwen
     - M4
     - 8
     - 583 to 590
     - 583 to 590
     - 95.820 to 96.492
     - 96.492 to 97.164
   * - east
     - lk_tx_eop
     - M4
     - 1
     - 591
     - 591
     - 96.588
     - 97.260
   * - east
     - lk_tx_hdr
     - M4
     - 128
     - 592 to 786
     - 592 to 786
     - 96.684 to 121.452
     - 97.356 to 123.948
   * - east
     - lk_tx_ready
     - M4
     - 1
     - 674
     - 663
     - 104.556
     - 104.172
   * - east
     - lk_tx_sop
     - M4
     - 1
     - 675
     - 664
     - 104.652
     - 104.268
   * - east
     - lk_tx_valid
     - M4
     - 1
     - 676
     - 665
     - 104.748
     - 104.364
   * - south
     - scan_in
     - M5
     - 8
     - 0 to 7
     - 0 to 15
     - 45.708 to 46.380
     - 46.092 to 93.132
   * - south
     - scan_out
     - M5
     - 8
     - 8 to 15
     - 5 to 12
     - 81.420 to 82.092
     - 90.252 to 90.924
   * - south
     - scan_mode
     - M5
     - 1
     - 16
     - 16
     - 93.228
     - 94.092
   * - south
     - scan_en
     - M5
     - 1
     - 17
     - 17
     - 93.324
     - 94.188
   * - south
     - core_rst_n
     - M5
     - 1
     - 18
     - 18
     - 99.564
     - 100.524
   * - south
     - core_clk
     - M5
     - 1
     - 19
     - 19
     - 100.620
     - 103.692
   * - south
     - apb_clk
     - M5
     - 1
     - 76
     - 20
     - 119.532
     - 115.212
   * - south
     - apb_irq
     - M5
     - 1
     - 57
     - 21
     - 117.708
     - 115.308
   * - south
     - apb_paddr
     - M5
     - 12
     - 20 to 31
     - 22 to 33
     - 114.156 to 115.212
     - 115.404 to 116.460
   * - south
     - apb_penable
     - M5
     - 1
     - 32
     - 34
     - 115.308
     - 116.556
   * - south
     - apb_prdata
     - M5
     - 32
     - 33 to 65
     - 35 to 66
     - 115.404 to 118.476
     - 116.652 to 119.628
   * - south
     - apb_pready
     - M5
     - 1
     - 66
     - 67
     - 118.572
     - 119.724
   * - south
     - apb_psel
     - M5
     - 1
     - 67
     - 68
     - 118.668
     - 119.820
   * - south
     - apb_pslverr
     - M5
     - 1
     - 68
     - 69
     - 118.764
     - 119.916
   * - south
     - apb_pwdata
     - M5
     - 32
     - 69 to 101
     - 70 to 101
     - 118.860 to 121.932
     - 120.012 to 122.988
   * - south
     - apb_pwrite
     - M5
     - 1
     - 102
     - 102
     - 122.028
     - 123.084
   * - south
     - apb_rst_n
     - M5
     - 1
     - 103
     - 103
     - 122.124
     - 123.180
   * - west
     - dd_info
     - M4
     - 60
     - 0 to 59
     - 0 to 59
     - 2.988 to 18.348
     - 3.084 to 18.156
   * - west
     - dd_status
     - M4
     - 4
     - 60 to 63
     - 60 to 63
     - 18.540 to 20.460
     - 18.444 to 20.172
   * - west
     - dd_id
     - M4
     - 8
     - 64 to 71
     - 64 to 71
     - 32.268 to 41.484
     - 28.812 to 38.412
   * - west
     - dd_valid
     - M4
     - 1
     - 72
     - 72
     - 53.100
     - 45.900
   * - west
     - cw_id
     - M4
     - 8
     - 74 to 91
     - 73 to 86
     - 59.628 to 61.260
     - 60.108 to 61.356
   * - west
     - cw_addr
     - M4
     - 48
     - 73 to 144
     - 78 to 233
     - 59.532 to 66.348
     - 60.588 to 87.564
   * - west
     - cw_eod
     - M4
     - 1
     - 84
     - 84
     - 60.588
     - 61.164
   * - west
     - cw_data
     - M4
     - 256
     - 124 to 419
     - 111 to 419
     - 64.428 to 118.284
     - 63.756 to 120.492
   * - west
     - cw_ready
     - M4
     - 1
     - 128
     - 147
     - 64.812
     - 67.212
   * - west
     - cw_valid
     - M4
     - 1
     - 135
     - 149
     - 65.484
     - 67.404
   * - west
     - cw_be
     - M4
     - 32
     - 142 to 188
     - 182 to 227
     - 66.156 to 77.964
     - 71.820 to 86.316

The command ends with::

    1311 signal pins in both, 420 on the west, 787 on the east, 104 on the south, 0 on the north side; largest move 46.752 um
    west: 420 pins, 119 of them in 1.1 order, 58 at their 1.1 place in that order
    east: 787 pins, 571 of them in 1.1 order, 420 at their 1.1 place in that order
    south: 104 pins, 92 of them in 1.1 order, 35 at their 1.1 place in that order
    FAIL order on the east side differs from place 227: lk_rx_hdr[102] lk_rx_hdr[103] lk_rx_hdr[104] against lk_rx_hdr[73] lk_rx_hdr[77] lk_rx_hdr[74]
    FAIL order on the south side differs from place 5: scan_in[5] scan_in[6] scan_in[7] against scan_out[7] scan_out[4] scan_out[0]
    FAIL order on the west side differs from place 0: dd_info[2] dd_info[0] dd_info[1] against dd_info[0] dd_info[1] dd_info[3]

Every pin keeps its name, its side and its layer, and each interface keeps its region of the side, as flow/pins.tcl sets them. The order inside a region is the pin placer's, and it differs: on the west side 119 of 420 pins keep release 1.1's relative order, on the east side 571 of 787 and on the south side 92 of 104. Inside the cw\_ region cw_data spreads over 63.8 to 120.5 um and takes places that cw_addr and cw_be held, and the scan_in pins, which stood together at 45.7 to 46.4 um, now spread from 46.1 to 93.1 um between the scan_out pins. Release 2.0 was to keep release 1.x's pin sides and order, but pins.tcl constrains regions only, so the order follows the netlist and the macro placement of each build. The chip must take every position from release 2.0's LEF.

Antenna figures
---------------

The LEF has no ANTENNAGATEAREA or ANTENNADIFFAREA. The kit's technology LEF, its three cell LEFs and its SRAM LEFs hold no antenna statement at all, the platform's own notes say that ASAP7 has no antenna rules and no diode cells, and sign-off reports the antenna check as not applicable. A pin's gate and diffusion area would be the sum of the areas of the cell pins on its net, and there is none to sum, so no figure was written.

Not checked
-----------

- The views are those of the first pass's layout, which lacks the reset handshake change and the spare cells. The final layout's views are to be built with the same target.
- The GDS is a copy, checked only for presence. The SRAMs in it are the kit's abstracts.
- The netlist copy holds the fill and tap instances, which have no Liberty, so the timer reads them as black boxes with a warning each.
- Both SPEF files hold the same parasitics, because the kit has one set of extraction rules.
- The models leave out the exceptions between clocks. lk_up, a level that is synchronized into the core_clk domain, has a setup arc to core_clk in the func models, which the chip must bound as constraints/ does (833 ps without clock latency, and no hold).
- Model and routed timing were compared at 31 functional ports in func mode and at the 16 scan ports in shift mode, not at all 1,311 ports. The resets' arcs in the shift models were not compared.
- The func models are pessimistic on the hold of lk_rx_valid by 8.54 ps at SS and 3.68 ps at FF.
- The SRAM timing in every view rests on their typical-only Liberty files and is an estimate.
