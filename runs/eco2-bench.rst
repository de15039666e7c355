Release 2.1's bench: JOIN_OFF where writes are built, test=link_drop, and the splitter's gate
=============================================================================================

Release 2.1's bench and reference model are the patch eco/eco2/tb.patch, which ``make eco2-sources`` applies with the RTL patch to copies of tb/ and rtl/. The previous bench patch judged CTRL.JOIN_OFF by the cycle in which each line was taken, and failed test=traffic +seed=11 and test=mixed +seed=20 on the patched RTL. The Interface document now states that the value is applied where writes are built (Splitting, and two rows of Where requests meet). This record gives the model's new rule, the false alarms of test=link_drop mended in the same patch, the splitter gate that no test can catch from the document, and the sign-off figures on commit 901b554.

JOIN_OFF judged where writes are built
--------------------------------------

The model judged a line taken after the CTRL write that set JOIN_OFF had completed as bound to a write of its own unless a CTRL write that cleared it began before the line's second beat. A clear that came after the line was taken but before its write was built was therefore a failure::

    BENCH FAIL 7697.102 ns: MWr at 00000ddc4d4af840 of 48 DWs holds data of lines 172 to 174, and line 172 was taken at 7542.398 and 7543.231 ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at 6775.942 ns, the next CTRL write, with JOIN_OFF 0, began at 7545.942 ns and completed at 7595.942 ns)
    BENCH FAIL 38040.682 ns: MWr at 00000d5b7d059b40 of 48 DWs holds data of lines 2753 to 2755, and line 2753 was taken at 37735.316 and 37736.149 ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at 37162.001 ns, the next CTRL write, with JOIN_OFF 0, began at 37772.001 ns and completed at 37822.001 ns)

Both writes were presented on lk_tx after the clearing write began, which the document allows. The model now takes, for every line of a first send, the last CTRL write completed at the port before the line's first beat, and binds the line to a write of its own when that write set JOIN_OFF and no CTRL write that clears it, and no core reset, began before the write was presented on lk_tx. The presentation is the link_clk edge that first drove the TLP's sop, one edge before the bench first samples it. The failing line names that edge and the next clear::

    BENCH FAIL 51012.682 ns: MWr at 000005dfd176c800 of 48 DWs presented at 51006.682 ns holds data of lines 3641 to 3643, and line 3643 was taken at 50883.388 and 50884.221 ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at 50882.001 ns, and no write has cleared it since)

That line is from test=traffic +seed=11 on a copy of the patched RTL with the term ``& !(join_off_q & write_line_end_q)`` taken out of the splitter's join decision, in the sign-off command's simulator. The line was taken 1.4 ns after the write that set JOIN_OFF completed, behind a full output buffer, and it is the run's only error. The other eleven runs pass that copy.

The stall-then-clear step of test=traffic now gives a descriptor of 192 lines, larger than the store, with JOIN_OFF 1 behind a partner that takes nothing, so that the store fills and lines wait in the write path and on cw. The partner then takes a quarter of the beats for 400 ns, the CTRL write that clears JOIN_OFF is made, and the partner takes every beat. Every write presented before the clear began must hold one line, and at least one must have been presented. Lines taken after the clear completed must be joined again while the link side drains, which Splitting requires. The step reports, in its two passes::

    JOIN_OFF cleared behind a stalled partner: 51 writes of one line presented before the clear began, 28 joined writes of lines taken after it, 4 of lines taken with JOIN_OFF 1
    JOIN_OFF cleared behind a stalled partner: 52 writes of one line presented before the clear began, 29 joined writes of lines taken after it, 2 of lines taken with JOIN_OFF 1

The link use of 256 B descriptors with JOIN_OFF 1 is now measured before this step. With the step before it the run measured 360 payload beats in 449 link cycles (80.18%), one cycle of the window's edge away from the Interface document's figure, and in this order it measures 360 in 450 (80.00%) again.

False alarms of test=link_drop
------------------------------

The sweep of seeds 114 and 1000 to 1399 (:doc:`link-drop-seeds`) found three faults of the bench, and the first sweep with this patch found a fourth.

