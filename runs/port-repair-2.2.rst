Release 2.2's port repair and third full pass
=============================================

Three faults of release 2.2's RTL (commit 172d232) showed at the ports after its second pass had been signed off. They were repaired in one RTL change, the freeze was declared again on the repaired RTL in the same outline, and the repaired RTL was laid out once from an empty build folder and signed off in full. This third pass is now the pass of record of release 2.2.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Rule
     - Cause
     - Repair (commit)
   * - A flush read held on lk_tx across a core reset, or across a drop with a core reset, proved the first write of the next run. With lk_tx_ready held low for 5.4 us over the reset, the old read left at 8,137 ns, the new run's read took the same tag (epoch 0, index 0), and the old completion reported ID 0 at 8,316 ns, before the partner had answered the new read.
     - Interface, Resets of one domain: no completion of a read issued before the reset can prove a later write; Descriptor done port: a descriptor is reported only after the completion of a flush read issued after its last write.
     - The quiet time was counted from the release of the core reset, while the outbound link side finishes the TLP it is presenting before it acknowledges the FIFO clear, and that TLP leaves only when lk_tx_ready takes it. The same cause stood behind an epoch value's retirement, counted from the drop while a read held at the drop left later: seven quick drops could bring the epoch round to the value of a read still unanswered.
     - The quiet count starts once the outbound FIFOs have run after the reset; the retirement count runs only once the FIFO clear behind the drop has ended; an assertion checks that the quiet time never ends before the FIFOs have run (5f107f8).
   * - Requests below 4 GB were sent in the 4-DW format. A write to 0x0000_1234_58C0 had Fmt 3'b011 with DW2 0 and DW3 0x1234_58C0.
     - PCIe Base Specification, Transaction Layer, address-based routing: below 4 GB a requester uses the 32-bit format.
     - The splitter's header build and the flush unit's header set Fmt 3'b011 and 3'b001 for every address. These are the only request headers that the block builds; the replay re-sends stored headers.
     - The splitter registers whether the write's start address has bits 47:32 at 0 and builds Fmt 3'b010 with address[31:2] in DW2 for it; the flush unit decodes FLUSH_ADDR the same way for Fmt 3'b000 (2e7afd4).
   * - FLUSH_DATA read a random value after power-up (0xA490D79D in one case) and the previous run's value after a core reset.
     - Interface, Register map: reset values are 0 unless given.
     - The scoreboard loaded st_flush_data when a completion was acted on and never reset it. Every other value that a register read returns comes from a register with a reset, or is a constant.
     - st_flush_data clears with the scoreboard's synchronous reset (6290d73).

The release's locked bench changed with the repair of the request format: its reference model requires the 3-DW format below 4 GB, and its window 2 lies below 4 GB. It failed every run on the RTL of 172d232 ("MWr ... in the 4-DW format, below 4 GB") and passes all of them on the repaired RTL with the write latency (12.993 ns) and throughput (88.89%) unchanged.

Tests
-----

tests/cases/directed (``make directed``, in CI and the own checks) drives the whole RTL with a partner on the link ports: a flush read held on lk_tx across a core reset (held_read_reset), the same with lk_up down across the reset (held_read_link_down), a read held across a drop followed by drops until the epoch value returns (held_read_epochs), the request formats below and above 4 GB (request_format), and every register's reset value after a random power-up and after a core reset alone (register_reset, three start values). Every case passes on the repaired RTL, every case fails on the RTL of 172d232, and each of the four patches in the folder, which takes back one mend, makes its case fail.

The project's idle power bench (tests/cases/idle_power) had a partner that knew only the 4-DW flush read. On this pass's layout it failed every flush read as an unexpected header, so the first own-check run failed the idle power. The partner now expects each request's format from its address (8a6c421), and the idle power passes.

Freeze
------

