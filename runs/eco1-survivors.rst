ECO 1's surviving mutants on the present RTL
============================================

Release 1.1's sign-off configuration drew its mutants from the modules that ECO 1 changed, and two of them survived the improved bench: 11 and 108 (runs/eco1.rst). That record gives the reason as a reload of an internal register or address only where the value cannot differ, without the forms. The draw was therefore repeated on commit 9099cee, release 1.1's last, in a checkout and build folder of its own, on the patched copy that ``make eco1-source`` writes::

    signoff run signoff/pascoite_ntb_eco1.toml -j 4 --only mutants --out build/signoff/eco1_mutants

It gave the recorded verdicts (29 of 30 over the changed modules, one proved equivalent, and 19 of 20 in control logic) in 409 s, with the same two survivors::

    note: survivor 11 (all): eco1/source/rtl/ntb_store.sv:566: u_store.replay_active stuck at 1 in 'replay_active && read_valid_q', in the logic of u_store.hw_beats
    note: survivor 108 (control): eco1/source/rtl/ntb_store.sv:383: bit 0 of a constant inverted in 'end else if (pair_side[k]) begin', in the logic of u_store.memory_address_q

Survivor 11, the header push register
-------------------------------------

In release 1.1 the store's header push register (hw_hdr, hw_beats, hw_epoch) loaded only with a push: a live flush, a live header, or a replay flush or header while replay_active and read_valid_q were both 1. The mutant drops replay_active from the replay flush's condition. The two differ only in the cycle in which a link drop ends a replay with a read in the read register, and the register then takes the read flush with its tag while hw_valid stays 0. The outbound FIFO takes these fields only through the clock gate of a header entry, which header_write (hw_valid with core_running) enables, so no port sees the load.

The write path change at 833 ps (commit bd21f8d) made this register follow the read data whenever read_valid_q is 1, and the flush or the entry otherwise, with no mode term. The present RTL therefore loads the register in every cycle in which the mutant did, and in more. No copy of rtl/ntb_store.sv carries the mutant's change, because the RTL already has it, and the bench's runs on the RTL test the behaviour. No case folder was written for it, and it needs no place among the known weaknesses.

Survivor 108, the side buffer's drain address
---------------------------------------------

In release 1.1 the mutant let the new entry's address load also in a cycle in which the side buffer drained into the even pair, after the drain's own address, so the flush held in the side buffer was written at the row of new_pos. The address select now takes the side buffer first, then the new entry, the replay read and the payload, and tests/cases/side_drain_address/side_drain_address.patch gives the same effect on pair 0.

The side buffer mostly holds a flush taken with the first beat of the next write, and drains in the next cycle while new_pos is that write's reserved header, one position above the flush and in the same row of the even pair. The pair placement, however, treats every offered beat as taken. When the room flags admit the flush but hold back its first beat, the flush goes to the side buffer and waits for the beat. A replay that starts meanwhile stops the store from taking entries, and the side buffer drains while the open write's position still names the previous write's header. The damaged copy then writes the flush over an entry still held and leaves old data in the flush's row, and the replay sends both.

The bench's twelve runs pass on the damaged copy, both in the sign-off command's bench check (``signoff run signoff/pascoite_ntb_1200.toml --only design,bench`` in a copy of the checkout with the patch applied, 17 of 17 items in 362 s) and in the simulator from start values 1. A probe bound into the store on the RTL, outside the bench, counted 117 flushes sent to the side buffer alone over the twelve runs, but no replay started while one waited. Of seeds 1 to 400 of test=link_drop, 14 fail the damaged copy, all between 30.5 and 31.7 us, in the run's drop with the store full. Seed 16, the run list's, is not among them. In seeds 2, 84 and 387 the probe saw the replay start with 509 of the 512 entries held and a flush waiting in the side buffer. In the sign-off command's bench check, with the run list cut to test=link_drop with seeds 2 and 16, the RTL passed both and the damaged copy failed seed 2::

    fail run/test=link_drop,seed=2: BENCH FAIL 30986.259 ns: lk_tx MWr: DW 56 at 000001345f1fdbe0 byte 3 is 20, expected f8

and, in the simulator's log of the same run::

    BENCH FAIL 31295.259 ns: lk_tx TLP longer than 8 beats
    BENCH FAIL 31302.259 ns: lk_tx replay: TLP cde0fd800000060e2a0100ff60301020 is not store entry 1677 (7f000040000000002a01000f20300001), due next