- Bit 3 of dd_status. The model allowed it only for a descriptor open when lk_up fell at the pin, but a beat can still be taken up to five core_clk cycles later (Interface, Descriptor done port), and such a descriptor waits on the drop like any other. A descriptor whose first beat is taken within five core_clk periods after a drop cause now counts as open at that cause.
- The write trigger's 2 us fallback. Each arm now carries a number, and the fallback acts only if no later step has armed the trigger again, so it no longer drops the link at no planned point of a later step.
- The reach check. The last TLP of the old epoch starts on link_clk edge 8 after lk_up falls only where the first link_clk edge after the core_clk edge before the fall follows that edge within 5 x 833 ps + 3 x 1000 ps - 7 x 1000 ps = 165 ps. The eight drops with one-DW writes queued fell 1 to 100 ps after a random core_clk edge, so a run reached the bound only by chance. Every second drop now waits for a core_clk edge whose next link_clk edge follows within 12 to 155 ps and falls between the two. The bound of edge 8 is still checked on every TLP start after every drop, and the run still fails unless some start reached it.
- A message cut at a drop. At a drop the partner took back the TLP whose first beat it was offering, but that beat can still be taken at the next link_clk edge. A message of two to four beats was then cut after its first beat, and the next TLP arrived as malformed (seeds 1050, 1055 and 1140)::

      BENCH FAIL 23529.648 ns: bench: a received TLP with header 295161a52a0103395528b08572ec5052 meant as RX_MESSAGE is judged RX_MALFORMED

  The partner now takes back only a completion, one beat long, and sends any other TLP to its last beat.

On release 2.0's RTL and bench, with the model's window alone or with the numbered fallback alone in a scratch copy of tb/, seed 1018 passes, which fails without them (``ID 30 dd_status bit 3 with no link drop or time-out while it was open``). In the sweep below no report depends on the window: a scratch copy of the model with prints counted 1,879 descriptors opened within it over the 401 seeds, and every one also saw a later drop or a replay start while it was open.

``make eco2-link-drop-seeds`` runs ``make link-drop-seeds`` with ``DESIGN`` naming the patched copies' design.json, in the simulator from start values 1 at 833 ps, with results in build/eco2/link_drop_seeds/results.tsv.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Seeds
     - Pass
     - Reach check missed
     - Other failures
   * - release 2.0's RTL and bench (:doc:`link-drop-seeds`)
     - 401
     - 345
     - 55
     - 1 (false bit 3, seed 1018)
   * - patched RTL, bench patch as on cc1fba6
     - 401
     - 338
     - 63
     - 0
   * - patched RTL, bench patch as on 901b554
     - 401
     - 401
     - 0
     - 0

With the final patch the 401 runs took 2.5 minutes in four groups and simulated 49.5 to 52.4 us each. The aimed drops reached edge 8 in all 1604 cases and the random ones in 196 of 1604, in 157 seeds. No TLP started later than edge 8.

The same sweep was not run with the patched bench on release 2.0's RTL. There the JOIN_OFF step of test=link_drop alone fails hundreds of writes (803 errors on seed 16), and the bench prints only the first 20 errors, so a failure of the later steps, and of the final counter checks, could not be told apart from the missing release 2.1 functions.

The splitter's first JOIN_OFF gate
----------------------------------

With ``link_busy_q <= link_busy && !join_off_q`` back to ``link_busy_q <= link_busy``, a write whose line has ended is held open while the link side has headers queued, until the next beat or the link side going idle. The continue term still keeps it from taking the next line, so every write holds the same data. A scratch run with JOIN_OFF 1, a partner that takes nothing, and one line of an open descriptor followed by a pause of 1 us on cw showed the difference only in time:

.. list-table::
   :header-rows: 1

   * - Seen
     - Patched RTL
     - With the gate removed
   * - WRITES read 1 us after the line
     - 5, the line's write counted
     - 4
   * - No Snoop of the line's write, with NO_SNOOP changed after the pause
     - the old value
     - the new value
   * - first offer of the line's write on lk_tx after the partner takes beats again
     - 10.6 ns
     - 18.6 ns

