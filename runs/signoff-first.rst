First whole sign-off run
========================

The whole sign-off command ran on the layout of record (commit a2ee4f7, the routed GDS of the first route record) in both modes at SS, TT and FF. It took 43 minutes. 26 checks passed, five had nothing to judge, and three failed::

    PASS  slack        42 of 42 items passed, 388 s
    PASS  clocks       22 of 22 items passed, 2560 s
    PASS  gatesim      24 of 24 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 938 s
    PASS  lvs          7 of 7 items passed, 420 s
    FAIL  electrical   10 of 13 items passed, 383 s
          fail slew/func/SS: 12 pins over; worst rebuffer321/A 0.3705 ns (at most 0.32), rebuffer366/A 0.3701 ns (at most 0.32)
          fail slew/shift/SS: 12 pins over; worst rebuffer321/A 0.3705 ns (at most 0.32), rebuffer366/A 0.3701 ns (at most 0.32)
          fail port_buffers: 62 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
    ERROR ir           0 of 2 items passed, 980 s
          error drop/VDD: power.sources: ['M9', 9.98, 18.3] lies on no wire of VDD
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pascoite_ntb (not signed off): 26 passed; failed: ir, electrical, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +50.3 / +158.2 / +193.2 ps
   * - hold slack, func, SS / TT / FF
     - +22.3 / +10.8 / +5.9 ps
   * - setup slack, shift, SS
     - +177.7 ps
   * - clock latency (core_clk, SS), clock skew, port skew
     - 204.3 ps, 11.5 ps, 4.5 ps
   * - clock-pin slew at TT
     - 34.0 ps
   * - cells after synthesis, placed cells
     - 46,705, 54,917
   * - utilisation, core
     - 56.0%, 205.3 x 146.6 um
   * - power on the workload (estimate: SRAM power from the specification's figures)
     - 87.3 mW, of which 66.7 mW in the SRAMs
   * - wire length, vias
     - 476 mm, 587,346
   * - DRC markers beyond the stock blocks' rules, router violations
     - 0, 0
   * - coverage, lines and branches
     - 98.9%, 97.8%
   * - mutants caught, all and control
     - 100%, 90%

Cause and fix
-------------

The IR check never ran, because the bump points of the configuration had been typed for an earlier outline, 2.4 um off the M9 straps of this one. flow/bump_sources.py now writes them from the final DEF's straps.

The port check finds 62 inputs, the APB address and data and the completion header fields among them, that reach logic through no buffer. The placement stage buffers no port, so those nets run from the pin straight into gates. The 12 slew misses sit on long nets behind repair buffers on the same paths at SS. Both are flow faults. The fix is a buffer on every port that meets logic and a slew repair after global routing and again on the extracted wires.

The record check fails until a whole run is made with ``--record`` and runs/signoff.csv is committed.

What was not judged
-------------------

The kit has no antenna rules, so antenna is not applicable. The SRAMs have no drawn layout, so DRC and LVS take them as their LEF pins. Their timing views are typical only, so paths through them carry a 10% derate and are estimates, and their power is the specification's figure per macro.
