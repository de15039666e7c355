Release 2.2's first full pass
=============================

The first pass took the frozen RTL in the frozen outline (3,773 sites by 539 rows) through ``make layout`` from the floorplan to the GDS, at commit 4651b4b's layout inputs (the shift constraints' corrected chain search, committed before the run), in main's build folder. The macro arrangement, pin sides and pin order are release 2.0's, with each pin moved along its edge with the outline. Each clock gate was placed at the centre of its loads before the tree, each SRAM gate beside its macro's clock pin, and the SRAM offsets were met at the macro pins behind their gates by hanging the gates' clock inputs. ``signoff run signoff/pascoite_ntb_lp.toml --record`` then ran in full on that build, from a clean clone of commit 83e5f96 beside the locked files, and gave SIGNOFF PASS with 28 checks passing and frozen, antenna, rebuilt, levels, faults and record not applicable::

    figures: bench_write_latency_ns=12.993 bench_link_throughput_pct=88.89 synth_cells=41950 die_area_um2=30410
    core_area_um2=29651 cell_area_um2=9471.7 wire_length_um=4.5374e+05 power_mw=60.707 period_ns=0.833
    setup_slack_ns=0.040799 hold_slack_ns=0.006851 timed_endpoints=63314 exceptions=34 excepted_endpoints=7428
    max_delays_ns=16.833
    SIGNOFF PASS pascoite_ntb_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run's bench was the locked bench alone: the gating checks' own bench file was not yet in design.json. Every own check passed on the same build: the schedule, insertion and skew at SS and FF (``make check-clocks``), the hold-buffer and Vt report (``make check-cells``), the spare checks and their failing cases, the scan shift through all eight chains, the reset pairs, and the window, counter and free-search proofs.

Stages
------

Each stage ran on 8 threads. Placement took under a minute, the tree about ten minutes with its schedule trials and hold repair, routing about two.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core_clk at SS (ps)
     - Hold WNS at FF (ps)
     - Notes
   * - placement (ideal clocks)
     - +85.7
     - not judged
     - 917 inferred gates' SE moved to scan_en
   * - clock tree
     - +34.5
     - +9.6
     - 3,779 hold cells; worst gate enable +36.9 ps
   * - global route
     - +26.2
     - +2.5
     - no overflow
   * - detailed route, extracted
     - +38.9
     - +7.2
     - 0 router violations
   * - sign-off
     - +40.8 (func SS)
     - +6.9 (func FF)
     - SIGNOFF PASS

Clock gates on the tree
-----------------------

The tree builder took every gate as a node and built the gated nets below it. It warned that each clock reaches a gate ahead of its last register, which is the gate's own lead::

    [WARNING CTS-0927] core_clk reaches a clock gate or divider 112.3 ps before its last register. Reports count
    that as skew; it passes -max_skew.

The gates' enable paths were read on the tree stage's database with propagated clocks (``make endpoints ENDPOINT_DB=build/layout/cts.odb ENDPOINT_TREE=1``). The worst group is the splitter's write registers' gates, whose enables come from the window's byte enables through the write-building logic, at +36.9 ps on 248 gates. The window table's gate takes the register request at +60.5 ps. No enable comes from the scoreboard's free search or the store's space flags: synthesis gated no bank behind them. Every enable met setup, so none was moved to a register or left ungated::

    worst count levels  start -> end
     34.5     6     14  u_scoreboard.tag_valid_q[*] -> u_scoreboard.alloc_index_q[*]
     36.9   248     18  u_window.tr_be[*] -> clockgate
     38.6    16     18  u_epoch.tick_count_q[*] -> u_epoch.tick_count_q[*]
     41.8     3     17  u_store.side_pos_q[*] -> u_store.head_q[*]
     60.5     1      8  u_regs.tbl_req -> u_window.u_table.u_gate.u_cell

Insertion and skew are measured at every register, those behind gates included (design review, H2). On the routed layout the core_clk tree has 237.4 ps of insertion at SS, at an outbound FIFO side register behind its RTL gate, against release 2.1's 216.0 ps. Skew outside the schedule is 19.9 ps at SS and 18.7 ps at FF over 12,633 registers. Every scheduled pin and group lies within 7.5 ps of its offset at both corners, the worst an outbound FIFO write clock at FF, and the SRAM pins are measured at the macros behind their gates.

Before and after
----------------

