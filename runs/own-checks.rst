Own checks seen failing
=======================

Each check that the project writes was run once on a damaged input and failed there. The damaged inputs were made in a scratch folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged input
     - What it printed
   * - flow/check_layout.py
     - a copy of the placed DEF with the window table turned to R90
     - ``FAIL macro placement: u_window.u_table.u_macro in W`` and ``FAIL macro keep-outs``, then ``2 checks failed``, exit 1
   * - tools/equiv.sh
     - a netlist with one AND gate changed to OR
     - NOT-EQUIVALENT, exit 1
   * - flow/check_handoff.py
     - a copy of the hand-off views with the cw_valid pin taken out of the LEF, the func FF model under the func SS name, ``source /opt/signoff/sdc.tcl`` at the head of the func FF SDC, and the func SS SDC with its reference pins dropped but their arrivals not added
     - ``FAIL lef ports: 1310 signal pins for 1311 ports, missing cw_valid``, ``FAIL liberty pascoite_ntb_func_ss names: ... 0.77 V``, ``FAIL sdc pascoite_ntb_func_ff stands alone: source /opt/signoff/sdc.tcl``, ``FAIL sdc pascoite_ntb_func_ss slack: apb_clk max: (4079.381, ...) against (4154.25, ...)``, ``FAIL liberty pascoite_ntb_func_ss against routed: model optimistic at ... apb_psel setup -295.04 ps``, then ``5 checks failed``, exit 1
   * - tools/sim_four_state.sh
     - a copy of the top with scan_out left undriven
     - ``control output unknown: ... scan_out xxxxxxxx`` at 196.615 ns, in each of its three runs, exit 1
   * - tools/sim_random_start.sh
     - a copy of the RTL whose retire loop ignores the record write (``retire = done_q[head_q]``)
     - the assertion ``u_reorder.write_blocks_retire`` failed well after reset (first at 4209.080 ns, in test=window_errors) in 11 of 12 runs, exit 1
   * - model/run.sh
     - messages.m with a broken rule, and a PATH without rumur
     - exit 1, and exit 2
   * - ``make eco2-scan-shift``, the comparison of chain lengths
     - ``ECO2_GROWN_CHAINS='1 2 5'`` in place of chains 1, 2 and 6
     - ``chain 5 FAILED: 2102 flops in release 2.0, 2102 after the ECO, 1 new expected`` and the same for chain 6, exit 1
   * - tools/scan_shift.sh
     - ECO 2's netlist with release 2.0's chain report
     - ``scan shift: the netlist has 14660 scan flops, 103 of them unused spares, the chains in build/layout/place.log hold 14554``, exit 1
   * - ``make eco2-reset-pairs``
     - no patch of the case's testbench for the renamed write_push port
     - ``eco/eco2/reset_pairs.patch: No such file or directory``, exit 2 (the unpatched testbench does not compile on the patched RTL, since it still wires write_valid)
   * - the reference model's byte-enable rule
     - the splitter of commit e2b64b0, before the cut rule
     - ``MWr at 000001f64358c200 of 37 DWs has last DW BE 1100, not contiguous`` in test=traffic

The Murphi models were also run with each rule broken in turn. Every variant fails, as the Specification lists under Protocol models.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Failure
   * - act on a completion wherever its read lies
     - messages, pipeline
     - tail moved back over free entries, or passed an entry never written
   * - no superseded marking
     - messages
     - entry freed before its write landed, after the store wraps
   * - reuse an epoch early
     - messages
     - completion for a tag that is not outstanding
   * - a time-out only frees its tag
     - messages
     - completion for a tag that is not outstanding
   * - no quiet time after a core reset
     - messages
     - completion for a tag that is not outstanding
   * - 8-bit proven frontier
     - pipeline
     - liveness
   * - reorder read data kept across a record write
     - pipeline
     - reported record is not the descriptor's own
   * - no intermediate flush
     - pipeline
     - liveness
   * - replay stops at an open write's reserved header
     - pipeline
     - liveness
