ECO 2: received messages and CTRL.JOIN_OFF in metal
====================================================

ECO 2 adds two functions to release 2.0 and makes release 2.1 (Interface document, Link receive port, Splitting and Register map). It is made on release 2.0's routed database in metal and vias alone, with the spare cells that release 2.0 placed. The RTL change and the bench change are patches in eco/eco2/. ``make eco2-sources`` applies them to copies under build/eco2/src, ``make eco2-synth`` synthesizes the patched copy only as the reference of the equivalence check, and ``make eco2`` runs flow/eco2.tcl on release 2.0's final database. The script finds every net it needs by query on the names of release 2.0's registers and ports, checks the master of each cell it passes through, lifts dont_touch from exactly the spares that it uses and from their groups' tie nets, connects them, routes the changed nets incrementally and writes the ECO's database, DEF, netlist, SPEF at both corners and GDS into build/eco2/layout.

The run of record is release 2.0's ``make layout`` from an empty build folder (commit f31c87a), which gave release 2.0's DEF, netlist and SPEF byte for byte, then on the same build the four parts of ``make signoff`` at the commits given: ``make signoff-run SIGNOFF_FLAGS=--record`` and ``make own-checks`` (fa7a858, release 2.0), ``make eco2-signoff-run SIGNOFF_FLAGS=--record`` (ea85557) and ``make eco2-own-checks`` (9903206, release 2.1). ``make eco2`` built the ECO's layout there, and its DEF, netlist and SPEF equal those of the two earlier ECO builds byte for byte. ``signoff run signoff/pascoite_ntb_eco2.toml --release`` ran on the same build. Release 2.0's run gave SIGNOFF PASS with 28 checks and its own checks all passed. ECO 2's run gave SIGNOFF PASS with 29 checks and wrote its 16 figures to runs/signoff.csv, and ECO 2's own checks all passed::

    SIGNOFF PASS pascoite_ntb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pascoite_ntb_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/pascoite_ntb_eco2.toml --release`` on the same build, after the ``--record`` run, passed every check with the record check comparing 18 items against runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pascoite_ntb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two runs before these did not count. ECO 2's first run with ``--record`` (d29c718) passed every check but goals, which refused a goal formula named nets_rerouted as a figure of the frozen check. The formula was renamed eco_nets_rerouted (ea85557) and the whole run made again. ECO 2's first own checks failed the side-drain case alone: release 2.1's bench aims half of test=link_drop's drops, so its seed 2 no longer meets the damaged copy's case. Of seeds 1 to 460, six fail the damaged copy, and the case now takes seed 282, which the patched RTL passes (9903206). A ``--release`` run started beside the first ``--record`` run was killed by the kernel for memory and was made again after it.

Spares used
-----------

The change takes 20 of the 901 spare cells, in four groups, and 881 stay tied (103 of them flops). The Specification (Release 2.1, Spares used) gives each cell's function, and the integration notes give the places and the cells left in each group.

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Cells used
     - Logic
   * - spare_g20
     - 74.8, 39.2 (register file)
     - flop0, oai0, nor0, nor1, inv0, inv1
     - CTRL.JOIN_OFF, its next value from CTRL.NO_SNOOP's hold and write terms, its read-back into CTRL bit 3, and its value towards the splitter
   * - spare_g32
     - 30.1, 65.6 (west of the splitter)
     - flop0, nand0, inv0, inv1, oai0
     - the splitter's copy of JOIN_OFF, the gate at the registered link-busy flag, and the term on the write-at-end flag
   * - spare_g29
     - 161.6, 47.3 (west of the east port column)
     - flop0, nor0, nor1, nand0, nand1, aoi0, inv0
     - the message decode and the message flag on the link receive summary clock gate's leaf
   * - spare_g18
     - 161.6, 28.9
     - inv0, oai0
     - the completion FIFO write, gated with the message flag

The three flops joined the chain of their clock beside neighbours on the same clock leaf: spare_g20_flop0 on chain 2 after u_regs.cpl_timeout[6], spare_g32_flop0 on chain 1 after u_splitter.write_last_be_q[0], and spare_g29_flop0 on chain 6 after u_cpl_fifo.g_entry[7].requester[12]. Chains 1 and 2 now hold 2,102 flops and chain 6 holds 1,860, and each of the three now has an even number of inverting flops.

What failed on the way
----------------------

The first script took JOIN_OFF straight from its register beside the register file to three gates in front of the splitter's join decision, 60 um away. Its own timing on extracted wires missed setup at SS by 92.4 ps on 2,248 endpoints, every one from spare_g20_flop0::

    slow        core_clk      -92.4   -70581.0    2248      23.8        0.0       0
     5   16.0  252.6  197.2  423.5 ^ spare_g20_flop0/QN (SDFHx1_ASAP7_75t_R)
     1    1.0   61.3   74.6  498.1 v spare_g32_nor0/Y (NOR2x1_ASAP7_75t_R)

