Power of release 2.1 and of release 2.2's first pass
====================================================

Release 2.1's layout was rebuilt from commit 2bef2ee in an empty build folder (``make eco2``, after ``make eco2-sources`` wrote the patched copies that the workload needs), and the sign-off command's power check ran on it alone::

    signoff run signoff/pascoite_ntb_eco2.toml -D build=build -j 4 --only power --out ...
    PASS  power        5 of 5 items passed
    power_mw=99.015

The rebuild and this measurement ran beside release 2.2's first RTL and synthesis work, not before it. They read only release 2.1's own checkout and build, so the order changes no figure. ``make power-breakdown POWER_DIR=...`` sums the run's power/instances.tsv by kind of power, by group, by unit and by kind of cell. Release 2.2's column is the same breakdown of its first pass's sign-off run (runs/first-pass-2.2.rst). Both are at the typical corner on test=workload, with the specification's fixed SRAM figures of 29.45 mW added to the macros.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 2.1
     - Release 2.2, first pass
   * - internal
     - 61.582
     - 23.501
   * - switching
     - 6.615
     - 6.295
   * - leakage
     - 1.368
     - 1.462
   * - SRAM fixed figures
     - 29.450
     - 29.450
   * - clock tree (buffers and gates)
     - 7.433
     - 11.010
   * - sequential
     - 15.844
     - 8.832
   * - combinational
     - 1.866
     - 1.664
   * - macro (fixed figures and views)
     - 73.872
     - 39.201
   * - total
     - 99.015
     - 60.707

.. list-table::
   :header-rows: 1

   * - Unit (mW, with its macros)
     - Release 2.1
     - Release 2.2, first pass
   * - u_store
     - 34.319
     - 21.998
   * - u_outbound
     - 31.674
     - 14.014
   * - clock tree
     - 7.390
     - 10.943
   * - u_reorder
     - 7.556
     - 4.312
   * - u_window
     - 7.453
     - 3.230
   * - u_scoreboard
     - 3.984
     - 1.197
   * - logic without a unit name, repair buffers, spares
     - 1.869
     - 1.664
   * - u_ingress
     - 1.685
     - 1.225
   * - u_splitter
     - 1.290
     - 0.603
   * - u_regs
     - 0.904
     - 0.728
   * - u_link_tx
     - 0.524
     - 0.523
   * - every other unit
     - 0.364
     - 0.270

.. list-table::
   :header-rows: 1

   * - Kind of cell (mW)
     - Release 2.1
     - Release 2.2, first pass
   * - fakeram_256x128 (4)
     - 31.580
     - 20.443
   * - fakeregfile_64x64 (4)
     - 31.039
     - 13.373
   * - fakeram_256x64 (1)
     - 6.190
     - 3.041
   * - fakeram7_128x64 (1)
     - 5.062
     - 2.344
   * - SDFH (14,660 and 14,604)
     - 15.787
     - 8.714
   * - BUF (6,917 and 8,993)
     - 7.978
     - 10.472
   * - ICG (92 and 1,023)
     - 0.043
     - 1.030
   * - INV
     - 0.693
     - 0.674

Synthesis numbers the logic cells of every unit without the unit's name, so they share one row. The macros' views charge every clock edge, so the SRAM gates cut each macro to its accesses: the store from 31.6 to 20.4 mW (18.1 of it fixed) and the FIFO macros from 31.0 to 13.4 mW (6.8 fixed). The registers' clock pins fall by 7.1 mW. The clock tree grows by 3.5 mW: it has 2,389 cells where release 2.1 had 584, since each of the 1,023 gates now counts with the tree and the builder buffers the larger gated nets.
