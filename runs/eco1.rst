ECO 1: traffic class and No Snoop
=================================

ECO 1 adds CTRL.NO_SNOOP, CTRL.TC and the TC in use (Interface document, Traffic class and No Snoop) to release 1.0's routed database, and makes release 1.1. The RTL and the bench change are patches in eco/eco1/. ``make eco1`` applies them to a copy under build/eco1/source, synthesizes the copy, takes the changed cones from the new netlist against release 1.0's own final netlist (flow/eco_patch.py), runs the change on release 1.0's final database (flow/eco.tcl), and compares every endpoint of the new netlist with the changed layout on random patterns (flow/eco_check.py).

The run of record is ``make signoff SIGNOFF_FLAGS=--record`` on commit 8ec6869 from a clean checkout with an empty build/, beside the locked limits. It rebuilt release 1.0's layout, which came out byte for byte as release 1.0's (DEF, netlist and SPEF), then ECO 1, and signed both configurations off side by side.

The patch
---------

Synthesis of the patched RTL gives 47,104 standard cells against release 1.0's 46,745 (sign-off's counts), most of the difference being restructured logic that the change does not touch. Only the cones of the endpoints that changed are taken. Random patterns tell an endpoint apart when its function differs, and any endpoint that a new register reaches counts as changed even where the patterns do not tell it apart, since a register address decode reaches most values only rarely.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Change
   * - u_regs.ctrl_no_snoop, ctrl_traffic_class[2:0], tc_in_use[2:0]
     - new registers, with their RTL names
   * - u_regs.reg_rdata[2], [4], [5], [6]
     - read-back of CTRL.NO_SNOOP and CTRL.TC, and STATUS.TC_IN_USE
   * - u_splitter.main_q[34], skid_q[34]
     - No Snoop in the write header's DW0 bit 12
   * - u_store.hw_hdr[22:20], memory_data_q[0..1][22:20], side_data_q[22:20]
     - the class stamped on a header or flush as the store takes it

The new netlist's cones of these 25 endpoints come to 118 gates beyond the nets that the layout already has. Each net of equal function on three sets of random patterns is taken from the layout rather than copied.

Frozen figures and goals
------------------------

The goals were written into signoff/pascoite_ntb_eco1.toml before the first run, from the patch's size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run of record
   * - cells added
     - at most 250
     - 141 (125 of the patch, 16 of repair)
   * - cells moved
     - 0
     - 0 (and 0 resized)
   * - cells removed
     - 0
     - 0
   * - nets rerouted
     - at most 500
     - 423

Ports, pins, pin order, outline and placement are unchanged. The clock tree keeps every buffer and sink, and the seven new registers hang on the nearest leaf of core_clk, the exception that the frozen table names. The new registers joined the scan chain of their nearest register, all of them chain 2, which has 1,988 flops for 1,981 (flow/eco.tcl prints the lengths that the scan shift reads). 66 gates of release 1.0 lost their last load. They stay in place as unloaded spares. 10,321 fill cells gave way around the new cells and the repair buffers, and fill was placed again around them.

.. image:: pictures/eco1_added.png
   :alt: the added cells, marked, beside the replay store's SRAMs

The cells that the change added are marked in green, below the replay store's SRAMs, where the register file and the store's write path lie. One gate was legalized 50 um from its first place.

Timing, clocks and drop
-----------------------

Both configurations were signed off side by side in the run of record::

    SIGNOFF PASS pascoite_ntb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pascoite_ntb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 7 changes
    PASS  equiv        6 of 6 items passed
    PASS  mutants      15 of 15 items passed
    PASS  goals        8 of 8 items passed

