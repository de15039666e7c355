Hand-off views of release 2.0
=============================

The views of record were written by ``make handoff`` in the release build of commit d263959, from that build's routed layout. The layout's database, DEF, netlist, SPEF and arrival files are byte-identical to those of commit 11cfb76's sign-off pass (runs/spare-cells.rst), and its GDS differs from that pass's only in the date stamps of its library and structure records. It holds the 53 spare groups, the core grid that reaches the rails beside the macros, and release 1.1's pin order. From an empty build/handoff/ the target took 15 minutes, 4 of them in the check, which runs four timing sessions at a time.

The first pass's layout (commit 62fc0f4, without spares) had its views written and checked in the same way before. The changes to the shift models and to the comparison of port times described below were made on those views.

``flow/check_handoff.py`` passed every item on the release views::

    PASS views present: 15 files
    PASS lef size: (209.304, 150.12) against the die 209.304 x 150.120 um
    PASS lef ports: 1311 signal pins for 1311 ports
    PASS lef pin shapes: every signal pin on the layer and at the place of the routed DEF
    PASS lef pin sides: every signal pin on the die edge
    PASS lef supply VDD: USE POWER, 19 straps on M9 (19 in the DEF)
    PASS liberty pascoite_ntb_func_ss clock arcs: core_clk 348 setup, 346 hold, 74 clock-to-output; link_clk 73 setup, 72 hold, 396 clock-to-output; apb_clk 48 setup, 47 hold, 35 clock-to-output
    PASS liberty pascoite_ntb_shift_ss test arcs only: setup, hold and clock-to-output only at scan ports and resets
    PASS schedule ss met: every group within its tolerance of the aim
    PASS schedule ff against the layout: leaf means and offsets within 0.5 ps of the layout's own arrivals
    PASS sdc pascoite_ntb_func_ss slack: the slack of each of 61422 endpoints as with the constraints (core_clk setup 58.05 ps)
    PASS liberty pascoite_ntb_func_ss against routed: 60 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_valid hold +4.52 ps, lk_tx_ready setup +3.69 ps
    PASS sdc pascoite_ntb_shift_ss slack: the slack of each of 44342 endpoints as with the constraints (core_clk setup 7401.34 ps)
    PASS liberty pascoite_ntb_shift_ss against routed: 26 port times within 1.0 ps or on the safe side
         note: model pessimistic at scan_in[6] hold (model only), scan_in[6] setup (model only), scan_out[5] clock_to_output_max (model only), scan_out[5] clock_to_output_min (model only), scan_out[6] clock_to_output_max (model only), scan_out[6] clock_to_output_min (model only)
    all checks passed

The last note hid a fault of the check's own timer, which left those six port times uncompared. The check now fails such a port time, and the hand-off timer times all three ports (Gated registers in shift mode, below).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - GDS, copied from the layout
     - pascoite_ntb.gds
     - 102,935,712
   * - LEF abstract
     - pascoite_ntb.lef
     - 206,496
   * - routed netlist, copied
     - pascoite_ntb.v
     - 23,287,368
   * - SPEF at SS and FF, copied
     - pascoite_ntb_ss.spef, pascoite_ntb_ff.spef
     - 73,193,515 each
   * - Liberty, func at SS and FF
     - pascoite_ntb_func_ss.lib, pascoite_ntb_func_ff.lib
     - 2,685,152 and 2,793,438
   * - Liberty, shift at SS and FF
     - pascoite_ntb_shift_ss.lib, pascoite_ntb_shift_ff.lib
     - 753,114 and 850,707
   * - SDC, func at SS and FF
     - pascoite_ntb_func_ss.sdc, pascoite_ntb_func_ff.sdc
     - 403,884 and 403,100
   * - SDC, shift at SS and FF
     - pascoite_ntb_shift_ss.sdc, pascoite_ntb_shift_ff.sdc
     - 406,644 and 405,858
   * - skew schedule
     - pascoite_ntb_schedule.rst
     - 3,281

The check compares the models' port times with those of the routed design, timed flat with the block's own constraints. Some of its rows:

.. list-table::
   :header-rows: 1

   * - Arc
     - Run
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
   * - cw_valid setup to core_clk
     - func SS
     - -27.04
     - -27.13
     - +0.09
   * - core_clk to dd_valid
     - func SS
     - 373.34
     - 373.20
     - +0.15
   * - core_clk to cw_ready
     - func SS
     - 335.20
     - 334.99
     - +0.21
   * - lk_rx_valid setup to link_clk
     - func SS
     - 85.06
     - 85.01
     - +0.05
   * - lk_tx_ready setup to link_clk
     - func SS
     - 318.58
     - 314.89
     - +3.69
   * - link_clk to lk_tx_valid
     - func SS
     - 318.04
     - 317.91
     - +0.13
   * - apb_clk to apb_prdata[0]
     - func SS
     - 237.61
     - 237.46
     - +0.15
   * - core_clk to dd_valid
     - func FF
     - 214.10
     - 213.94
     - +0.16
   * - scan_in[0] setup to core_clk
     - shift SS
     - -40.00
     - -40.11
     - +0.11
   * - core_clk to scan_out[0]
     - shift SS
     - 499.85
     - 499.43
     - +0.42
   * - apb_clk to scan_out[7]
     - shift SS
     - 189.99
     - 189.78
     - +0.22

Skew schedule
-------------

Release 1.x gave the schedule only as a table in the integration notes. The views now include pascoite_ntb_schedule.rst, written from the Specification's skew schedule (offsets and reasons) and from the arrivals that ``flow/handoff_schedule.tcl`` measures on the hand-off netlist and SPEF, one corner a session. The check fails a group that is missing from the file, lies outside its tolerance (15 ps, and 30 ps for port registers when these views were checked) or differs by more than 0.5 ps from the layout's own arrival report. Every group is met at both corners. The scheduled pin furthest from its aim is an outbound FIFO read clock, 5.6 ps late at FF, and the port registers lie within 6.3 ps of the leaf mean, so they also meet the 15 ps to which every group is now held (runs/skew-schedule.rst). On the first pass's views, a copy of the file with the store's aim moved to -80 ps and one with the reorder clock 1 ps late failed::

    FAIL schedule ss met: replay store clocks 23.8 ps from its aim
    FAIL schedule ss against the layout: reorder buffer clock: 1 pins, 0.96 to 0.96 against 1 pins, 1.96 to 1.96

Shift-mode models
-----------------

Release 1.x's shift models kept the arcs of every functional port. While shifting, every scan flop takes its scan input and every clock gate is open, but the scan flop's setup and hold checks on D have a condition-free table beside the conditional ones, and the timer keeps that table under scan_en = 1. The clock gates' enable inputs keep theirs in the same way.

The model is now written from the hand-off SDC with a false path from every functional input and to every functional output, found by query as the ports that are neither scan ports, resets nor clock sources. The model writer honours the first and leaves out the second with its warning on -to exceptions, so the script then takes the timing groups of the 505 functional outputs out of the written Liberty (1,010 groups, an early and a late one each). The functional pins stay in the model with their capacitance. The check fails a shift model that keeps a setup, hold or clock-to-output arc anywhere but at a scan port or a reset, and failed the model of the old kind on the first pass's views::

    FAIL liberty pascoite_ntb_shift_ss test arcs only: 971 functional ports keep arcs, such as apb_irq apb_paddr[0] apb_paddr[10] apb_paddr[11] apb_paddr[1] apb_paddr[2]

.. list-table::
   :header-rows: 1

   * - Shift model at SS
     - Old kind, first pass's layout
     - Release layout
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
     - 0.75 MB

On the first pass's views the comparison then failed at three scan outputs, with the model early by 1.18 to 1.37 ps at SS at every load::

    FAIL liberty pascoite_ntb_shift_ss against routed: model optimistic at scan_out[4] clock_to_output_max -1.18 ps, scan_out[5] clock_to_output_max -1.37 ps, scan_out[7] clock_to_output_max -1.29 ps

Each scan output passes an AND gate whose other input is scan_en, which is held at 1 in shift mode and reaches the gates with a slew of about 109 ps. The sign-off timer carries that slew through the gate although the input never switches (15.2 ps at the gate's output against 11.4 ps in the router's timer, which writes the model). The routed port times are now read with the arcs from every pin behind a held port cut, 14,666 pins in shift mode on the release layout. The cut applies to the port times alone. The hand-off SDC keeps the block's own constraints, so timing the block flat with it gives the sign-off timer's figure, up to 1.4 ps later at those outputs.

