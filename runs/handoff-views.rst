Hand-off views
==============

Release 1.1
-----------

The views of release 1.1 were built by ``make handoff`` in the checkout of its run of record (commit 8ec6869), from the layout of ECO 1 (build/eco1/layout), and ``flow/check_handoff.py`` passed every item::

    PASS lef ports: 1311 signal pins for 1311 ports
    PASS lef supply VDD: USE POWER, 19 straps on M9 (19 in the DEF)
    PASS sdc pascoite_ntb_func_ss slack: the slack of each of 58578 endpoints as with the constraints (core_clk setup 21.69 ps)
    PASS liberty pascoite_ntb_func_ss against routed: 60 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_valid setup +1.07 ps
    PASS liberty pascoite_ntb_shift_ss against routed: 58 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_data[0] hold (model only), lk_rx_data[0] setup (model only), lk_rx_sop hold +63.19 ps, lk_rx_valid setup +1.07 ps
    all checks passed

The LEF written from release 1.0's layout in the same checkout is byte for byte release 1.1's, since the change keeps every pin and the outline. The Liberty models keep release 1.0's arcs, with the figures of the changed layout. The GDS is 100.4 MB, the netlist 22.6 MB, each SPEF 73.0 MB, the Liberty models 2.71 to 2.80 MB and the SDCs 403 to 407 kB.

Release 1.0
-----------

The views of record were built by ``make handoff`` from the routed layout of commit a75f750, whose DEF, netlist and SPEF are byte for byte those of the closure run (runs/signoff-closure.rst) and whose GDS differs only in the time stamps of its library and cell records, and ``flow/check_handoff.py`` passed every item::

    PASS lef ports: 1311 signal pins for 1311 ports
    PASS lef supply VDD: USE POWER, 19 straps on M9 (19 in the DEF)
    PASS lef supply VSS: USE GROUND, 19 straps on M9 (19 in the DEF)
    PASS sdc pascoite_ntb_func_ss slack: the slack of each of 58550 endpoints as with the constraints (core_clk setup 30.49 ps)
    PASS liberty pascoite_ntb_func_ss against routed: 60 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_valid setup +1.07 ps
    PASS liberty pascoite_ntb_shift_ss against routed: 58 port times within 1.0 ps or on the safe side
         note: model pessimistic at lk_rx_data[0] hold (model only), lk_rx_data[0] setup (model only), lk_rx_sop hold +63.19 ps, lk_rx_valid setup +1.07 ps
    all checks passed

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - GDS, copied from the layout
     - pascoite_ntb.gds
     - 100.1 MB
   * - LEF abstract
     - pascoite_ntb.lef
     - 206 kB
   * - routed netlist, copied
     - pascoite_ntb.v
     - 22.6 MB
   * - SPEF at SS and FF, copied
     - pascoite_ntb_ss.spef, pascoite_ntb_ff.spef
     - 72.3 MB each
   * - Liberty models
     - pascoite_ntb_{func,shift}_{ss,ff}.lib
     - 2.71 to 2.80 MB each
   * - SDC by mode and corner
     - pascoite_ntb_{func,shift}_{ss,ff}.sdc
     - 403 to 407 kB each

The LEF has 1,311 signal pins, one for each port of the netlist, on M4 at the west and east edges and on M5 at the south edge, each where the routed DEF places it. VDD and VSS have 19 straps each on M9, and M1 to M9 are obstructed over the whole die.

.. list-table::
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
     - Run
   * - cw_valid setup to core_clk
     - 3.44
     - 3.41
     - +0.03
     - func SS
   * - cw_data[0] setup to core_clk
     - 1.33
     - 1.32
     - +0.01
     - func SS
   * - core_clk to dd_valid
     - 391.35
     - 391.08
     - +0.27
     - func SS
   * - core_clk to cw_ready
     - 368.83
     - 368.38
     - +0.44
     - func SS
   * - lk_rx_valid setup to link_clk
     - 104.36
     - 103.29
     - +1.07
     - func SS
   * - lk_tx_ready setup to link_clk
     - 295.50
     - 295.48
     - +0.02
     - func SS
   * - link_clk to lk_tx_valid
     - 343.62
     - 343.15
     - +0.47
     - func SS
   * - link_clk to lk_rx_ready
     - 326.68
     - 326.26
     - +0.42
     - func SS
   * - apb_psel setup to apb_clk
     - 479.10
     - 478.52
     - +0.58
     - func SS
   * - apb_clk to apb_prdata[0]
     - 261.14
     - 260.95
     - +0.19
     - func SS
   * - cw_valid setup to core_clk
     - -39.23
     - -39.28
     - +0.05
     - func FF
   * - core_clk to dd_valid
     - 223.69
     - 223.65
     - +0.03
     - func FF
   * - lk_rx_valid setup to link_clk
     - 28.88
     - 28.85
     - +0.03
     - func FF
   * - link_clk to lk_tx_valid
     - 184.95
     - 184.78
     - +0.17
     - func FF
   * - apb_clk to apb_prdata[0]
     - 133.47
     - 133.29
     - +0.19
     - func FF

The shift models give the same figures on these ports, and are pessimistic on lk_rx_sop (hold +63.19 ps at SS, +46.41 ps at FF) and lk_rx_data[0], as explained below. The target took 27 minutes from an empty build/handoff/ beside a running sign-off.

Development of the views
------------------------

The first views were built from the routed layout of commit fe37551, rebuilt from a clean synthesis, in 17 minutes (10 for the views and 7 for the check). The figures below come from that layout, whose grid was the one of 18bd193 (VDD had 6 straps and VSS 7 on M9).

SDC
~~~