The Interface document bounds none of these. A header is built when its write closes, at or after its last payload beat, with no later bound, and a write presented after the CTRL write began may carry either No Snoop value. WRITES counts writes queued without tying the count to a port event, and nothing is said about idle cycles between TLPs. The sentence that a write open when JOIN_OFF takes effect is closed at the end of its line gives the write's extent, and the gate-free copy keeps it. No test was added, and the form stays among the known weaknesses until the document states a bound, for example the core_clk cycles from a line's second beat to the build of its header while JOIN_OFF applies.

Sign-off on commit 901b554
--------------------------

``make eco2-test`` (``signoff run signoff/pascoite_ntb_eco2.toml --only lock,design,bench,mutants,coverage``) passed every check in 17 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 777 s
    PASS  coverage     3 of 3 items passed, 811 s
    PASS  mutants      2 of 2 items passed, 1024 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bench runs
     - 12 of 12 pass, 14.5 s of simulation together
   * - write latency, link throughput
     - 12.993 ns, 88.89%
   * - lines, branches covered
     - 99.57% (1394 of 1400), 98.60% (562 of 570)
   * - mutants over all modules
     - 29 of 30 caught, 1 set aside and redrawn, survivor 12 (ntb_counter.sv:28)
   * - mutants in control logic
     - 16 of 20 caught, survivors 94 (ntb_crossing_reset.sv:90), 96 (ntb_counter.sv:32), 99 (ntb_window.sv:122) and 109 (ntb_window.sv:143)

``make eco2-bench`` alone gave the same bench check (17 of 17 items passed, 792 s). The survivors are release 2.0's. Nine mutants fell in the three changed modules and every one was caught: ntb_splitter lines 157, 276, 288 and 421, ntb_regs lines 204, 228 (two) and 284, and ntb_link_rx line 62. None lies in the logic that the change added (the JOIN_OFF register and its copy, the continue term, the message decode and the gated completion FIFO write), which only the hand-made mutants reach.

Release 2.0's RTL with this bench
---------------------------------

The patched bench fails release 2.0's RTL in seven of the twelve runs, each on the release 2.1 functions and nothing else among its first 20 errors: test=traffic +seed=11 (507 errors), test=core_reset +seed=13 (736), test=link_reset +seed=14 (5), test=apb_reset +seed=15 (3090), test=link_drop +seed=16 (803), test=mixed +seed=19 (143) and test=mixed +seed=20 (160). A few lines by check::

    BENCH FAIL 37222.101 ns: CTRL with JOIN_OFF set reads 00000051, expected 00000059 (mask 0000007f)
    BENCH FAIL 37682.682 ns: MWr at 00000d5b7d059500 of 64 DWs presented at 37626.682 ns holds data of lines 2728 to 2731, and line 2730 was taken at 37169.709 and 37170.542 ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at 37162.001 ns, and no write has cleared it since)
    BENCH FAIL 37806.682 ns: MWr at 00000d5b7d059700 of 64 DWs presented at 37728.682 ns holds data of lines 2736 to 2739, and line 2736 was taken at 37244.679 and 37245.512 ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at 37162.001 ns, the next write clearing it began at 37772.001 ns)
    BENCH FAIL 6836.042 ns: CTRL read back reads 00000077, expected 0000007f (mask 0000007f)
    BENCH FAIL 3636.657 ns: apb_irq is 1 with only MALFORMED enabled and no malformed TLP taken since -1.000 ns (2 messages taken)
    BENCH FAIL 14736.757 ns: 12 messages in an idle block: ERROR_STATUS reads 00000050, 00000010 before
    BENCH FAIL 14916.757 ns: ERROR_STATUS.MALFORMED at the end of the run: ERROR_STATUS reads 00000050, MALFORMED 0 expected after 0 malformed TLPs and 102 messages taken

The first three are from test=traffic +seed=11, the fourth from test=mixed +seed=20 and the last three from test=link_reset +seed=14.

Not run
-------

- The damaged copy and the gate-free copy in the sign-off command's bench check. Both ran the twelve runs in that command's simulator, built outside the command.
- The link_drop sweep with start values other than 1, and in the sign-off command's simulator.
- The sweep on release 2.0's RTL with the patched bench, for the reason above.
- Any check beyond lock, design, bench, mutants and coverage of the ECO's configuration.