Gated registers in shift mode
-----------------------------

This record first said that scan_in[6], scan_out[5] and scan_out[6] have no timed path in the routed design, because the sign-off timer passes no clock edge through a clock gate whose SE is held. That was wrong. Sign-off times all three on the release layout in shift mode at SS: scan_out[5] from u_outbound.g_header[7].entry_hdr[59] through u_outbound.g_header[7].u_gate at 7,336 ps of slack, scan_out[6] at 7,388 ps and scan_in[6] at 7,475 ps. The router's timer, on final.odb with constraints/shift.sdc and propagated clocks at SS, times the same paths (7,318.7, 7,366.9 and 7,474.7 ps, against reference registers of its own) and gives a rising edge to every register clock pin but the 106 spare flops'. The paths were missing only in OpenSTA as the hand-off scripts ran it, with the kit's Liberty.

The kit's ICG cells have three CLK to GCLK arcs: a falling arc under "(ENA) + (!ENA * SE)", a falling arc under "(!ENA * !SE)", and an arc without a condition, which alone holds the rising delay. With SE held at 1 the first condition is true, and OpenSTA then disables the arc without a condition, so only the falling edge passes. On the release layout in shift mode none of the 92 clock gates passes a rising edge, and 4,223 registers behind them (the outbound FIFO's header, data and side entries, the completion FIFO's entries and the link receiver's write registers) neither launch nor capture. Each of them still carries its clock, from the falling edge, so a count of unclocked pins finds only the 106 spares. In func mode, with SE at 0, every gate passes both edges. Sign-off times these registers from a copy of the kit's sequential Liberty that lacks the condition. The queries, in OpenSTA on the routed netlist and SPEF and in the router's timer on final.odb, each after ``read_sdc constraints/shift.sdc`` and ``set_propagated_clock [all_clocks]`` at SS::

    report_checks -to [get_ports {scan_out[5]}] -path_delay max -format full_clock_expanded
    report_checks -to [get_ports {scan_out[6]}] -path_delay max -format full_clock_expanded
    report_checks -from [get_ports {scan_in[6]}] -path_delay max -format full_clock_expanded
    get_property $pin arrival_max_rise           ;# for each pin of [all_registers -clock_pins] and each GCLK
    report_disabled_edges

.. list-table::
   :header-rows: 1

   * - Shift mode, SS
     - OpenSTA, kit Liberty
     - OpenSTA, ICG copies
     - Router's timer, kit Liberty
   * - paths to scan_out[5], scan_out[6], from scan_in[6]
     - No paths found
     - 7,342.3, 7,386.7, 7,474.7 ps
     - 7,318.7, 7,366.9, 7,474.7 ps
   * - u_outbound.g_header[7].u_gate GCLK, rise / fall (ps)
     - none / 5,166.69
     - 166.01 / 5,166.69
     - 165.97 / 5,166.62
   * - clock gates without a rising edge
     - 92 of 92
     - 0
     - 0
   * - register clock pins without a clock
     - 106 of 14,719
     - 106
     - 106
   * - register clock pins without a rising edge
     - 4,329
     - 106
     - 106

report_disabled_edges lists the arc without a condition of every such gate, such as ``u_outbound.g_header[7].u_gate.u_cell CLK GCLK constant SE=1``. The cut of the arcs behind held ports in flow/handoff_timing.tcl played no part. The session with the block's own constraints, which makes no cut, lacked the same endpoints, and with the copies the 32 shift port times at SS are the same to 0.001 ps whether the cut takes in the clock gates' SE pins or leaves them out. Without any cut four scan outputs are up to 1.08 ps later and the three ports move by 0.013 ps at most. The cut is kept as it was.

Every hand-off session now reads the kit's sequential Liberty from copies in build/handoff/liberty/, which flow/icg_liberty.py writes with that one condition taken off each ICG cell's falling GCLK arc. The check now fails a model port time that has no routed counterpart, where it noted one as pessimistic. With the kit's own Liberty in place of the copies it failed the shift SS view (beside the SDC slack item, since that SDC had been written with the copies)::

    FAIL liberty pascoite_ntb_shift_ss against routed: no routed time at scan_in[6] hold (model only), scan_in[6] setup (model only), scan_out[5] clock_to_output_max (model only), scan_out[5] clock_to_output_min (model only), scan_out[6] clock_to_output_max (model only), scan_out[6] clock_to_output_min (model only)

