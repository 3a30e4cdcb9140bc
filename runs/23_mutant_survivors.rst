.. ===========================================================================
.. 23_mutant_survivors.rst : the two surviving mutants, read and proved
.. ===========================================================================

=============================================
Run 23: the two mutants that the bench misses
=============================================

Sign-off's mutant check catches 29 of 30 drawn mutants and 19 of 20 in
control logic (run 19). The two survivors were read against the RTL to find
a test that would catch them. Neither can reach a port of ``cobar_mob``
under legal inputs, so no test was added. Both are now proved inert by
project checks, the second under the legal inputs of its cluster queue.
Nothing in the RTL, the bench or the draw was changed.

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

Before the proof, the argument rested on the mutation applied by hand to a
copy of the RTL, which passed all 12 bench runs, and on a probe that
compared both searches in every cycle of all four queues over the 12 runs
(21,438 cycles with a flushed slot, no difference).

The survivor's note from ``signoff run --only mutants`` on commit 816c955
reads as follows.

.. code-block:: text

   survivor 98 (control): rtl/mob_cq.sv:137: 'vector[2*node] || vector[2*node+1]'
   stuck at 0 in 'found1[2*node] || found1[2*node+1]', in the logic of
   u_cq2.flush_search

3.1 Proof
---------

``make formal-flush`` (``tests/formal/cq_flush_equiv.sh``) writes the
mutant into a copy of ``mob_cq`` under ``build/formal`` and builds it beside
the original at ``BANK_DEPTH`` 24 and ``CLUSTER`` 2, as ``u_cq2`` is built,
with the four macros cut out to ports. Every register, the flushed slots and
both searches of each copy become outputs, and a miter compares the two
copies bit for bit. Every register starts at zero and ``rst_n`` is low for
the first four cycles, the minimum length of interface section 3, and high
from then on. The inputs are bound by the assumptions below, whose sources
are sections of the Cobar-MOB interface specification and the Cobar-MOB
design specification. The other inputs, commits of a wrong bundle among
them, are left free, because every unit ignores such a commit (interface
specification, section 4.2).

==== ============================================================ ============
Name Assumption                                                   Source
==== ============================================================ ============
A1   No operation of a committed bundle, or of the bundle         interface
     committed in the same cycle, is presented later, since a     4.2
     bundle commits only once every operation of it has been
     acknowledged.
A2   A transfer is younger than every earlier transfer of the     interface
     cluster that is neither flushed nor committed. Once a flush  4.1, 4.3
     has taken the cluster's last transfer, the next one is of
     the flushed bundle or younger.
A3   No operation of a flushed bundle is presented in the cycle   interface
     after the flush cycle.                                       4.3
A4   The next bundle to commit stays within 64 bundles of the     interface
     oldest held bundle.                                          4.2
A5   The bundle of the operation in the input register does not   interface
     commit, because that operation has neither searched nor been 4.2
     answered.
A6   The oldest held bundle only moves forward, and never past    design spec
     the next bundle to commit or a bundle that the queue holds.  3.3
A7   The input register issues only while the ring has room.      design spec
                                                                  3.7
A8   A release names a slot that holds a committed store.         design spec
                                                                  3.6, 3.7
==== ============================================================ ============

The second half of A2 is a reading of bundle order that the specifications
do not state in words. The cluster presented all its operations older than
the flushed bundle before its flushed transfer, and a flush re-presents only
the flushed bundles, so nothing older is left to present. The rule is
needed by the original design as well. Without it a request of an older
bundle can be taken in the cycle in which a flush moves the tail back, and
the ring loses that slot. A5, A6 and A8 read the queue's own slots and input
register to name the bundles it holds. A6 bounds ``oldest`` from both sides
instead of forming it from the four queue heads, which allows every value
that the commit and flush unit can produce and more.

The proof is split into five checks, which run in turn. The table lists
them.

====== ================== ====================================================
Check  Engine             Shows
====== ================== ====================================================
search SBY, smtbmc yices  ``first_from`` returns the first set slot from its
                          start, for any slots and start, and the mutant's
                          search agrees with it whenever the set slots form
                          one run in ring order from the start
base   SBY BMC, 8 cycles  the ring invariants hold from reset
step   SBY, ABC ``bmc3``  from free registers that meet the invariants in the
                          first cycle, under the assumptions, they hold in
                          the second
copies SBY, smtbmc yices  while the mutant's search on the original's flushed
                          slots equals the original's, the copies agree in
                          every output, macro pin and register
trace  SBY BMC, 12 cycles the copies agree from reset under the assumptions
====== ================== ====================================================

Base and step together are an induction, so the invariants hold in every
reachable cycle. They state that the bundles rise along the ring from the
head, that no slot after a slot of an uncommitted bundle is free, that the
flushed slots end the ring, and that they form one run from the head. The
ring checks take both searches as returning the first set slot, which the
search check proves for the function alone. By the search check, the
mutant's search then equals the original's in every reachable cycle, which
is the premise of the copies check. The trace check is bounded and only
gives the failing variants a trace from reset. While the proof was
written, a single k-induction of the invariants with yices passed in 437 s
at depth 8 and gave no answer within 20 minutes at depth 24, so the step
runs as a two-cycle ABC check. The invariants compare the RTL's own keys
``{bundle < origin, bundle}``. With differences of bundle numbers instead,
neither yices nor ABC finished the step within 5 minutes even at depth 4.

``make formal-flush-bad`` runs two variants of the same script, and both
must fail with a trace from reset. The node variant clears all of node 0,
so the search from the head ignores slots 0 to 3. In its trace the head is
at slot 1 and a flush takes slots 1 to 4, so the mutant's search returns
slot 4. The release variant keeps the drawn mutant and drops A8, one of the
freedoms under which sign-off's own equivalence step finds a difference.

3.2 Results
-----------

The runs below were made on commit 816c955 with the new files added, each
check on one thread. The first ``make formal-flush`` ran beside
``make formal-flush-bad``, and the second beside the time-out run.

=================================== ===============================================
Run                                 Result
=================================== ===============================================
``make formal-flush``               PASS in 275 s: search 9 s, base 28 s, step
                                    187 s, copies 21 s, trace 29 s
``make formal-flush``, again        PASS in 267 s: search 9 s, base 31 s, step
                                    167 s, copies 26 s, trace 33 s
``make formal-flush-bad``           both variants fail as required, 396 s
node variant                        search fails on the run check and trace at
                                    step 9, while base, step and copies pass
release variant                     base and step fail on the input register's
                                    slot and trace at step 9, while search and
                                    copies pass
``FORMAL_TIMEOUT=20``               base and trace report TIMEOUT, step gives no
                                    verdict, and the script fails
copies check without its premise    induction fails in 7 s (one run on a hand-edited
                                    copy of the harness)
=================================== ===============================================

Not covered: a reset in mid-run, which returns the queue's control state to
the values of the first reset but was not modelled, and the other three
queues, which carry no mutant. The copies check alone was not seen to fail
within ``make formal-flush-bad``. Both proof targets run in CI beside the
flow.

4. Sign-off figures
===================

``signoff run --only bench,coverage,mutants`` on commit 7911cc7 with the
proof's files added ended with all three checks passing: 29 of 30 mutants (bar 26), 19 of
20 in control logic (bar 14), lines 1,244 of 1,244 and branches 441 of 441.
The bench's 12 runs took 8.1 seconds together (limit 40). Both survivors
remain in every run of the check.
