Skew schedule at both corners
=============================

The schedule of the second sign-off run (commit 18bd193) gave each SRAM group one offset, measured at SS and at FF alike. flow/check_clocks.py failed it, and signoff/pending carried the row::

    skew_schedule  the store clocks reach -57.1 ps on average (worst -41.5 ps) at SS and -39.4 ps (worst -32.4 ps) at FF,
                   the window table -76.4 ps at SS, and one FIFO read clock -16.1 ps at SS, against the schedule's -60 ps
                   and 0 ps within 15 ps

Cause
-----

An early pin hangs on a chain of buffers from a node of the register tree or from a root of its own beside the port. The chain and the tree are built of the same cells, so the pin's lead shrinks with the tree's delay from SS to FF, to about 0.66 of its SS value. One offset for both corners cannot hold: a pin 60 ps early at SS is about 40 ps early at FF. Two further faults showed on the routed database. Routing moved the chains by up to 10 ps either way, while the flow allowed for them as if they always came out earlier. And the trim after routing could not act, because its delay cells, a BUFx2 or BUFx4 in front of an SRAM clock pin, added 25 to 65 ps at SS, more than any miss.

Fix
---

The specification now gives each group an offset at SS and at FF, decided from the paths and the tree before the run: -60 ps at SS for setup, and -40 ps at FF, where the paths have over 300 ps of slack and the chains' scaling puts the pin. The tree stage aims the early pins 8 ps earlier at SS and 5 at FF, since every later step can only make a pin later. After the first detailed route the flow puts strong delay cells (BUFx6f to BUFx24 of each flavour, 1 to 20 ps each) before a pin while its worse corner gains, and in the last stage it changes the flavour of the pin's chain buffers, which share one footprint, so that no wire changes. RVT slows down more at SS than SLVT does, so the flavour moves the SS offset against the FF one. flow/check_clocks.py now reads both columns and judges each SRAM pin on its own.

Result
------

On the layout of the frozen RTL with these scripts (built in a folder of its own from commit 63cfa01's flow), flow/check_clocks.py passes all 46 items.

.. list-table::
   :header-rows: 1

   * - Pin
     - Aim SS / FF (ps)
     - 18bd193 SS / FF (ps)
     - After SS / FF (ps)
   * - u_window.u_table.u_macro/clk
     - -60 / -40
     - -76.4 / -49.3
     - -58.9 / -37.5
   * - u_store.u_even_high.u_macro/clk
     - -60 / -40
     - -42.2 / -32.7
     - -58.5 / -38.8
   * - u_store.u_even_low.u_macro/clk
     - -60 / -40
     - -73.3 / -47.0
     - -58.7 / -39.8
   * - u_store.u_odd_high.u_macro/clk
     - -60 / -40
     - -71.4 / -45.4
     - -60.1 / -39.0
   * - u_store.u_odd_low.u_macro/clk
     - -60 / -40
     - -41.4 / -32.4
     - -61.1 / -40.0
   * - u_reorder.u_records.u_macro/clk
     - 0 / 0
     - -3.4 / -2.3
     - -3.2 / -2.1
   * - outbound FIFO wclk, worst of 4
     - 0 / 0
     - -8.3 / -8.9
     - -3.9 / -3.6
   * - outbound FIFO rclk, worst of 4
     - 0 / 0
     - -16.1 / -10.0
     - 4.3 / -3.8

The register groups stay within 5.4 ps of the leaf mean, skew outside the schedule is 16.6 ps at SS and 9.8 ps at FF on core_clk, and insertion delay is 218.8, 156.2 and 69.3 ps at SS. Hold buffers are 258.5 um2, 2.83% of the standard-cell area, against 10%. The 18bd193 column comes from a rebuild of the same RTL with the old tree stage, measured after its first routing trim, and reproduces the pending row's figures.

Port register groups held to 15 ps
----------------------------------

flow/check_clocks.py and the hand-off check held the west and east port register groups within 30 ps of the leaf mean and every other row of the schedule within 15 ps, although the target for scheduled clock arrivals is 15 ps for every one. Both now hold every row of the schedule to 15 ps, the Specification says so under Skew schedule, and the hand-off schedule file states the same bound. A port group that has no measured arrival now fails the check like any other row, where it was skipped before. The layout is unchanged.

On release 2.0's run of record (commit d263959, its final_arrivals.tsv read in place) the check passes all 46 items, and the port groups read::

    PASS schedule core_clk west port registers SS: 420 pins, offset -1.0 ps on average, worst -5.0 at u_ingress.port_q[24]$_DFF_P_/CLK, aim 0 within 15
    PASS schedule link_clk east port registers SS: 492 pins, offset 0.8 ps on average, worst 3.8 at u_link_tx.lk_tx_data[51]$_DFFE_PP_/CLK, aim 0 within 15
    PASS schedule core_clk west port registers FF: 420 pins, offset -0.3 ps on average, worst -4.1 at u_ingress.port_q[24]$_DFF_P_/CLK, aim 0 within 15
    PASS schedule link_clk east port registers FF: 492 pins, offset 2.4 ps on average, worst 6.3 at u_link_tx.lk_tx_hdr[9]$_DFFE_PP_/CLK, aim 0 within 15

A copy of that file with u_ingress.port_q[24] made 20 ps earlier at SS fails, where the check before the change passed it within 30 ps::

    FAIL schedule core_clk west port registers SS: 420 pins, offset -1.1 ps on average, worst -25.0 at u_ingress.port_q[24]$_DFF_P_/CLK, aim 0 within 15
    1 failed

A copy without the east port registers fails with ``FAIL schedule east port registers: no arrival measured``. The hand-off check's schedule part, run on the run of record's two per-corner schedule files, gives ``every group within 15 ps of its aim`` at SS and FF, and on copies of those files and of the layout's arrivals with u_link_tx.lk_tx_hdr[9] 20 ps later at FF it gives ``FAIL schedule ff met: east port registers 26.3 ps from its aim``.

.. list-table::
   :header-rows: 1

   * - Group, release 2.0
     - Bound before
     - Bound now
     - Worst at SS / FF (ps)
   * - west port registers
     - 30 ps
     - 15 ps
     - -5.0 / -4.1
   * - east port registers
     - 30 ps
     - 15 ps
     - 3.8 / 6.3
   * - every other row
     - 15 ps
     - 15 ps
     - 5.3 / 5.5

Release 2.0's delivered schedule file still states 30 ps for the port registers. The file that ``make handoff`` writes now states 15 ps for every group, and its offsets are unchanged. The whole hand-off was not rebuilt.