Both record checks wrote their figures to runs/signoff.csv in that run rather than comparing them (release 1.0's came out as recorded before). ``signoff run signoff/pascoite_ntb_eco1.toml --release`` then ran on the same checkout and build against those figures and ended in ``SIGNOFF PASS pascoite_ntb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - setup, func SS / FF (ps)
     - +36.5 / +193.8
     - +27.5 / +193.6
   * - setup, shift SS (ps)
     - +208.7
     - +208.7
   * - hold, func FF / SS (ps)
     - +8.5 / +25.0
     - +8.4 / +27.0
   * - static drop, VDD / VSS
     - 2.07% / 1.44%
     - 2.07% / 1.44%
   * - power on the workload (mW)
     - 87.41
     - 87.43
   * - placed cells, cell area
     - 55,328, 9,102 um2
     - 55,469, 9,119 um2
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - write latency, throughput
     - 12.681 ns, 88.89%
     - 12.681 ns, 88.89%
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 29 of 30 / 19 of 20 (drawn from the changed modules)
   * - coverage, lines / branches
     - 98.9% / 97.8%
     - 99.1% / 98.0%

The worst setup path at SS is the register file's 32-bit counter increment (u_regs.counter[4][2] to counter[4][31]), 9 ps slower than before. New read-back gates load the counter bits' nets, whose drivers have no buffered copy near them. Repair of the touched nets aimed at a 20 ps margin in the flow's own timing, which reads 21.1 ps there. Hold is unchanged at FF. The schedule's arrivals hold: every SRAM clock pin lies within 3.4 ps of its aim at SS and 3.5 ps at FF (3.0 and 3.5 before), insertion and skew are as before, and the hold buffers are 2.64% of the standard-cell area with 2.0% SLVT (flow/check_clocks.py and flow/check_cells.py on the changed layout). The drop is that of release 1.0 to within 0.01 mV, with the same worst points.

Failures on the way
-------------------

- The first trial took the changed nets by their names in the synthesized netlist of release 1.0. Repair in the release's routing had given some of those names other functions, and sign-off's equivalence check failed two store registers (``2 of 13892 registers' next states differ from the synthesised netlist: u_store.memory_data_q[0][22], u_store.memory_data_q[1][22]``). The old side of the comparison is now release 1.0's final netlist, and flow/eco_check.py, which fails that trial's layout on the same two registers, runs after the stage.
- With pin swaps allowed, a repair round moved the net of a new AO332's B1 input to its C1 input. Both repair calls now run without pin swaps, and the stage checks after each step that every input of the patch still reads its net or a buffered copy.
- Repair's legalizer shifted start cells to seat its buffers although cell moves were off (5 cells in the run of record, 72 in a trial), and the frozen check failed five of them in a trial. The stage puts them back and legalizes only the new cells, with the start cells fixed.
- The first routed trial kept 6.5 ps of setup at SS, against 29.9 before the change. New gates loaded the roots of buffered select nets in the store. New inputs now take the nearest buffered copy of an old net, and setup repair of the touched nets aims at a 20 ps margin, which brought the flow's figure to 21.1 ps.
- The first whole sign-off of the change failed parasitics: ``23 of 56884 loaded nets have no or partial parasitics (unrouted or open?)``. The seven new registers had been created under the netlist's plain names, and their bit indices read as bus bits in the DEF, so the extraction could not match their pins. They are now created with escaped indices, as the start's registers are named.
- The chain walk stopped at the buffers of the scan input ports and at inverters that repair had put into the chains. It now follows both.
- The ECO configuration's mutants, drawn from the changed modules, left seven survivors in the first run (27 of 30 and 16 of 20). Better tests catch five of them. The other two (11 and 108) reload an internal register or address only where the value cannot differ, and no run can see them.

The release 1.1 bench on release 1.0's RTL
------------------------------------------

The patched bench was run once on release 1.0's RTL, with the other runs' settings. Every one of the twelve runs fails on the new checks. The first lines::

    BENCH FAIL 7140.201 ns: MWr at 0000ffffffffcd00 has No Snoop 0, but CTRL.NO_SNOOP while its header could be built (7130.5 to 7135.3 ns) was 1
    BENCH FAIL 7140.201 ns: MWr at 0000ffffffffcd00 has TC 0, but the store was empty at 7127.7 ns and CTRL.TC from then to 7135.3 ns was 2
    BENCH FAIL 45928.440 ns: MWr at 00000ff488bbfb00 has TC 0, but the store was empty at 45905.7 ns and CTRL.TC from then to 45912.6 ns was 7

Not checked
-----------

- flow/eco_check.py compares the changed layout with the new netlist on random patterns only. The proof is sign-off's equivalence check, which passed.
- Mutants 11 and 108 of the ECO configuration survive, with reasoning and no proof that no output can show them. The reasoning was wrong for 108, which test=link_drop +seed=2 shows at the link port. 11 is the present RTL's own behaviour (runs/eco1-survivors.rst).
- The Liberty models of release 1.1 were checked against its own routed timing, not figure by figure against release 1.0's.
- The 66 unloaded gates were left in place, as the frozen placement asks; nothing checks that a later change can use them.