Release 2.1's figures are those of its layout rebuilt from commit 2bef2ee in an empty build folder (``make eco2``), with the sign-off command's power check (``--only power``) and the own checks run on it. Power is at the typical corner on the workload (test=workload), with the specification's fixed SRAM figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2, first pass
   * - power_mw (limit 84.0)
     - 99.01
     - 60.71
   * - internal, switching, leakage (mW)
     - 61.58, 6.61, 1.37
     - 23.50, 6.29, 1.46
   * - macro (mW), of which the fixed SRAM figures
     - 73.87, 29.50
     - 39.20, 29.50
   * - clock tree, sequential, combinational (mW)
     - 7.43, 15.84, 1.87
     - 11.01, 8.83, 1.66
   * - idle power (own script, limit 45 mW)
     - 95.60
     - 47.32
   * - standard-cell area with the spares (um2)
     - 9,561.8
     - 9,471.7
   * - placed instances (sign-off's count)
     - 57,989
     - 53,922
   * - cells after synthesis
     - 48,274
     - 41,960
   * - clock gates (inferred, in the RTL)
     - 0, 92
     - 917, 106
   * - registers behind a gate
     - 4,223
     - 10,293
   * - setup WNS, func SS and shift SS (ps)
     - +63.3, +123.6
     - +40.8, +121.3
   * - hold WNS, func FF (ps)
     - +7.0
     - +6.9
   * - insertion core_clk, link_clk, apb_clk at SS (ps)
     - 216.0, 156.2, 73.3
     - 237.4, 151.6, 96.1
   * - hold buffers (share of standard-cell area)
     - 2.62%
     - 4.24%
   * - SLVT share of cells
     - 4.4%
     - 4.4%
   * - static IR drop, worst rail
     - 2.12%
     - 2.25%
   * - die (um)
     - 209.304 x 150.120
     - 205.902 x 147.690

The SRAM clock pins account for most of the saving. The macros' share falls from 73.9 to 39.2 mW, of which the specification's fixed 29.5 mW stays, so the 14 clock pins fall from about 44.4 to 9.7 mW. The registers' clock pins fall from 15.8 to 8.8 mW. The clock tree's own share rises from 7.4 to 11.0 mW, because it now drives 1,023 gates and their gated nets, and the gates themselves count as clock cells.

The hold buffers rose from 3,168 cells (250.3 um2) to 5,019 (401.5 um2), 4.24% of the standard-cell area against the limit of 10% (design review, H3). The gated registers' clocks arrive after their gates' delay, and the hold repair now also sees shift mode's paths into and out of gated registers, which the layout's timer left untimed before it read the ICG views that pass an edge with SE held. The standard-cell area falls by only 90 um2 for that reason, although synthesis removed 6,069 hold multiplexers.

Idle power
----------

``make idle-power`` simulates the routed netlist on its own idle bench (tests/cases/idle_power): four descriptors written and reported, then 2 us with the block enabled, the link up, the partner idle and no line on cw. Every pin had simulated activity and every loaded net its parasitics. Release 2.1 was measured with ``IDLE_LAYOUT`` on its rebuilt layout, as the script's failing case, and release 2.2 on the first pass::

    =============  =============  ==============  ============  ==========
    group          internal (mW)  switching (mW)  leakage (mW)  total (mW)
    =============  =============  ==============  ============  ==========
    clock                  4.897           4.407         0.161       9.465
    sequential             7.077           0.002         0.006       7.086
    combinational          0.005           0.009         0.017       0.031
    macro                  0.000           0.000         1.289       1.289
    macro, fixed                                                    29.450
    total                 11.979           4.418         1.473      47.321
    =============  =============  ==============  ============  ==========
    idle power FAIL: idle power 47.32 mW is above the limit of 45 mW

.. list-table::
   :header-rows: 1

   * - Group at idle (mW)
     - Release 2.1
     - Release 2.2, first pass
   * - clock tree and gates
     - 7.48
     - 9.47
   * - registers
     - 14.28
     - 7.09
   * - logic
     - 0.05
     - 0.03
   * - SRAMs from their views (clock pins and leakage)
     - 44.34
     - 1.29
   * - SRAMs, the specification's fixed figures
     - 29.45
     - 29.45
   * - total (limit 45)
     - 95.60
     - 47.32

The SRAM clock gates remove the whole idle cost of the macros' clock pins. The first pass misses the idle target by 2.32 mW, and the miss is listed in signoff/pending. The fixed SRAM figures leave 15.55 mW for the cells, which draw 17.87 mW. Two parts remain. The clock tree and the 1,023 gates' own clock pins see every edge, and the tree grew by the gates' level. Registers still clocked at idle draw 7.09 mW, the most in u_reorder (1.28 mW), whose done, error and replayed vectors (768 bits) load in every cycle without an enable, then u_scoreboard (1.21 mW), u_ingress (1.09 mW, mostly the west port registers that the exception list keeps ungated) and u_store (1.09 mW). Loading the reorder buffer's vectors only on a proof, a replay mark or a retire would let synthesis gate them, and the tree's leaf size sets how many buffers toggle. Both are left to closure in the frozen outline, for which this report is the reason for the RTL change.

.. image:: pictures/v22_first_pass_routed.png
   :alt: routed layout of release 2.2's first pass

What was not run
----------------

The hand-off views, ``signoff run --release`` and further DRC seeds were not run on this layout, and its spares are not yet listed in the Specification, since closure, spares and hand-off follow once the outline has joined the limits.