``make handoff HANDOFF_LAYOUT=<release layout>`` at commit 02a36a1 wrote the ICG copies, the skew schedule, the four SDCs and the four models again, on a build that already held the LEF and the layout's copied files, and passed every item in 12 minutes::

    PASS sdc pascoite_ntb_shift_ss slack: the slack of each of 61452 endpoints as with the constraints (core_clk setup 7342.34 ps)
    PASS liberty pascoite_ntb_shift_ss against routed: 32 port times within 1.0 ps or on the safe side
    PASS sdc pascoite_ntb_shift_ff slack: the slack of each of 61452 endpoints as with the constraints (core_clk setup 7529.94 ps)
    PASS liberty pascoite_ntb_shift_ff against routed: 32 port times within 1.0 ps or on the safe side
    all checks passed

The three ports' arcs, from model_compare.tsv of that run (the models are byte-identical to the release's, and the release check had no routed time for any of these rows):

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
   * - scan_in[6] setup to link_clk
     - SS
     - 78.96
     - 78.94
     - +0.02
   * - scan_in[6] hold to link_clk
     - SS
     - 17.44
     - 17.48
     - -0.04
   * - core_clk to scan_out[5], late
     - SS
     - 560.40
     - 559.95
     - +0.45
   * - core_clk to scan_out[5], early
     - SS
     - 471.55
     - 471.78
     - -0.24
   * - link_clk to scan_out[6], late
     - SS
     - 450.75
     - 450.26
     - +0.48
   * - link_clk to scan_out[6], early
     - SS
     - 370.44
     - 370.52
     - -0.09
   * - scan_in[6] setup to link_clk
     - FF
     - 13.59
     - 13.55
     - +0.04
   * - scan_in[6] hold to link_clk
     - FF
     - 29.19
     - 29.22
     - -0.03
   * - core_clk to scan_out[5], late
     - FF
     - 304.74
     - 304.62
     - +0.12
   * - core_clk to scan_out[5], early
     - FF
     - 259.41
     - 259.56
     - -0.14
   * - link_clk to scan_out[6], late
     - FF
     - 241.92
     - 241.60
     - +0.32
   * - link_clk to scan_out[6], early
     - FF
     - 202.60
     - 202.61
     - -0.01

Every difference lies within the check's 1.0 ps. The shift sessions now time 61,452 endpoints at each corner (44,342 before), and the worst shift setup at SS is scan_out[5] at 7,342.34 ps (scan_out[0] at 7,401.34 ps before).

The LEF, the four Liberty models, the func SDCs and the skew schedule are byte-identical to the release's. The shift SDCs change, because the mean clock arrival that their port delays count from now takes in the gated registers. At SS the core_clk reference register is u_splitter.main_q[212] (189.20 ps early, 225.30 ps late) in place of u_ingress.port_q[296] (188.24, 223.96), and the link_clk one is u_outbound.g_buffer[1].slot_data[234] (137.23, 165.00) in place of u_link_tx.lk_tx_data[57] (140.22, 164.31), the same registers as in the func SDC. The port delays move by 3.91 ps at most (link_clk, -min, at FF), and the files keep their sizes.

constraints/shift.sdc said the same of chain_clock, which climbed the clock tree from a chain's end register because an open clock gate was said to pass no edge. In the router's timer on place.odb and final.odb, and in OpenSTA on the routed netlist with the kit's Liberty, the end register of each of the 16 scan ports carries its clock on its own pin, so the climb was never taken. Without the climb, the shift SDC that the router's timer writes from final.odb and the hand-off SDC at SS came out byte-identical. The climb and its comment are nevertheless left in constraints/shift.sdc, because the file is an input of release 2.0's stages from the clock tree on, and any change to it would rebuild release 2.0's layout, which must stay as released. The comment is wrong, and the climb is never taken. The correction is listed among the known weaknesses, to be made with the next change of the layout.

The views of record in the release build keep the earlier shift SDCs until ``make handoff`` is run there again. Release 1.1's record (runs/handoff-views.rst) says that lk_rx_data[0] had no routed path in shift mode. It enters u_link_rx.write_dw0, one of the gated registers, so that too most likely came from this fault. Release 1.1's layout was not rebuilt to confirm it.

