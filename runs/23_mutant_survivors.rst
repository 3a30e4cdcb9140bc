.. ===========================================================================
.. 23_mutant_survivors.rst : the two surviving mutants, read and proved
.. ===========================================================================

=============================================
Run 23: the two mutants that the bench misses
=============================================

Sign-off's mutant check catches 29 of 30 drawn mutants and 19 of 20 in
control logic (run 19). The two survivors were read against the RTL to find
a test that would catch them. Neither can reach a port of ``cobar_mob``
under legal inputs, so no test was added. The first is now proved inert by
a project check. The second has a written argument and a simulation probe,
but no proof. Nothing in the RTL, the bench or the draw was changed.

1. Survivors
============

The mutant check's report lists them as follows.

====== ======= ===============================================================
Number Draw    Change
====== ======= ===============================================================
25     all     ``rtl/mob_replay.sv`` line 338: ``u_replay.u_rf_record0``
               write address bit 3 stuck at 0 in the hold input of
               ``record_bundle``
98     control ``rtl/mob_cq.sv`` line 137: one node of the second level of
               ``lowest_set`` stuck at 0, in ``u_cq2.flush_search``
====== ======= ===============================================================

2. Mutant 25
============

The change clears bit 3 of ``record_bundle[0]`` only in cycles without a
pick. In the next cycle ``record_pending[0]`` is low, so ``record_write[0]``
is low, and ``record_bundle`` is read only through ``record_write``,
``record_mask`` and the ``written`` update. In every cycle that writes, the
register holds the value loaded at the pick. The mutant only moves the
record macro's write address while the macro does not write. Sign-off's own
equivalence step gave no answer within its time at this size, so it counts
the mutant as a survivor.

``make formal-replay`` (``tests/formal/replay_record_equiv.sh``) builds the
mutant beside ``mob_replay``, cuts both record macros out to ports, starts
every register at zero and leaves every input free. It asserts in every
cycle that both copies drive the same outputs and macro enables, and the
same write address, data and mask whenever the write enable is high. ABC's
PDR engine proves it in about 6 minutes on one thread.
``make formal-replay-bad`` clears the same bit when the pick is loaded,
which changes the written address, and the proof must fail there.

===================================== ===========================================
Run                                   Result
===================================== ===========================================
``make formal-replay``                PASS, about 6 minutes, run twice
``make formal-replay-bad``            assertion fails at step 2 on the write
                                      enable and address, in 11 seconds
``FORMAL_TIMEOUT=20`` on the proof    SBY reports TIMEOUT and the script fails
bench on a hand-mutated copy          all 12 runs pass, as the argument expects
===================================== ===========================================

Both proof targets run in CI beside the flow.

3. Mutant 98
============

The change sits at node 0 of the search from the ring's head in
``first_from`` (lines 150 to 161), which then ignores slots 0 and 1. The
result of the flush search differs only when all three of these hold:

- the head is at slot 0 or 1,
- slot 0 or 1 is flushed and slots 2 and 3 are not,
- some slot from 4 to 23 is flushed.

A cluster presents its operations in bundle order (Cobar-MOB interface
specification, section 4.1), so the ring holds them in bundle order. A
flush takes the uncommitted operations from the flushed bundle on (section
4.3), which are always the youngest. A slot in the middle of the ring is
freed only by a commit or by the release of a drained committed store, and
both apply only to bundles older than every uncommitted one. The flushed
slots therefore form one unbroken run up to the tail, so slots 2 and 3 are
flushed whenever slot 0 or 1 and a later slot are. Sign-off's equivalence
step finds a difference in its second frame because its inputs are free,
with bundles out of order and releases of any slot.

Evidence for the argument, short of a proof:

- the mutation applied by hand to a copy of the RTL passes all 12 bench
  runs;
- a probe in a scratch copy compared the mutant's search result with the
  original's in every cycle of all four queues over the 12 runs: 21,438
  cycles with a flushed slot, no difference.

A proof on ``mob_cq`` would need a model of its legal inputs (bundle order
against a moving oldest bundle, commit order, releases of drained committed
stores only, and the flush timing). It was not written, so mutant 98 stands
on the argument and the probe alone.

4. Sign-off figures
===================

``signoff run --only bench,coverage,mutants`` on commit 7911cc7 with the
proof's files added ended with all three checks passing: 29 of 30 mutants (bar 26), 19 of
20 in control logic (bar 14), lines 1,244 of 1,244 and branches 441 of 441.
The bench's 12 runs took 8.1 seconds together (limit 40). Both survivors
remain in every run of the check.