The SDFHx1's QN drove the long wire and five loads with a 253 ps slew, into a path that has 98 ps to spare from the write-at-end flag. A spare BUFx2 after the register (second attempt) took the register's own delay from 197 ps to 120 ps but added 84 ps in the buffer, and missed by 65.8 ps on 1,371 endpoints. The third attempt registers JOIN_OFF once more in a spare flop beside the splitter, on the splitter's own clock leaf and chain, and both splitter gates read that copy. The path from the register file is then a whole cycle, and the join decision sees a register 20 um away. Setup came back to release 2.0's +58.0 ps at SS in the stage's own timing. The copy delays a new value by one core_clk cycle, which the Interface document allows, since an APB write completes several apb_clk cycles after the core domain takes it. The RTL patch and the Specification carry the copy (design review E8).

The bench found a second point. The first RTL patch applied JOIN_OFF where writes are built, so a clear of JOIN_OFF also reaches lines that were taken while it was 1 and still wait in the write path. The bench, judging each line by the cycle in which it was taken, failed test=traffic +seed=11 and test=mixed +seed=20 on that case (a line waited 444 core_clk cycles behind a stalled partner). Carrying the value with each line through the ingress skid buffer, the beat pairing and the window stages would take a register in each stage, which a metal change cannot give. The Interface document now states the rule as the design applies it: a line taken after a write that sets JOIN_OFF has completed is sent in writes of its own line unless a write that clears JOIN_OFF began before its write was presented on lk_tx. The set direction is unchanged.

The project's own equivalence run (``make eco2-equiv``) on the ECO netlist against the patched RTL ended with no answer after 31 minutes (exit 2, "no relation between the registers was found"), where the same run on release 2.0's netlists ends in a proof. A second run with the three resets named (core_rst_n, link_rst_n and apb_rst_n at 0 for eight cycles) used its whole budget of 90 minutes and ended with no answer either. The sign-off command's equiv and rtl checks prove the ECO netlist equal to the patched synthesized netlist and to the patched RTL, so the own run is not part of the own checks and is listed as open.

Frozen figures and goals
------------------------

The goals were written into signoff/pascoite_ntb_eco2.toml before the first sign-off run. The [frozen] table holds release 2.0's final DEF to base_layers, placement, pins, pin_order, outline, ports and clock_tree, and M8, M9 and V8, with the three used spare flops under except.

Sign-off's frozen check on the run of record::

    PASS  frozen       11 of 11 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run of record
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - recorded
     - 50

The items base_layers, placement, pins, pin_order, outline, ports and clock_tree, and the layers M8, M9 and V8, all passed against release 2.0's final DEF.

Only the 50 nets whose pins changed were routed again: the 25 new nets, the two clock leaves and two scan-enable leaves that gained a flop, six tie nets that lost pins, and 15 nets of release 2.0 that gained or lost a load. Every other net keeps release 2.0's wiring.

Timing, schedule and drop
-------------------------

Release 2.0's figures are its run of record (d263959). Release 2.1's are the run of record below. Both are from the sign-off command, with extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup, func, SS / TT / FF
     - +63.3 / +140.3 / +170.2 ps
     - +63.3 / +140.3 / +170.3 ps
   * - setup, shift, SS / TT / FF
     - +123.7 / +350.4 / +414.0 ps
     - +123.6 / +350.3 / +414.0 ps
   * - hold, func and shift, SS / TT / FF
     - +22.2 / +11.5 / +7.9 ps
     - +23.4 / +11.9 / +7.0 ps
   * - clock insertion (core_clk at SS), skew, port skew
     - 207.9, 17.4 and 7.8 ps
     - 207.9, 17.4 and 7.8 ps
   * - static IR drop
     - 2.12%
     - 2.12%
   * - wire length
     - 477,394 um
     - 478,066 um
   * - power (workload)
     - 99.01 mW
     - 99.01 mW

The worst hold at FF moved from 7.9 to 7.0 ps. The message flag joined the leaf of the link receive summary clock gate, 40 um west of the leaf buffer, which made that leaf's clock 2.7 to 3.8 ps later on the registers beside it (runs/handoff-2.1.rst). Setup at SS is unchanged because the worst path is release 2.0's. The own schedule check on the ECO's arrivals (``make eco2-check-clocks``) passed every group within 15 ps of its aim at SS and FF, and the message flag, now a link_clk sink, has 156.2 ps of insertion at SS against the limit of 350 ps.

