First mutants runs
==================

The mutants check first runs every bench run with no mutant on, on the RTL as the mutation tool reads it. That run failed on commit 9da5c74, while plain Verilator passed all eleven runs from zero and from random starts::

    error run: with no mutant on, run test=link_reset,seed=14 of pascoite_ntb_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL 4064.822 ns: lk_tx MWr: DW 0 address 00000413c4465600, expected
    00000413c4465640, after: link reset at 4015.757 ns

Cause
-----

The store keeps the lane enables of the write it is building, one byte per beat, with a variable part-select::

    open_dwen_q[8 * open_beats_q[2:0] +: 8] <= entry_dwen;

The mutation tool's netlist writes this as an 8-bit source read with a negative start and a width of 64, which by the language standard gives the source shifted into place with the bits out of range unknown. Verilator returns the source in bits 7:0 whatever the start, so lanes 1 to 7 were stored as 0. Only a replay reads them back, which is why exactly the five runs with replays failed (test=link_reset, test=link_drop, test=timeout and both test=mixed). The same netlist in Icarus gives the right result. Swapping modules between the two forms one at a time showed that only ntb_store differs.

Fix
---

The RTL now writes each lane through a constant select in a loop, which means the same and reads the same in both forms (commit 17ed62d). The design is unchanged. After the fix the run with no mutant on passes all eleven runs and the mutants are judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - all modules
     - 24 of 30 (80%), two more proved equivalent, one set aside
     - 85%
     - open
   * - control logic
     - passed
     - 70%
     - pass

The survivors were early and late flush time-outs, the STATUS.REPLAY bit, a window size that no run selected, a superseded read on a high tag index, an APB error path and the store's mode compare. The bench then gained a twelfth run, test=tags, which holds one completion on each tag index in turn to time the time-out between 1.0 and 1.0625 times CPL_TIMEOUT, answers every read at 0.94 times it without a time-out, and delivers late completions on every index after the store has wrapped. test=window_errors now runs every WINDOW_SIZE value, test=link_drop reads STATUS during a stalled replay of a full store, and test=core_reset resets the core domain inside APB and table accesses.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught after the new tests
     - Bar
     - Result
   * - all modules
     - 30 of 30
     - 85%
     - pass
   * - control logic
     - 18 of 20
     - 70%
     - pass

The two control survivors change nothing at the ports. Survivor 96 removes the core reset from the window table's access state, which still reaches idle within the five edges that every core reset lasts, because the register file's request is held low by the same reset. Survivor 108 lets that state return to idle without waiting for the request to fall, and the request falls on that same edge. The mutation tool's proof did not finish on either, so this rests on the argument alone. The twelve runs take 13 s in Verilator, and the sign-off's bench and mutants checks about ten minutes together.