The freeze was declared again at commit 9068222 on the repaired RTL, with the synthesis script, outline, macro arrangement and pins of the second declaration (runs/rtl-freeze-2.2.rst). The netlist fills the same core to 53.02%, inside the half-point band around 53%, so the outline stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second declaration (c35e2e3)
     - Third declaration (9068222), of record
   * - cells after synthesis
     - 41,197
     - 41,241
   * - registers
     - 14,606
     - 14,608
   * - clock gates (inferred, in the RTL)
     - 250, 106
     - 249, 106
   * - registers behind a gate
     - 10,293
     - 10,262 (st_flush_data, now reset, is no longer gated)
   * - cell area after the scan swap (um2)
     - 7,908.4
     - 7,929.9
   * - utilization of the core of 3,752 sites by 536 rows at the floorplan
     - 52.95%
     - 53.02% (53.00% in the layout check)
   * - setup at SS after placement, ideal clocks (ps)
     - +46.4
     - +93.5

The placed netlist is proved equal to the RTL (``make equiv``, exit 0), and the early sign-off, the layout check and the gating report pass on it.

The pass
--------

The pass is ``make layout`` in a build folder that started empty, on commit 08291fa (the RTL, constraints and flow of 9068222; later commits changed tests and documents only), with 8 threads for each layout stage, then ``make signoff SIGNOFF_FLAGS=--record``: the whole sign-off run, which wrote rows pascoite_ntb_lp of runs/signoff.csv, and every own check::

    figures: bench_write_latency_ns=12.993 bench_link_throughput_pct=88.89 synth_cells=41231 die_area_um2=30076
    core_area_um2=29321 cell_area_um2=8978.5 wire_length_um=4.5016e+05 power_mw=56.101 period_ns=0.833
    setup_slack_ns=0.072213 hold_slack_ns=0.009005 timed_endpoints=61986 exceptions=34 excepted_endpoints=7494
    max_delays_ns=16.833
    SIGNOFF PASS pascoite_ntb_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on that build but the idle power, whose bench failed as told under Tests. After the bench's repair ``make idle-power`` gave 43.64 mW against 45 mW, and ``make idle-power-faults`` failed each of its four damaged inputs as it must::

    idle power of build/layout/final.v, corner TT, parasitics final_slow.spef, activity idle.vcd from 1231.590 to 3231.590 ns
    clock 5.702, sequential 7.153, combinational 0.051, macro 1.289, macro fixed 29.450, total 43.644 mW
    idle power PASS: idle power 43.64 mW, limit 45 mW

``make -k own-checks`` then ran again in full on the same build with the repaired idle bench (commit bf714a8) and passed every check. The own checks are the clock checks at SS and FF, the cell report, the spare checks and their failing cases, the scan shift through all eight chains, the four-state runs, 36 random-start runs, 9,000 reset cases, the directed cases and their patches, the window, counter and free-search proofs, the side-drain case, the SRAM gate cases and the idle power.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core_clk / link_clk at SS (ps)
     - Hold WNS core_clk at FF (ps)
     - Notes
   * - placement (ideal clocks)
     - +93.5 / +110.3
     - not judged
     - worst path scoreboard alloc_group_q to alloc_index_q
   * - clock tree
     - +64.9 / +98.2
     - +10.0
     - 2,806 hold cells; worst gate enable +69.3 ps
   * - global route
     - +69.9 / +100.0
     - +5.6
     - no overflow: 40 gcell edges over the adjusted capacity, each with free tracks
   * - detailed route, extracted
     - +72.3 / +105.5
     - +10.3
     - 1,251 more hold cells; 0 router violations
   * - sign-off
     - +72.2 (func SS, all clocks), +122.0 (shift SS)
     - +9.0 (FF, both modes)
     - SIGNOFF PASS, 28 checks

The gates' enables were read on the tree stage's database with propagated clocks (``make endpoints ENDPOINT_DB=build/layout/cts.odb ENDPOINT_TREE=1``). The worst is the scoreboard's lookup sequence into its gate at +69.3 ps, and 33 gate enables lie under 100 ps. The worst core_clk paths on the tree are the window table's input and the west input ports::

    worst count levels  start -> end
     65.1     3      8  u_ingress.slot0_q[*] -> u_window.u_table.u_macro
     67.1    32      3  cw_be[*] -> u_ingress.port_q[*]
     67.7    10     11  u_outbound.dw_room -> u_scoreboard.tag_age_q[*][*]