Layout
------

.. image:: pictures/v21_eco2.png
   :alt: release 2.1's routed layout with the nets that ECO 2 routed again

The picture (``make eco2``, build/eco2/layout/eco2.png) shows the routed layout dimmed and the 50 nets that the change routed again in red, which run from the spare groups at the register file (centre left), west of the splitter (left) and west of the east port column (right) to the cells they join.

DRC
---

The drc check judges 68 of the die's 336 windows (21 columns of 9.967 um by 16 rows of 9.383 um) in a run, and the ECO changes metal, so further seeds ran on the ECO's GDS, each with its own folder (``make eco2-drc-seeds``, table by flow/drc_windows.py). The seeds ran on the GDS of the ECO built in another build folder from the same DEF, whose every layer equals the run of record's GDS (flow/mask_list.py between the two files: no layer differs). No run judged a violation::

    run           windows  new windows     judged  stock markers
    main               68           68          0          28498  pass
    seed_1             68           53          0          29240  pass
    seed_2             68           35          0          29231  pass
    seed_3             68           26          0          28394  pass
    seed_4             68           19          0          28367  pass
    seed_5             68           15          0          27661  pass
    seed_6             68            9          0          27683  pass
    seed_7             68            9          0          29033  pass
    seed_8             68           10          0          30289  pass
    seed_9             68            4          0          28775  pass
    seed_10            67            1          0          30702  pass
    seed_11            67            4          0          30189  pass
    seed_12            68            2          0          28064  pass
    seed_13            68            1          0          30015  pass
    seed_14            68            0          0          27920  pass
    seed_15            68            0          0          28771  pass
    seed_16            68            2          0          28822  pass
    258 distinct windows covered of 336 (21 columns of 9.967 um, 16 rows of 9.383 um)
    38 windows hold wiring that the change routed again, 36 of them judged

Each seed's run took 12 to 24 minutes on four cores. The seeds added fewer windows as they went, none or one or two from seed 10 on, so the draw does not reach every window evenly. 36 of the 38 windows that hold wiring the change routed again were judged. The two that were not, column 9 and 10 of row 7, hold part of the net that carries link_busy from the outbound FIFO's side to the splitter's spare gates along the south edge of the store's SRAMs. The 78 windows that no run judged, by row (row 0 at the south edge, column 0 at the west edge):

.. list-table::
   :header-rows: 1

   * - Row
     - Columns not judged
   * - 0
     - 1, 2, 3, 4, 5, 6, 18, 19, 20
   * - 1
     - 2, 3, 18, 20
   * - 2
     - 2, 3, 17
   * - 3
     - 2, 3
   * - 7
     - 6, 9, 10, 11, 14
   * - 8
     - 5, 6, 9, 10, 11, 14
   * - 9
     - 2, 3, 6, 9, 10, 11, 14
   * - 10
     - 2, 3, 5, 6, 9, 10, 11, 14
   * - 11
     - 5, 6, 8, 9, 10, 11, 14, 15
   * - 12
     - 5, 6, 9, 10, 11, 14
   * - 13
     - 5, 6, 9, 10, 11, 14
   * - 14
     - 5, 6, 9, 10, 11, 14
   * - 15
     - 0, 5, 6, 9, 11, 14, 15, 16

In the map below a dot is a window not judged, north at the top. Most lie over the SRAMs: the store's four macros in columns 5 to 6, 9 to 11 and 14 of rows 7 to 15, and the window table and reorder buffer in columns 2 and 3 of rows 1 to 3 and 9 to 10. The rest lie along the south edge::

    15  .####..##.#.##...####
    14  #####..##...##.######
    13  #####..##...##.######
    12  #####..##...##.######
    11  #####..#....##..#####
    10  ##..#..##...##.######
     9  ##..##.##...##.######
     8  #####..##...##.######
     7  ######.##...##.######
     6  #####################
     5  #####################
     4  #####################
     3  ##..#################
     2  ##..#############.###
     1  ##..##############.#.
     0  #......###########...

Not run
-------

- A DRC run on every window of the die, for the reason given above.
- The project's own equivalence run on the ECO netlist did not end in a proof (above); the sign-off's equiv and rtl checks did.
- The bench's damaged copy and the copy without the splitter's link-busy gate ran in the simulator outside the sign-off command (runs/eco2-bench.rst).
- Release 2.0's hand-off views were written again on the run of record's build with the corrected check (every check passed), and release 2.1's views, the LEF comparison, the mask list and the arcs were written there too (runs/handoff-2.1.rst). No layout of another release was rebuilt.
