Release 2.0's RTL freeze
========================

The three RTL changes for 833 ps (runs/rtl-scoreboard.rst, runs/rtl-write-path.rst, runs/rtl-counters.rst) were merged and the result was synthesized and placed at 833 ps with scan flops, clock gates, 5% OCV and the 25.0 ps setup uncertainty, ideal clocks and placement parasitics (``make place``, then ``make endpoints``). The freeze asks for a worst setup slack no worse than -42 ps (5% of the period) at SS. The merged RTL placed at +7.7 ps, so the RTL was frozen and the outline derived from it.

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (folded, 5e4a4cf)
     - Frozen RTL (912fb63)
   * - cells after synthesis
     - 46,893
     - 47,971
   * - registers
     - 13,892
     - 14,595
   * - cell area after the scan swap (um2)
     - 8,320.6
     - 8,604.4
   * - macro area (um2)
     - 7,617.6
     - 7,617.6
   * - core at 53% and 1.4:1 (um)
     - 205.254 x 146.610
     - 207.144 x 147.960 (3,836 sites by 548 rows)
   * - die (um)
     - 207.414 x 148.770
     - 209.304 x 150.120
   * - die area (um2)
     - 30,857
     - 31,420.7
   * - utilization at the floorplan
     - 52.96%
     - 52.93%

FLUSH_TAGS stays 96. At 47,971 cells the design is 0.1% under the estimate of about 48,000 instances, so no other value in the range of 32 to 96 comes nearer. The window's read stage (about 430 registers), the scoreboard's registered offer and supersede compares (223 registers) and the counters' flags (49 registers) add 1,078 cells. The outline grows by 1.9 um in width and 1.35 um in height, and the pin sides and order and the macro arrangement keep their places relative to the core.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS at SS (ps)
     - TNS (ps)
   * - core_clk
     - +7.7
     - 0
   * - link_clk
     - +125.6
     - 0
   * - apb_clk
     - +4,211.7
     - 0

The core_clk groups under +90 ps:

.. list-table::
   :header-rows: 1

   * - Start and end group
     - Endpoints
     - Worst (ps)
     - Levels
   * - u_store.head_q to u_store.room_q
     - 3
     - +7.7
     - 12
   * - u_window.tr_id to u_window.lookup_beat_q
     - 285
     - +56.3
     - 25
   * - u_store.head_q to u_store.st_store_count
     - 2
     - +58.9
     - 10
   * - u_window.tr_id to u_ingress.slot0_q
     - 220
     - +62.3
     - 22
   * - u_scoreboard.tag_valid_q to u_scoreboard.alloc_member_q
     - 7
     - +69.4
     - 13
   * - u_scoreboard.tag_valid_q to u_scoreboard.alloc_index_q
     - 3
     - +74.0
     - 12
   * - u_store.head_q to u_store.memory_address_q
     - 2
     - +77.6
     - 12
   * - u_window.tr_id to u_splitter.rec_data
     - 4
     - +80.0
     - 25
   * - u_cpl_fifo.read_ptr to u_cpl_fifo.cq_tag
     - 1
     - +82.5
     - 9
   * - u_reorder.head_q to u_reorder.retire_replayed_q
     - 1
     - +83.3
     - 13
   * - u_window.tr_id to u_window.lookup_valid_q
     - 1
     - +86.2
     - 24

The worst path is the store's room flag. The store's occupancy, head minus tail, is a ripple of eight full adders in RVT (FAx1, 55 to 80 ps each), which placement chose for leakage because it does no setup repair. The second group is the write path's stall, which runs from the splitter's accept through both window stages into the ingress's skid buffer and fans out to the 350 bits of the held beat. Both are single-cycle paths that the clock tree stage's repair resizes, and the first pass on the frozen RTL (runs/first-pass.rst) shows whether they close when routed. A change to either after the freeze needs a reason from that report.

The skew schedule was checked again on this placement (``make schedule-paths``), and every written offset stands (Specification, Skew schedule).