At sign-off the worst setup path at SS is an input, cw_data[48] into the west port register u_ingress.port_q[137]. The retire loop, the worst path on the second pass's tree at +28.2 ps, is no longer among the worst paths. The RTL change touches none of these paths, so the gain is the placement's, not the repair's.

The schedule keeps every offset (Specification, Skew schedule). On the routed layout every scheduled pin and group lies within 12.2 ps of its offset at SS and FF, the worst the replay store's u_odd_low clock at SS (-47.8 ps against -60). On the second pass the worst was 6.3 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (c35e2e3)
     - Third pass (08291fa), of record
   * - power_mw (limit 84.0)
     - 56.01
     - 56.10
   * - internal, switching, leakage (mW)
     - 20.25, 4.91, 1.40
     - 20.26, 4.99, 1.40
   * - clock tree, sequential, combinational, macro (mW)
     - 6.26, 8.86, 1.68, 39.21
     - 6.31, 8.91, 1.68, 39.20
   * - idle power (limit 45 mW)
     - 43.54
     - 43.64
   * - idle clock group and registers (mW)
     - 5.63, 7.12
     - 5.70, 7.15
   * - standard-cell area with the spares (um2)
     - 8,938.5
     - 8,978.5
   * - placed instances
     - 51,289
     - 51,245
   * - setup WNS, func SS (ps)
     - +32.4
     - +72.2
   * - setup WNS, func FF; shift SS (ps)
     - +152.5; +123.6
     - +169.2; +122.0
   * - hold WNS, FF; func SS (ps)
     - +8.0; +23.7
     - +9.0; +22.9
   * - insertion core_clk, link_clk, apb_clk at SS (ps)
     - 224.3, 151.2, 94.4
     - 227.2, 158.1, 93.7
   * - skew outside the schedule at SS, core_clk, link_clk, apb_clk (ps)
     - 21.2, 11.5, 1.3
     - 23.4, 12.7, 2.7
   * - skew outside the schedule at FF (ps)
     - 20.6, 11.0, 5.2
     - 20.3, 12.5, 6.5
   * - hold buffers (share of standard-cell area)
     - 3.70% (330.6 um2 in 4,182 cells)
     - 3.58% (321.7 um2 in 4,057 cells)
   * - SLVT share of cells
     - 5.5%
     - 5.0% (2,568 of 51,245)
   * - static IR drop, worst rail
     - 1.77% (12.4 mV)
     - 1.74% (12.1 mV, VSS); 1.71% on VDD
   * - wire length (um)
     - 436,299
     - 450,160
   * - line and branch coverage
     - 99.57%, 98.60%
     - 99.36%, 98.28%
   * - mutants caught, whole design and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20, the same survivors
   * - die (um)
     - 204.768 x 146.880
     - 204.768 x 146.880

The repair costs 0.09 mW of workload power and 0.10 mW of idle power, and 40 um2 of cells. Every limit of release 2.2 is met with the margins above. Coverage falls a little. Among the new misses is the flush unit's 4-DW branch (rtl/ntb_flush.sv, lines 100 and 106): the bench's flush address lies below 4 GB, so only the directed case request_format, which the sign-off's coverage does not count, sends a flush read above it. The other misses are those of the reset crossings, the APB and completion FIFO handshakes and the splitter's line count at its maximum, which the coverage check lists.

.. image:: pictures/v22_repair_routed.png
   :alt: routed layout of release 2.2's third pass

runs/pictures/v22_repair_placed.png shows its placement.

Earlier ECO scripts
-------------------

The layout is built from the RTL, so no script or patch of ECO 1 or ECO 2 takes part in it. Those stages are not on main; they run at the commits that the README names for releases 1.1 and 2.1 (9099cee and 2bef2ee). No file on main serves only the earlier layout.

What was not run
----------------

The hand-off views, ``signoff run --release`` and further DRC seeds were not run, and the Specification's list of spare groups is still release 2.0's (this layout places 46 groups, 782 cells). The message model (model/messages.m) abstracts the quiet time as "every completion of the previous run has arrived" and was not changed.

On this machine the clock tree stage took about 8 minutes, routing about 2, and the sign-off run 27 minutes; the own checks took 14 minutes.