The constraints take their port delays from ``at_mean_arrival``, which names a register clock pin near the mean clock arrival as reference pin. The hand-off SDC is written after those constraints are read, and each delay is given the arrival at that pin, so that it counts from the clock port. Because the arrival differs by corner, there is one SDC for each mode and corner.

The first SDC was resolved in the router's own timer, and read back in OpenSTA it did not give the constraints' slack. The router chose other reference registers, 1 to 2 ps apart, and took the early arrival of the reference pin for a ``-max`` output delay, where OpenSTA takes the late one. The SDC is now written in OpenSTA from the routed netlist and SPEF, which sign-off also uses.

.. list-table::
   :header-rows: 1

   * - Worst setup slack (ps)
     - constraints/
     - SDC from the router
     - SDC from OpenSTA
   * - func FF, core_clk
     - 197.94
     - 196.70
     - 197.94
   * - func FF, link_clk
     - 320.26
     - 321.02
     - 320.26
   * - shift SS, core_clk (scan_out[4])
     - 7427.77
     - 7392.70
     - 7427.78
   * - shift FF, core_clk
     - 7574.58
     - 7552.93
     - 7574.58

Each hand-off SDC reads back in OpenSTA with the routed netlist without a warning, and gives the slack of every endpoint (58,578 in func, 41,606 in shift) within 0.01 ps of the constraints in constraints/, at setup and hold.

Liberty models
~~~~~~~~~~~~~~

Each model is written in a session with one corner loaded, from the hand-off SDC without its set_driving_cell lines. The check times a few ports of each interface in OpenSTA twice, on the routed netlist with SPEF and on the model in a shell of the block's ports, with no delay outside the port and no uncertainty. It reads setup and hold at inputs as the period less the slack and the negative hold slack, and the clock-to-output as the arrival at the output.

The first comparison was off by the clock tree. With ideal clocks in the shell, dd_valid read 152.9 ps against 378.3 ps routed, because the model holds the tree as clock tree path arcs on its clock pins, which OpenSTA counts only for a propagated clock. With the clock propagated it read 360.6 ps, 5% short. The model's setup and hold carry the block's derates, but its clock-to-output arcs are nominal and take the derate of the design around them. The shell now gets the propagated clocks and the design-wide derate of 0.95 and 1.05, as the chip would give them.

.. list-table::
   :header-rows: 1

   * - Arc
     - Model (ps)
     - Routed (ps)
     - Difference (ps)
     - Run
   * - cw_valid setup to core_clk
     - -31.65
     - -31.68
     - +0.03
     - func SS
   * - cw_data[0] setup to core_clk
     - -32.54
     - -32.62
     - +0.08
     - func SS
   * - core_clk to dd_valid
     - 378.63
     - 378.31
     - +0.32
     - func SS
   * - core_clk to cw_ready
     - 375.35
     - 374.97
     - +0.39
     - func SS
   * - lk_rx_valid setup to link_clk
     - 93.90
     - 92.82
     - +1.08
     - func SS
   * - link_clk to lk_tx_valid
     - 324.12
     - 324.01
     - +0.12
     - func SS
   * - apb_psel setup to apb_clk
     - 559.11
     - 558.68
     - +0.43
     - func SS
   * - apb_clk to apb_prdata[0]
     - 231.88
     - 231.74
     - +0.13
     - func SS
   * - cw_valid setup to core_clk
     - -47.38
     - -47.33
     - -0.05
     - func FF
   * - cw_valid hold to core_clk
     - 92.86
     - 92.82
     - +0.04
     - func FF
   * - core_clk to dd_valid, early
     - 189.30
     - 189.26
     - +0.04
     - func FF
   * - link_clk to lk_tx_valid, early
     - 155.35
     - 155.48
     - -0.13
     - func FF
   * - apb_psel hold to apb_clk
     - -30.80
     - -30.89
     - +0.09
     - func FF
   * - lk_rx_sop setup to link_clk
     - 70.22
     - 43.47
     - +26.75
     - shift SS
   * - lk_rx_sop hold to link_clk
     - 37.62
     - 16.28
     - +21.34
     - shift FF

The check times 31 ports, of which 30 have a timed path (lk_rx_hdr[0] has none, in the model or routed). Of the 60 port times in each func run, all lie within 0.5 ps but the setup of lk_rx_valid (1.08 ps at SS, 0.43 at FF). The check fails a model that asks less of the chip than the block needs by more than 1 ps, and notes one that asks more.

In shift mode the models keep arcs that the mode's constants turn off inside the block. lk_rx_sop keeps its functional setup and hold to u_link_rx.write_is_cpl, whose data input is not selected while scan_en is 1, and lk_rx_data[0] keeps setup and hold arcs where the routed block has no timed path at all. The routed worst path from lk_rx_sop in shift mode ends at the clock gate u_link_rx.u_summary_gate. Every such difference asks more of the chip than the block needs, so the shift models are pessimistic on these link inputs and nowhere optimistic.

Not checked
-----------

- The GDS is a copy, checked only for presence. The SRAMs in it are the kit's abstracts.
- The LEF has no antenna figures for its pins.
- The netlist copy holds the fill and tap instances, which have no Liberty, so OpenSTA reads them as black boxes with a warning each.
- Both SPEF files hold the same parasitics, because the kit has one set of extraction rules.
- The models leave out the exceptions between clocks (set_max_delay and set_false_path -hold from one clock to another), and the router warns of it. Every data port has arcs to its own clock only. lk_up, a level that is synchronized into the core_clk domain, has a setup arc to core_clk, which the chip must bound as constraints/ does (943 ps without clock latency, and no hold).
- Model and routed timing were compared at 31 ports, not at all 1,311.
- The SRAM timing in every view rests on their typical-only Liberty files and is an estimate.