The form is also visible on release 1.1. Its own bench, built by the repeated draw with the mutant switched on, fails test=link_drop +seed=51 (``BENCH FAIL 31580.887 ns: lk_tx MWr: DW 8 at 000007ffb9f7bf20 byte 3 is 20, expected a7``) and passes it without the mutant. That was 1 of the 150 seeds tried from 1 to 200. The reasoning in runs/eco1.rst does not hold for 108.

tests/cases/side_drain_address/prove.py proves the damaged copy against the RTL at every port of the splitter, the flush unit and the store taken out as one module, with the store's four macros cut at their pins, from an all-zero start with every input free. It finds the two different at step 5, in 98 s. The counterexample takes a flush at position 2 while the room flags hold back its first beat, starts a replay in the same cycle, and in the next cycle drains the side buffer at row 0 of the even pair in the damaged copy, the row of the open write's position register (0), in place of row 1.

The bench's run list was not changed. Adding test=link_drop +seed=2 as a thirteenth run fails the sign-off's design check (``fail bench/runs: 13 runs (at most 12)``), and replacing seed 16 with it would move every record that names seed 16. ``make side-drain-address`` runs seed 2 on the RTL and on the damaged copy among the own checks, and the form stays among the known weaknesses. Seed 209 of test=link_drop fails on the RTL too, on the bench's own reach check (``no TLP started later than link_clk edge 7 after lk_up fell, so the bound of edge 8 was not reached``), which asks that a run reach the bound and is no data check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Form
     - On the present RTL
     - Bench, twelve runs
     - Other runs
     - Proof at the ports
   * - 11: replay_active stuck at 1 in the header push register's replay flush condition
     - the register loads from the read data whenever read_valid_q is 1 (bd21f8d), so the RTL has the form
     - no damaged copy
     - none
     - none
   * - 108: pair 0's side-buffer drain at new_pos, not at its own position
     - tests/cases/side_drain_address
     - pass, missed (362 s in the sign-off check)
     - test=link_drop +seed=2 fails at 30986.259 ns, as do 14 of seeds 1 to 400
     - different, counterexample at step 5 (98 s)

``make side-drain-address`` runs test=link_drop +seed=2 in the simulator on the RTL, which must pass, and on the patched copy, which must fail at the link port (about 4 s). It was seen to fail when given seed 16, on which the copy passes. ``make side-drain-proof`` runs the proof. The first should join the own checks until the bench's run list holds a run that catches the form, and the proof need not, since it repeats at the store's ports what the run shows at the block's.

The run list with seed 2
------------------------

With test=link_drop +seed=2 in place of +seed=16 in a copy of design.json, ``signoff run signoff/pascoite_ntb_1200.toml --only design,bench,mutants,coverage`` passed on the RTL in 31 minutes on a loaded machine::

    PASS  coverage     3 of 3 items passed, 1499 s
    PASS  bench        17 of 17 items passed, 1501 s
    PASS  mutants      2 of 2 items passed, 1880 s

The mutants came out as on commit 1e02d80 with seed 16: 29 of 30 over all modules (one set aside) and 16 of 20 in control logic, with the same survivors (12 of the whole-design draw, 94, 96, 99 and 109 of the control draw). Coverage stayed at 99.57% of lines and 98.60% of branches, and the runs took 17.4 s of simulation together. Seed 2 also fails the damaged copies of tests/cases/late_link_stop, offer_reuse and tail_check, as seed 16 does, with the same kind of first failure (the bound of link_clk edge 8, a flush tag issued while outstanding, a report with no descriptor open). The bench's run list itself is unchanged.

On the way
----------

- The first proof compared the macros' address pins in every cycle. It found a difference during a core reset, in a cycle whose write enable the reset clears and whose address no macro reads. The pins are now compared as the macro model reads them, the address with the enable and the data with a write.
- The next version formed those masked pins through unnamed nets, which the extraction did not turn into outputs, so the comparison left the address and data out and reported the copies equal after 25 minutes. prove.py now fails unless all twelve address, data and write pins of the four macros and the enables are outputs, and it stops at the extraction of that version.

Not checked
-----------

- The bench's run list still has test=link_drop +seed=16, so the sign-off command's bench and mutant checks do not see form 108. Only ``make side-drain-address`` does, and it is not yet among the own checks or in CI.
- The seed sweep ran in the simulator from start values 1 only, and its counts come from the probe, which is not part of the repository.
- Release 1.1 with its own bench fails test=link_drop +seed=114 also without any mutant (``ID 36 dd_status bit 3 with no link drop or time-out while it was open``). The present RTL and bench pass that seed. runs/link-drop-seeds.rst traces it to the bench's reference model.
