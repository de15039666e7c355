Second whole sign-off run
=========================

The second run is on commit 18bd193, after the flow buffered every port and repaired slew behind the held test inputs, and with the IR drop measured from the block's M9 supply pins. Its figures are recorded in runs/signoff.csv.

The run took 47 minutes. Every check passed but IR, which is open, and electrical and record, which failed only on rows of the pending list under which nothing failed any more (the slew and port rows, and the record row). Those rows are removed.

Electrical
----------

The first run found 62 ports that met logic with no buffer, and 12 pins of the scan-enable tree over the slow corner's 0.32 ns slew limit (worst 0.3705 ns). The flow's timer held scan_en at its case-analysis value, which gave the tree's nets zero slew, so no repair ever saw them. The sign-off timer computes their slew all the same. The placement stage now runs buffer_ports and gives the ports it skips under case analysis a buffer of their own, and the case analysis is lifted around a slew repair after placement, after the tree and on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (a2ee4f7)
     - Second run (18bd193)
   * - electrical items failing
     - 3 (12 slew pins in each mode, 62 ports)
     - 0
   * - setup slack, func SS (ps)
     - +50.3
     - +45.3
   * - hold slack, func FF (ps)
     - +5.9
     - +9.9
   * - placed cells, cell area (um2)
     - 54,917, 9,069
     - 55,730, 9,135
   * - hold buffers
     - 3.07%
     - 2.89%
   * - SLVT share
     - 3.0%
     - 4.1%

IR drop
-------

The first run's bump points lay off the straps of the final outline, so the drop was not measured. With bump points placed on the straps, the drop read 12.2% on VDD at the outbound FIFO column. The specification measures the drop from the M9 straps, which are the block's supply pins, so the configuration now feeds the grid there::

    OPEN  ir           0 of 2 items passed, 1229 s
          fail drop/VDD: 4.9903 % (at most 3), 34.9 mV at u_outbound.g_lane[1].u_sram.u_macro (177.154, 90.48)
          fail drop/VSS: 4.553 % (at most 3), 31.9 mV at u_outbound.g_lane[1].u_sram.u_macro (177.154, 90.48)

The worst point on both rails is a FIFO macro of the east column. The macros are fed from M4 through M5 straps 0.12 um wide, and the core grid's M5 and M6 straps are 0.12 and 0.288 um wide at a 10.8 um pitch, so the column's current runs a long way on thin metal before it reaches an M7 or M8 strap. The next step is a denser M7 and M8 over the FIFO column and wider macro straps, judged by the drop map before routing again. The SRAM power in this figure is the specification's estimate per macro.

Skew schedule
-------------

flow/check_clocks.py on this layout:

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - FF (ps)
     - Aim
   * - replay store clocks
     - -57.1 average, worst -41.5
     - -39.4 average, worst -32.4
     - -60 within 15
   * - window table clock
     - -76.4
     - -49.3
     - -60 within 15
   * - outbound FIFO read clocks
     - -9.0 average, worst -16.1
     - -6.6 average, worst -10.0
     - 0 within 15

Setup and hold close at both corners with these offsets. The schedule's rows stay open with their figures.
