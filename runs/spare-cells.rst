Spare cells, the grid under the store and the pin order
=======================================================

Release 2.0's layout gained spare cell groups (Specification, Floorplan and clocking, Spare cells), and two whole sign-off runs on it decided two more changes: the core grid now reaches the rail of the rows beside each macro, and the pins keep release 1.1's order. Both runs are ``make signoff`` on the frozen RTL in build folders of their own.

Spare groups
------------

flow/spares.tcl runs in the placement stage after the second global placement. It counted 52,343 standard cells at insertion in the first pass (commit 3740198) and 52,135 in the run of record (runs/release-2.0.rst), and placed 53 groups in both: 45 on a 10 x 8 grid at 16.43 x 18.50 um over the standard-cell area between the port columns, and two beside each of the register file, the scoreboard, the splitter and the ingress registers. That is 901 cells (106 of them flops) and 105.9 um2, 1.1% of the routed standard-cell area. Every later stage counted all 901::

    insertion: 53 spare groups, 901 of 901 cells, 106 flops
    place: 53 spare groups, 901 of 901 cells, 106 flops
    cts: 53 spare groups, 901 of 901 cells, 106 flops
    route: 53 spare groups, 901 of 901 cells, 106 flops
    finish: 53 spare groups, 901 of 901 cells, 106 flops

The placement's unclocked-register check listed the 106 spare flops' clock pins and nothing else, and stopped the first trial (``106 unclocked register/latch pins``), as the design review's P1 foretold. With the exemption in flow/report.tcl the check passed, and ``make spare-faults`` showed it and the other exemptions failing on damaged copies (tests/cases/spare_faults). Repair left the tie nets alone, being dont_touch (``RSZ-9918 106 constant output(s), such as spare_g00_tielo/L, hold too many pins``).

The equivalence check ran on the placed netlist with the spares before anything relied on them::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0

CI repeats it on every landing. runs/pictures/v2_spares.png shows the groups on the placed layout.

Static drop under the store
---------------------------

The first whole sign-off with the spares (commit 3740198) passed every check but one::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.1346 % (at most 3), 21.9 mV at sram_clock_hang_471 (114.48, 63.72)

The worst nodes lay along one rail, y = 63.72 um, from x 84 to 125 um, at 14 to 22 mV, while the rows below dropped 4 to 7 mV and VDD at the same place 7 to 9 mV. That rail is the VSS rail at the top of the last full row under the store, and its y is the lower edge of the store macros' halo. The rows stop at the halo, and the grid generator cut the core grid's M5 straps at the same edge, so the VSS straps ended at the rail below (y = 63.20 um) and no via reached the rail at 63.72 um between the channels. It ran about 38 um under the two middle store macros on M1 and M2 alone. The second pass's peak at x 106 um (2.71%) was the same rail; the SRAM clock chain's delay cells, which sit there, and the spares' extra current took it over the limit.

flow/pdn.tcl now gives the macro grid a halo one row smaller than the placement halo in y, so the core grid's straps run one row into the halo and put a via stack on the outer rail of every row beside a macro. A trial of the grid alone showed the VSS strap at x 111.78 um ending at 63.743 um instead of 63.203 um, with VIA23, VIA34 and VIA45 on the rail at 63.72 um. The halo of the placement is unchanged.

Pin order
---------

The first pass's pins kept their names, edges and layers but not release 1.1's order: the pin placer orders the pins of a region anew in each build, and 119 of 420 west pins, 571 of 787 east pins and 92 of 104 south pins kept their order. flow/pins.tcl now places every pin from flow/pin_order.tsv, which flow/pin_order.py generated from release 1.1's floorplan (commit 9099cee, ``make floorplan`` in a checkout of its own). Each pin keeps its edge, layer and rank and moves along its edge in proportion to the new outline onto the nearest track. flow/handoff_pins.py on that floorplan and the new one::

    west: 420 pins, 420 of them in 1.1 order, 420 at their 1.1 place in that order
    east: 787 pins, 787 of them in 1.1 order, 787 at their 1.1 place in that order
    south: 104 pins, 104 of them in 1.1 order, 104 at their 1.1 place in that order
    PASS same pin names, sides, layers and order along each side

The largest move is 1.104 um.

Before and after
----------------

The second pass (commit 11cfb76, the grid and the pin order) passed every check of the sign-off command except the record check, whose figures come from the pass before the spares::

    FAIL  record       15 of 17 items passed
            fail setup_slack_ns: 0.063323, recorded as 0.041827 (within 0.0167)
            fail wire_length_um: 4.7739e+05, recorded as 4.6505e+05 (within 9.3e+03)

Every own check passed on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the spares (90683d6)
     - Spares (3740198)
     - Spares, grid and pins (11cfb76)
   * - setup, func SS
     - +41.8 ps
     - +40.6 ps
     - +63.3 ps
   * - hold, func FF
     - +8.3 ps
     - +6.5 ps
     - +7.9 ps
   * - setup, shift SS
     - +132.6 ps
     - +101.4 ps
     - +123.7 ps
   * - static drop VDD / VSS
     - 2.71% on VSS
     - 2.30% / 3.13%
     - 2.12% / 1.70%
   * - standard cells, area
     - 56,483, 9,385.5 um2
     - 57,636, 9,508.4 um2
     - 57,989, 9,561.8 um2
   * - wire length
     - 465,050 um
     - 466,730 um
     - 477,394 um
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
   * - hold buffers, SLVT, with the spares
     - 2.50%, 2.6%
     - 2.55%, 2.6%
     - see runs/release-2.0.rst
   * - sign-off
     - PASS
     - FAIL (ir)
     - FAIL (record only)

The pins' fixed order lengthened the wires by 2.3%. The worst setup path moved from the outbound FIFO's header Gray pointer (link_clk) to the store's head pointer into its macro address (+63.3 ps).

Not checked
-----------

- The drop was read from the sign-off command's static analysis with the specification's SRAM powers, which are estimates.
- The first pass's layout was not kept, so its figures above come from its sign-off report alone.
