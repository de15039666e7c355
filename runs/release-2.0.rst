Release 2.0: run of record
==========================

Release 2.0 was built and signed off from commit d263959 in an empty build folder. The layout holds the frozen RTL with the one change after the freeze, the 53 spare groups, the core grid that reaches the rails beside the macros and release 1.1's pin order (runs/spare-cells.rst). Its database, DEF, netlist and SPEF are byte-identical to those of the second spare cell pass (commit 11cfb76).

What was run, in order, on that build:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_FLAGS="--record --release"``
     - synthesis, layout to GDS and every own check passed. The sign-off run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so the two flags were given to two runs.
   * - ``make signoff-run SIGNOFF_FLAGS=--record``, nothing to rebuild
     - SIGNOFF PASS, 28 checks, figures written to runs/signoff.csv (44 minutes)
   * - ``signoff run signoff/pascoite_ntb_1200.toml -D build=build --release --out build/signoff/release``
     - SIGNOFF PASS, 29 checks, the record check included (29 minutes)
   * - the recipe of ``make drc-seed-N`` for seeds 1 to 4, each with its own --out, and flow/drc_windows.py
     - four PASS, 201 windows covered
   * - ``make handoff``
     - every view written and checked (runs/handoff-2.0.rst)

Sign-off report
---------------

The run with ``--record`` (build/signoff/pascoite_ntb_1200), abridged::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  electrical   13 of 13 items passed, 501 s
    PASS  slack        42 of 42 items passed, 510 s
    PASS  crossings    13 of 13 items passed, 881 s
    PASS  routing      5 of 5 items passed, 1306 s
    PASS  rtl          6 of 6 items passed, 1307 s
    PASS  bench        17 of 17 items passed, 1322 s
    PASS  coverage     3 of 3 items passed, 1329 s
    PASS  drc          3 of 3 items passed, 1400 s
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1563 s
    PASS  ir           2 of 2 items passed, 1696 s
            drop/VDD 2.1171 % (at most 3), 14.8 mV at _053121_ (74.574, 148.77)
            drop/VSS 1.7019 % (at most 3), 11.9 mV at _067372_ (157.086, 68.04)
    PASS  clocks       22 of 22 items passed, 2611 s
    PASS  goals        4 of 4 items passed, 0 s
            die_area_um2/min 31421 (at least 31413)
            die_area_um2/max 31421 (at most 31428)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pascoite_ntb_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline's goal on the die area, new in the limits, passed. The mutants caught 29 of 30 over all modules and 16 of 20 in control logic, with the survivors of the earlier passes (12, 94, 96, 99 and 109), and coverage was 99.57% of lines and 98.60% of branches.

Release bars
------------

The run with ``--release`` on the same build (build/signoff/release) applied the release bars, under which an open item fails, and compared its figures with the record just written::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pascoite_ntb_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is listed in tb/pending or signoff/pending. It took 29 minutes, and its figures equal those of the run with ``--record``.

Results against the first pass
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (62fc0f4)
     - Release 2.0 (d263959)
   * - setup, func mode
     - +57.9 ps at SS, +131.7 ps at TT, +164.2 ps at FF
     - +63.3 ps at SS, +140.3 ps at TT, +170.2 ps at FF
   * - hold, func mode
     - +23.9 ps at SS, +15.0 ps at TT, +7.7 ps at FF
     - +22.2 ps at SS, +11.5 ps at TT, +7.9 ps at FF
   * - setup and hold, shift mode
     - setup +114.5 ps at SS, hold +7.7 ps at FF
     - setup +123.7 ps at SS, hold +7.9 ps at FF
   * - static drop, VDD and VSS
     - 2.21% and 2.12%
     - 2.12% and 1.70%
   * - insertion delay at SS (core, link, apb)
     - 220.7, 156.1 and 75.8 ps
     - 216.0, 155.4 and 73.3 ps
   * - skew outside the schedule, SS and FF (core)
     - 25.2 and 18.7 ps
     - 16.4 and 16.6 ps
   * - schedule, worst distance from the aim
     - 9.7 ps
     - 6.3 ps (east port registers at FF), 5.5 ps over the other rows (outbound FIFO lane 0's read clock at FF)
   * - hold buffers
     - 2.70% (256.4 um2, 3,309 cells)
     - 2.62% with the spares, 2.65% without (250.3 um2, 3,168 cells)
   * - SLVT share
     - 3.8%
     - 4.4% with the spares, 4.5% without
   * - standard cells and area
     - 57,102, 9,479 um2
     - 57,989, 9,561.8 um2, of which 901 spares and 105.9 um2
   * - placed utilization of the core
     - not reported
     - 54.70% with the spares, 54.35% without
   * - instances after synthesis
     - 47,971
     - 48,274 (48,264 standard cells and ten SRAMs)
   * - wire length, router violations, DRC markers judged
     - not kept, 0, 0
     - 477,394 um, 0, 0
   * - power on the workload (TT), of it SRAMs
     - not kept
     - 99.0 mW, 73.9 mW (estimates)
   * - write latency, link throughput
     - 12.993 ns, 88.89%
     - 12.993 ns, 88.89%

Correction
----------

The placed utilization was first given in this record, the README, the Specification and the design review as 54.76% with the spares and 54.42% without, with 52,343 standard cells at the spares' insertion. Those figures are the first spare cell pass's (commit 3740198, runs/spare-cells.rst), whose layout differs from the run of record's in the grid and the pin order. The layout check on the run of record's placed layout gives::

    PASS utilization with spares: place: 54.70% of the core with the spares, 54.35% without them (105.9 um2 of spares)

and its placement log gives ``spare grid 10 x 8 at 16.43 x 18.50 um: 45 grid points and 8 dense points for 52135 standard cells``. Every document now gives these figures. The Specification's table of spare groups came from the same pass. Six of the eight groups beside the units (those of the scoreboard, the register file and the ingress registers) lie up to 2.4 um in x and 3.0 um in y from the run of record's places, so the table is now generated from the run of record's list (the recipe of ``make spare-table`` on its spares.txt). The grid groups and the splitter's pair did not move.

Own checks
----------

Every own check passed on the build: the schedule, insertion and skew check, the hold-buffer and Vt report, the layout check with the spares at placement, after the tree and after routing, the spare fault cases, the scan shift through all eight chains (14,554 flops, 106 unused spare flops off them), the four-state runs, the bench from random register values, the reset pairs case, the side-buffer drain case and the proofs of the counters, the free search and the window mutants.

DRC windows
-----------

The drc check of the run of record and four runs with further seeds each judged 68 of the die's 336 windows (build/signoff/drc_windows.txt)::

    run           windows  new windows     judged  stock markers
    main               68           68          0          28492  pass
    seed_1             68           53          0          29227  pass
    seed_2             68           35          0          29231  pass
    seed_3             68           26          0          28378  pass
    seed_4             68           19          0          28354  pass
    201 distinct windows covered

No judged violation was found in the 201 windows (60% of the die). The markers counted apart lie in the rules that the kit's own stock blocks break too, which the sign-off does not judge. The other 135 windows were not checked.

Not checked
-----------

- 135 of the 336 DRC windows.
- Every SRAM timing and power figure is an estimate from the kit's abstract views.
- The LVS traces metal and vias to the cells' pins only, and the kit has no antenna rules.
