Release 2.2's RTL freeze
========================

Release 2.2 is release 2.1's function with every SRAM clock pin behind a gate of its own and the register banks gated by synthesis. The RTL (commit bcae1ba, with the synthesis script of 7ca69fb) was synthesized and placed at 833 ps with scan flops, the clock gates, 5% OCV and the 25.0 ps setup uncertainty, ideal clocks and placement parasitics, in a provisional outline derived from the netlist (``make place``, then ``make endpoints``). The freeze asks for a worst setup slack no worse than -42 ps (5% of the period) at SS, and for the latency and throughput to hold on the locked bench. The RTL placed at +85.7 ps, and ``make bench`` passed 17 of 17 items with a write latency of 12.993 ns (bound 14.33 ns) and a link throughput of 88.89%. No RTL change was needed for timing, so the RTL was frozen as it stood and the outline fixed at commit dd20dbd. The first pass in that outline missed the idle target on the clock inputs of 917 small gates, and synthesis was set to build gates of up to 32 bits (runs/gate-width-2.2.rst). The netlist then filled that outline to 52.34%, outside the half-point band around 53%, so the freeze was declared again at commit c35e2e3, with the same RTL, the synthesis script of 77d78cd and an outline derived by the same rule. The second declaration was the one of record until the RTL repair of three faults seen at the ports, after which the freeze was declared a third time at commit 9068222 in the same outline (runs/port-repair-2.2.rst).

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 and 2.1 (rebuilt from 2bef2ee)
     - First declaration (dd20dbd)
   * - cells after synthesis
     - 48,274
     - 41,960
   * - registers
     - 14,603
     - 14,606
   * - clock gates (inferred, in the RTL)
     - 0, 92
     - 917, 106
   * - registers behind a gate
     - 4,223
     - 10,293
   * - cell area after the scan swap (um2)
     - 8,617.5
     - 8,090.0
   * - macro area (um2)
     - 7,617.6
     - 7,617.6
   * - core at 53% and 1.4:1 (um)
     - 207.144 x 147.960 (3,836 sites by 548 rows)
     - 203.742 x 145.530 (3,773 sites by 539 rows)
   * - die (um)
     - 209.304 x 150.120
     - 205.902 x 147.690
   * - core and die area (um2)
     - 30,649.0 and 31,420.7
     - 29,650.6 and 30,409.7
   * - utilization at the floorplan
     - 52.97%
     - 52.98%

At 41,960 cells the design is 12.6% under the estimate of about 48,000 instances. The count falls by 6,314 from release 2.0 because 6,069 register bits lose their hold multiplexers to 917 inferred gates. Nothing was added to make up the count and no function was cut. FLUSH_TAGS stays 96. The 14 added SRAM gates are the RTL gates beyond release 2.0's 92. The outline shrinks by 3.4 um in width and 2.43 um in height, and the pin sides and order and the macro arrangement keep their places relative to the core.

Second declaration
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second declaration (c35e2e3)
   * - cells after synthesis
     - 41,197
   * - registers
     - 14,606
   * - clock gates (inferred, in the RTL)
     - 250, 106
   * - registers behind a gate
     - 10,293
   * - cell area after the scan swap, gates included (um2)
     - 7,908.4
   * - macro area (um2)
     - 7,617.6
   * - core at 53% and 1.4:1 (um)
     - 202.608 x 144.720 (3,752 sites by 536 rows)
   * - die (um)
     - 204.768 x 146.880
   * - core and die area (um2)
     - 29,321.4 and 30,076.3
   * - utilization at the floorplan
     - 52.95%

In that outline the design placed at +46.4 ps of setup at SS (ideal clocks, placement parasitics), against the -42 ps bound. At 41,197 cells the design is 14.2% under the estimate of about 48,000 instances. The outline shrinks by 1.134 um in width and 0.81 um in height from the first declaration, and the pins and macros keep their places relative to the core. The gating report by unit is unchanged but for the number of gates: u_scoreboard 102, u_window 44, u_store 39, u_splitter 28, u_ingress 22, u_regs 7, u_reorder 3, u_apb, u_cpl_fifo 2 each, u_outbound 1.

