test=link_drop over 401 seeds
=============================

Release 1.1's own bench fails test=link_drop +seed=114 on release 1.1's RTL with no mutant. The failure was traced to the bench's reference model, not to the RTL. test=link_drop then ran over seeds 1000 to 1399 and 114 on release 2.0's RTL and bench, and on release 1.1's for comparison. No run showed a fault at the block's ports. Seeds 114 and 1151 on release 1.1 and seed 1018 on release 2.0 fail on the same false bit 3, and 55 seeds on release 2.0 miss the bench's reach check.

Seed 114 on release 1.1
-----------------------

Release 1.1 was checked out from commit 9099cee into a worktree with a build folder of its own, and ``make eco1-source`` wrote the RTL and bench with ECO 1's patches. In the simulator, from start values 1 and in four states alike, the run ends::

    run link_drop seed 114 core_clk 0.943 ns
    BENCH FAIL 9372.948 ns: ID 36 dd_status bit 3 with no link drop or time-out while it was open

Prints added to a scratch copy of the RTL and bench gave this sequence:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 9114.566
     - ID 35 reported, the last descriptor of step 5 of the run's first loop (a drop k link_clk cycles into a 256 B write)
   * - 9114.616
     - step 6 arms the write trigger
   * - 9115.456
     - lk_up falls. The 2 us fallback timer of step 2, started at 7115.456 ns, finds the trigger armed again and drops the link before step 6 has sent any write
   * - 9115.509 to 9118.338
     - the block takes ID 36's first two lines, four beats, on the next four core_clk edges, then cw_ready falls
   * - 9225.840
     - the replay starts and the scoreboard's mark names IDs 36 to 36
   * - 9237.836 to 9253.836
     - ID 36's three writes and its flush read go out on lk_tx, each for the first time
   * - 9372.948
     - ID 36 is reported with status 1000

The block takes beats for four core_clk edges after lk_up falls: two synchronizer stages, the epoch state's change to DOWN and the ingress's ready register. The Interface document lets cw_ready fall at any cycle (Cache write port). ID 36's first two lines therefore entered the store before the replay was queued, and the block treats ID 36 like any descriptor that waits on a drop. The replay sends the store from its tail and marks every descriptor from the first one not proven to the last one whose header or end has entered the store (Specification, Link drop and replay). Such a descriptor reports bit 3 also where none of its writes had gone out before the drop. The bench accepts that for a descriptor that was open at a drop.

The reference model allows bit 3 only for a descriptor that was open at a drop cause or at a replay start that it recognized. It takes the cause at the time lk_up falls at the pin, when ID 36 was not yet open, and it recognized no replay, because nothing went out twice. Had ID 36's first beat come before lk_up fell, the model would have accepted the same report. The failure is therefore a fault of the bench's reference model, not an erratum of release 1.1's RTL. Release 2.0's RTL sets bit 3 by the same rule, and its bench has the same check, so the case stays as a known weakness.

In a scratch copy of the model, a descriptor whose first beat is taken within four core_clk periods after a drop cause counts as open at that cause. With that change all 401 seeds of the sweep below pass on release 1.1, seeds 114 and 1151 included, and on release 2.0 seed 1018 passes and the other 55 failures stay as they were. tb/ was not changed.

Two further points came out of the trace. The fallback timer of an earlier step of the write trigger can fire in a later step, so that the drop falls at no planned point of the write. The Interface document defines bit 3 as some of the descriptor's writes sent again (Descriptor done port), which is narrower than both the block and the bench. ID 36 shows bit 3 with each write sent once.

Sweep of 401 seeds
------------------

Release 2.0's RTL and bench (rtl/ and tb/ as on commit fc3d1b1) ran with::

    make link-drop-seeds LINK_DROP_JOBS=6

which runs test=link_drop with seeds 114 and 1000 to 1399 (``LINK_DROP_SEEDS``) in the simulator from start values 1, at the core_clk period of design.json (833 ps), in six groups side by side. build/link_drop_seeds/results.tsv gives each seed's result and first failing line. The 401 runs took 74 s and simulated 43.8 to 47.0 us each. The same seeds ran on release 1.1, through tools/sim_random_start.sh with ``DESIGN`` naming the ECO copy's design.json (943 ps).

.. list-table::
   :header-rows: 1

   * - Release
     - Runs
     - Pass
     - False bit 3
     - Reach check missed
     - Port check failed
   * - 1.1 (9099cee with ECO 1, 943 ps)
     - 401
     - 399
     - 2 (seeds 114 and 1151)
     - 0
     - 0
   * - 2.0 (fc3d1b1, 833 ps)
     - 401
     - 345
     - 1 (seed 1018)
     - 55
     - 0

Seed 114 passes on release 2.0. Every failing run has exactly one error. Seed 1018 on release 2.0 and seed 1151 on release 1.1 follow the sequence of seed 114: a fallback timer drops the link as a descriptor's first beat is offered, the block takes it on the next edge, and its writes go out once, in the replay::

    run link_drop seed 1018 core_clk 0.833 ns
    BENCH FAIL 8556.159 ns: ID 30 dd_status bit 3 with no link drop or time-out while it was open

On release 2.0 lk_up fell at 8140.114 ns, from the fallback of step 0, and the block took ID 30's first two lines on the next four core_clk edges, from 8140.492 ns.

The 55 other seeds on release 2.0 fail only the bench's reach check at the end of the step that drops the link with one-DW writes queued::

    BENCH FAIL 22178.258 ns: bench: no TLP started later than link_clk edge 7 after lk_up fell, so the bound of edge 8 was not reached

They are 1005, 1008, 1024, 1033, 1035, 1038, 1039, 1047, 1050, 1053, 1056, 1071, 1078, 1085, 1093, 1102, 1106, 1110, 1118, 1121, 1123, 1128, 1153, 1154, 1162, 1168, 1174, 1184, 1194, 1214, 1224, 1232, 1234, 1275, 1284, 1286, 1292, 1293, 1294, 1301, 1310, 1312, 1329, 1339, 1353, 1355, 1362, 1363, 1367, 1369, 1377, 1381, 1384, 1388 and 1391. The check asks that the run reach the bound, and is not a check of the block. No run of either release started a TLP later than edge 8, which the bench fails at once. The bound covers five core_clk and three link_clk cycles, 7.7 ns at 943 ps and 7.2 ns at 833 ps, so at 833 ps a start on edge 8 needs a narrower phase between the clocks. That is the likely reason why only release 2.0 misses it. It was not measured. Seed 16 of the bench's run list reaches edge 8 on release 2.0.

Not run
-------

- Start values other than 1, and the sign-off command's simulator. The sweep used the simulator of the own checks.
- A fix of the model or of the write trigger's fallback timer. tb/ is unchanged, and the bench's run list keeps test=link_drop +seed=16.
- ``make link-drop-seeds`` is not among the own checks or in CI. With its default seeds it fails on release 2.0 for the 56 seeds above. It was seen to fail on seed 209 and to pass on seeds 3, 4, 5, 16 and 114.