Pins against release 1.1
------------------------

Release 1.1's pins are taken from its floorplan. In a checkout of commit 9099cee, ``make floorplan`` gave the frozen outline of 207.414 x 148.770 um and wrote build/layout/floorplan.def. ECO 1 kept every pin, so that DEF holds release 1.1's pins. The table below is generated by flow/handoff_pins.py from that DEF (FLOORPLAN_1.1) and the hand-off LEF::

    python3 flow/handoff_pins.py FLOORPLAN_1.1 build/handoff/pascoite_ntb.lef --old-name 1.1 --new-name 2.0

Order is the place along the side, counted from the south or west end. The same command with ``--pins file`` writes every pin's row. No stage after the floorplan moves a pin, and the script finds the release layout's floorplan DEF and the hand-off LEF equal in every pin's layer, side, order and position (largest move 0.000 um).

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
     - 0 to 290
     - 2.988 to 54.540
     - 3.036 to 55.020
   * - east
     - lk_rx_hdr
     - M4
     - 128
     - 224 to 388
     - 224 to 388
     - 24.492 to 68.364
     - 24.732 to 68.988
   * - east
     - lk_rx_valid
     - M4
     - 1
     - 232
     - 232
     - 42.156
     - 42.540
   * - east
     - lk_rx_ready
     - M4
     - 1
     - 233
     - 233
     - 42.252
     - 42.636
   * - east
     - lk_rx_eop
     - M4
     - 1
     - 234
     - 234
     - 42.348
     - 42.732
   * - east
     - lk_rx_sop
     - M4
     - 1
     - 235
     - 235
     - 42.444
     - 42.828
   * - east
     - lk_up
     - M4
     - 1
     - 297
     - 297
     - 55.596
     - 56.124
   * - east
     - link_rst_n
     - M4
     - 1
     - 389
     - 389
     - 69.996
     - 70.620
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
     - 391 to 765
     - 77.388 to 117.900
     - 78.108 to 118.956
   * - east
     - lk_tx_dwen
     - M4
     - 8
     - 583 to 590
     - 583 to 590
     - 95.820 to 96.492
     - 96.684 to 97.356
   * - east
     - lk_tx_eop
     - M4
     - 1
     - 591
     - 591
     - 96.588
     - 97.452
   * - east
     - lk_tx_hdr
     - M4
     - 128
     - 592 to 786
     - 592 to 786
     - 96.684 to 121.452
     - 97.548 to 122.556
   * - east
     - lk_tx_ready
     - M4
     - 1
     - 674
     - 674
     - 104.556
     - 105.516
   * - east
     - lk_tx_sop
     - M4
     - 1
     - 675
     - 675
     - 104.652
     - 105.612
   * - east
     - lk_tx_valid
     - M4
     - 1
     - 676
     - 676
     - 104.748
     - 105.708
   * - south
     - scan_in
     - M5
     - 8
     - 0 to 7
     - 0 to 7
     - 45.708 to 46.380
     - 46.140 to 46.812
   * - south
     - scan_out
     - M5
     - 8
     - 8 to 15
     - 8 to 15
     - 81.420 to 82.092
     - 82.140 to 82.860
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
     - 100.476
   * - south
     - core_clk
     - M5
     - 1
     - 19
     - 19
     - 100.620
     - 101.532
   * - south
     - apb_paddr
     - M5
     - 12
     - 20 to 31
     - 20 to 31
     - 114.156 to 115.212
     - 115.212 to 116.268
   * - south
     - apb_penable
     - M5
     - 1
     - 32
     - 32
     - 115.308
     - 116.364
   * - south
     - apb_prdata
     - M5
     - 32
     - 33 to 65
     - 33 to 65
     - 115.404 to 118.476
     - 116.460 to 119.532
   * - south
     - apb_irq
     - M5
     - 1
     - 57
     - 57
     - 117.708
     - 118.764
   * - south
     - apb_pready
     - M5
     - 1
     - 66
     - 66
     - 118.572
     - 119.628
   * - south
     - apb_psel
     - M5
     - 1
     - 67
     - 67
     - 118.668
     - 119.772
   * - south
     - apb_pslverr
     - M5
     - 1
     - 68
     - 68
     - 118.764
     - 119.868
   * - south
     - apb_pwdata
     - M5
     - 32
     - 69 to 101
     - 69 to 101
     - 118.860 to 121.932
     - 119.964 to 123.036
   * - south
     - apb_clk
     - M5
     - 1
     - 76
     - 76
     - 119.532
     - 120.636
   * - south
     - apb_pwrite
     - M5
     - 1
     - 102
     - 102
     - 122.028
     - 123.132
   * - south
     - apb_rst_n
     - M5
     - 1
     - 103
     - 103
     - 122.124
     - 123.228
   * - west
     - dd_info
     - M4
     - 60
     - 0 to 59
     - 0 to 59
     - 2.988 to 18.348
     - 3.036 to 18.492
   * - west
     - dd_status
     - M4
     - 4
     - 60 to 63
     - 60 to 63
     - 18.540 to 20.460
     - 18.684 to 20.652
   * - west
     - dd_id
     - M4
     - 8
     - 64 to 71
     - 64 to 71
     - 32.268 to 41.484
     - 32.556 to 41.868
   * - west
     - dd_valid
     - M4
     - 1
     - 72
     - 72
     - 53.100
     - 53.580
   * - west
     - cw_addr
     - M4
     - 48
     - 73 to 144
     - 73 to 144
     - 59.532 to 66.348
     - 60.060 to 66.972
   * - west
     - cw_id
     - M4
     - 8
     - 74 to 91
     - 74 to 91
     - 59.628 to 61.260
     - 60.156 to 61.836
   * - west
     - cw_eod
     - M4
     - 1
     - 84
     - 84
     - 60.588
     - 61.116
   * - west
     - cw_data
     - M4
     - 256
     - 124 to 419
     - 124 to 419
     - 64.428 to 118.284
     - 65.004 to 119.340
   * - west
     - cw_ready
     - M4
     - 1
     - 128
     - 128
     - 64.812
     - 65.388
   * - west
     - cw_valid
     - M4
     - 1
     - 135
     - 135
     - 65.484
     - 66.060
   * - west
     - cw_be
     - M4
     - 32
     - 142 to 188
     - 142 to 188
     - 66.156 to 77.964
     - 66.732 to 78.684