Gated registers
---------------

``make gating-report`` sums the synthesis run's register record by unit. Synthesis gated every bank of 4 bits or more whose enable it could time, and kept no multiplexer behind a gate. Its own note::

  [SEQ-011] module pascoite_ntb: 917 clock gates for 6074 bits, of which 0 keep a multiplexer; no gate for 6 bits
  in small sets and 0 with a late or untimed enable

The bits behind one inferred gate were 4 to 7 for all but one gate (2 bits, a split set): 18 gates of 4 bits, 6 of 5, 279 of 6 and 613 of 7. Synthesis splits larger banks into gates of about 7 bits, since an ICGx1 drives its registers without a tree of its own. The minimum width is set at 4, the floor, because the report shows only 24 gates of 4 or 5 bits, whose registers' clock pins still save more than the gate's own pin costs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Inferred gates
     - Behind inferred gates
     - Behind RTL gates
     - Ungated
   * - u_window
     - 1,511
     - 195
     - 1,340
     - 0
     - 171
   * - u_scoreboard
     - 2,797
     - 311
     - 1,967
     - 0
     - 830
   * - u_store
     - 1,689
     - 145
     - 941
     - 0
     - 748
   * - u_splitter
     - 831
     - 115
     - 798
     - 0
     - 33
   * - u_ingress
     - 1,091
     - 100
     - 690
     - 0
     - 401
   * - u_outbound
     - 3,841
     - 2
     - 11
     - 3,665
     - 165
   * - u_reorder
     - 943
     - 10
     - 65
     - 0
     - 878
   * - u_regs
     - 612
     - 23
     - 150
     - 0
     - 462
   * - u_cpl_fifo
     - 607
     - 9
     - 62
     - 496
     - 49
   * - u_link_tx, u_link_rx
     - 465
     - 0
     - 0
     - 63
     - 402
   * - u_apb, u_epoch, u_flush, reset synchronizers
     - 219
     - 7
     - 45
     - 0
     - 174
   * - all
     - 14,606
     - 917
     - 6,069
     - 4,224
     - 4,313

The ungated registers are those that load in every cycle (pipeline stages, the reorder buffer's done, error and replayed vectors, the scoreboard's per-tag compare flags, the counters' segments and flags), the port registers under the exception list, and synchronizers. Every register of the exception list is ungated (design review, H1).

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS at SS (ps)
     - TNS (ps)
   * - core_clk
     - +85.7
     - 0
   * - link_clk
     - +134.3
     - 0
   * - apb_clk
     - +4,354.8
     - 0

The core_clk endpoints under 110 ps (``make endpoints``)::

    worst count levels  start -> end
     85.7     1     15  u_reorder.head_next_q[*] -> u_reorder.head_done_q
     91.5     3     17  u_window.tr_be[*] -> u_splitter.write_last_be_q[*]
     95.7    12     21  u_window.tr_be[*] -> u_splitter.desc_lines_q[*]
     96.1     1     22  u_window.tr_be[*] -> u_ingress.ready_q
    103.5     2     20  u_window.tr_be[*] -> u_splitter.desc_status_q[*]
    103.9     1     14  u_scoreboard.tag_valid_q[*] -> u_scoreboard.alloc_index_q[*]
    107.1     1     14  u_reorder.head_q[*] -> u_reorder.retire_replayed_q

The retire loop's worst path (+85.7 ps into head_done_q) and the west port's ready register (+96.1 ps) stay ungated and keep release 2.0's margins. Placement times the gates' enables under ideal clocks, so the enable paths were read on the first tree, where each gate's clock arrives ahead of its registers (runs/first-pass-2.2.rst).

Equivalence
-----------

``make equiv`` proved the placed netlist, with 917 inferred gates, 14 SRAM gates and the stitched chains, equal to the RTL (eqcheck exit 0, registers free, scan_en and scan_mode held at 0, the gates' hints from the synthesis stages).