The command ends with::

    1311 signal pins in both, 420 on the west, 787 on the east, 104 on the south, 0 on the north side; largest move 1.104 um
    west: 420 pins, 420 of them in 1.1 order, 420 at their 1.1 place in that order
    east: 787 pins, 787 of them in 1.1 order, 787 at their 1.1 place in that order
    south: 104 pins, 104 of them in 1.1 order, 104 at their 1.1 place in that order
    PASS same pin names, sides, layers and order along each side

Every pin keeps its name, side, layer and rank along its side, and moves with the outline by at most 1.104 um. flow/pins.tcl places each pin from flow/pin_order.tsv (runs/spare-cells.rst, Pin order). The chip must take every position from release 2.0's LEF.

Antenna figures
---------------

The LEF has no ANTENNAGATEAREA or ANTENNADIFFAREA. The kit's technology LEF, its three cell LEFs and its SRAM LEFs hold no antenna statement at all, the platform's own notes say that ASAP7 has no antenna rules and no diode cells, and sign-off reports the antenna check as not applicable. A pin's gate and diffusion area would be the sum of the areas of the cell pins on its net, and there is none to sum, so no figure was written.

Not checked
-----------

- The GDS is a copy, checked only for presence. The SRAMs in it are the kit's abstracts.
- The netlist copy holds the fill and tap instances, which have no Liberty, so the timer reads them as black boxes with a warning each.
- Both SPEF files hold the same parasitics, because the kit has one set of extraction rules.
- The models leave out the exceptions between clocks. lk_up, a level that is synchronized into the core_clk domain, has a setup arc to core_clk in the func models, which the chip must bound as constraints/ does (833 ps without clock latency, and no hold).
- Model and routed timing were compared at 60 port times in func mode and 32 in shift mode at each corner, not at all 1,311 ports. The resets' arcs in the shift models were not compared.
- The func models are pessimistic on the hold of lk_rx_valid by 4.52 ps at SS and 3.13 ps at FF, and on the setup of lk_tx_ready by 3.69 ps at SS and 2.23 ps at FF.
- The SRAM timing in every view rests on their typical-only Liberty files and is an estimate.
