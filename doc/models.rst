.. ===========================================================================
.. models.rst : Cobar-MOB protocol models, runs and findings
.. ===========================================================================

===================================
Cobar-MOB protocol models
===================================

1. Design
=========

The ordering and replay protocol of Cobar-MOB is checked with two explicit
state models written in Murphi and checked with Rumur. The message model
(``model/mob_messages.m``) holds the clusters, the block, the sequencer and
the data cache as agents that exchange the port messages, and a message that
its receiver does not expect in its state is an error. The bank pipeline
model (``model/mob_bank.m``) steps the match banks, cluster queues, read
ports, drain and port registers one clock edge at a time, with the tables and
timing of the design specification and no stall or bypass that it does not
state.

Both models execute a program chosen by the model checker and compare every
committed load with sequential execution in bundle order, where the loads of
a bundle see memory as it was before the bundle and its stores apply in
cluster order. They check ownership of queue slots, entries, responses and
acknowledgements, the order of responses, acknowledgements and cache writes,
deadlock, and progress where the state space allows it.

The models carry the rules of section 8, which close the findings of
section 7. Each finding run restores the rule that failed and shows the
failure again.

``make -C model`` runs every configuration of section 5 and fails on any
error, on a configuration that gives no result within 300 s, and on a tool
that is missing or fails. ``make -C model findings`` restores, one at a time,
each failing rule of section 7 and passes only if every one is found again.
``make -C model broken`` runs the message model with retention removed,
which must fail and print its counterexample. The checker is the Debian
package ``rumur``. Its C output is compiled with ``cc -O2 -mcx16`` and runs
on four threads, or on one for the findings and broken runs. Build output
goes to ``build/model``.

2. Sizes
========

Each model runs at the smallest size at which requests collide. The table
gives the design value and the model value of each size.

=========================== ============= ============= =================
Size                        Design        Message model Bank model
=========================== ============= ============= =================
Clusters                    4             2             2
Match banks and cache banks 4             2 (1 in one   2 (1 in four
                                          run)          runs)
Bundle number               6 bits        2 bits        2 bits
Outstanding bundles from P  63 (note 1)   3             3
Entries per bank            20 to 32      3             3 (4 in one run)
Slots per cluster queue     20 to 32      3             3 (4 in one run)
Entries kept for the oldest 4             2             2 (1 in two runs)
uncommitted bundle
Bytes per line              16            2             2
Stored value                128 bits      1 bit         1 bit
Operations held at once     no limit      2 or 3        2 or 3
Slot release delay          4 cycles      not modelled  4 cycles
DRAIN_HWM                   24            not modelled  1
=========================== ============= ============= =================

Note 1: finding F1 shows that 63 is the limit, which the interface
specification, section 4.2, gives.

The reserve is scaled to one entry per cluster, because the oldest bundle
has at most one operation per cluster and so at most that many in one bank.
An operation is a load or store of one cluster in one bundle. A store that
has committed counts as held until its slot is released, so the cap on
operations held also bounds the drain and retention state.

Three reductions keep the state space small and hide no case.

* At most one store in flight carries the value 1 and every other store
  writes 0. A load that reads the wrong store differs from sequential
  execution in some choice of the store that carries 1.
* A byte that holds 1 in both the cache and sequential memory is renamed to
  0 once no operation in flight can see the 1.
* Bundle numbers are renumbered at every commit so that the sequencer's next
  bundle to commit is 0, and queue words so that each ring's oldest slot is
  word 0. Every comparison in the models is modulo the bundle count or the
  ring size, so bundle numbers still wrap past the oldest held bundle (a
  cover in both models) and queue words are still reused.

3. Message model
================

3.1 Agents and messages
-----------------------

The model holds the sequencer with its program and sequential memory, the
request side of each cluster, the block, and each data-cache bank. The table
gives each message, its sender and the state in which its receiver accepts
it.

=============== ========== ========== ========================================
Message         From       To         Expected when
=============== ========== ========== ========================================
request         cluster    block      input register free, bundle not flushed
                                      since the flush cycle
response        block      cluster    the load is accepted and outstanding,
                                      committed, or flushed in the flush cycle
acknowledgement block      sequencer  an accepted operation of the cluster is
                                      unacknowledged, or a flush is in flight
commit          sequencer  block      the bundle is the oldest uncommitted one
flush           sequencer  block      no flush is in flight
flush done      block      sequencer  a flush is in flight
replay report   block      sequencer  the reported bundle is outstanding
drain write     block      cache      at any time, the order is checked
                                      through the data checks
=============== ========== ========== ========================================

3.2 Block behaviour
-------------------

A load reads the cache when it is accepted. It searches its bank when it
leaves the input register and takes an entry under the reserve rule, or is
answered replay without one. The search follows the interface
specification, section 4.5, and a forward may also be lost to the read port
or to a parity error, which the model chooses freely. The response then
enters the output register, or is dropped when the register is busy. A store
searches when it can take an entry and waits in its input register
otherwise. Acknowledgements leave in acceptance order. A flush removes every
uncommitted operation of the flushed bundles, withdraws their held
responses and clears their replay flags. Committed stores drain oldest first
per bank. A drained store stays for the loads accepted before its cache
write and may stay longer, so the model also covers every later release.

The sequencer issues bundles of up to one operation per cluster within the
window, commits when the commit rule of the interface specification,
section 4.2, allows it, flushes the reported bundle and reissues it
unchanged. In half of the start states it also flushes any outstanding
bundle at any time and issues new operations after it.

3.3 Progress
------------

The progress property is that from every reachable state the block can
return to idle (no bundle outstanding, nothing held, no flush in flight).
The start states without free flushes check it, because a free flush could
otherwise escape a deadlock. Deadlock is checked in every run.

3.4 Left out
------------

The message model leaves out the pipeline timing, the queue slots and their
release delay, the read-port arbitration (a forward is lost freely instead),
the drain read, DRAIN_HWM, the AXI4-Lite port, parity and poison on drains,
resets and BIST. Three operations are checked with one bank and without free
flushes or progress, because two banks at three operations exceed the time
limit.

4. Bank pipeline model
======================

4.1 Pipeline
------------

One rule is one clock cycle. The core acts during the cycle on the port
registers that it sees, and the block then computes its next state from the
state before the edge. The model keeps the edges of the design
specification, section 3.1, with the events below.

====== ===================================================================
Edge   Event in the model
====== ===================================================================
e0     request taken into the input register with a queue slot, store data
       written to the macro word of the slot, load reads the cache
e1     bank arbitration and entry under the reserve rule, only while the
       queue keeps a slot free for the request behind and no flush is
       applied on that edge
e2     compare and pick against the entries as they were before the edge,
       ages from the registered oldest held bundle P
e4     violation flag set, load status final
e5     read port of the owner: forward reads against each other and
       against the drain read, losers answered replay
e6     forward read of the owner's macro word
e8     parity, response into the output register or dropped
====== ===================================================================

Commit and flush are registered and applied one edge later, with the flushed
age clamped to the next bundle to commit. Flush done is set on the applying
edge. The output register compares the flush input directly, so it holds and
takes no response of a flushed bundle from the cycle after the flush cycle.
The replay report and P are registers. The drain picks its oldest committed
store, reads it through the owner's read port in competition with forward
reads, loads it into the write register two cycles later, and discards a
returning read when the write register is busy.

Retention follows the design specification, section 3.6. After the handshake
edge T the store spends a settle cycle, then holds a wait bit for each input
register load to its line with a common byte and is freed when they have all
issued, or at once when there is none. A load that waits in its input
register for a queue slot gives up its hold and is answered replay. The slot
of a store is released four cycles after its entry is freed.

4.2 Checks
----------

Besides the data and order checks of section 1, the model stops on a store
data write to a macro word that a load has picked and not yet read, on a
forward read of a released word, on an acknowledgement that the sequencer
would count for the wrong operation, on a response of a flushed load after
the flush cycle, on a commit of an unacknowledged operation, and on a bank
that holds more entries than it has.

4.3 Left out
------------

The bank pipeline model does not model the payload macro, the tag (one line
per bank), parity on drain reads and poison, the AXI4-Lite port, the replay
records and counters, resets and BIST. The core presents each request as
soon as it can, and delays between requests come from the time at which
bundles are issued. Round-robin arbiters are replaced by a free choice
wherever two requests meet, which covers every order that a pointer can give
but not the fairness of the pointer. Flushes are only those of the replay
report. The runs explore program shapes (section 5) instead of every
program, because two clusters with loads and stores in two banks exceed the
time limit even at two operations. Progress is checked as deadlock only.

5. Runs
=======

The figures below are from the runs of ``make -C model THREADS=2`` on the
models of commit 62dffcd, whose drain issues a read every cycle, with Rumur
2025.02.02 on two threads of a machine shared with a layout run. The time is
the checker's own and leaves out generation and compilation.

=============== ============== ===================================== ========== ====== ======
Run             Model          Program shape                         States     Rules  Time
                                                                                (M)    (s)
=============== ============== ===================================== ========== ====== ======
messages_pairs  mob_messages   2 operations, 2 banks, free flushes,  909,276    3.01   74
                               progress
messages_three  mob_messages   3 operations, 1 bank                  5,847,576  17.46  144
bank_pairs      mob_bank       2 operations, 2 banks, cluster 0      903,320    2.01   90
                               stores, cluster 1 loads
bank_three      mob_bank       3 operations, 1 bank, cluster 0       1,188,632  2.92   122
                               stores, cluster 1 loads
bank_mixed      mob_bank       2 operations, 1 bank, loads and       458,760    1.47   53
                               stores in both clusters
bank_queue      mob_bank       3 operations, 1 bank, cluster 0       528,824    1.26   46
                               only, one reserved entry
bank_drain      mob_bank       3 stores of cluster 0, 1 bank,        37,117     0.05   3
                               4 entries and slots
=============== ============== ===================================== ========== ====== ======

Each run reports the covers of its model. A cover that the program shape of
a run cannot reach is listed in ``model/Makefile``, and any other unreached
cover fails the run. One cover of the bank pipeline model is reached by no
run: a forward read that loses the read port to a forward read from the
other bank needs two stores of one owner in two banks and two loads, four
operations in all.

``make -C model findings`` runs each finding of section 7 on one thread, so
that its counterexample repeats exactly; each of the eleven runs stopped on
its error, in 1 to 104 s of the checker's time.
``make -C model broken`` stops after 69,277 states with "committed load
differs from sequential execution".

6. Cases covered
================

The table maps each ordering hazard of the architecture plan, section 5, and
each further case to the runs and covers that reach it. "All" means every
run of both models, and the single-cluster run ``bank_queue`` is the only
exception where one is named.

============================================== ===================== ================================================
Case                                           Runs                  Cover or check
============================================== ===================== ================================================
Store and younger load to the same bytes in    all but bank_queue    store finds a younger load, load forwards
every arrival order and in adjacent cycles                           from a committed store, two requests for one
                                                                     bank in one cycle
Store and load of one bundle, partial overlap  all but bank_queue    store meets a load of its own bundle
Committed store held by the cache while        all                   drain write while a flush is in flight,
younger loads and a flush arrive                                     drain handshake while a flush is applied
Store held at its queue head while a younger   all                   store waits in its input register for an
load completes                                                       entry
Drained store while a load accepted before     all                   drained store retained for a waiting load,
its cache write waits to compare                                     load picks a drained store
Store drains while a younger load's forward    all bank runs         load picks a store whose entry is freed at
read is in flight                                                    this edge, slot reuse check
Flush against operations in every stage and    all                   flush withdraws a held response
a held response
Commit and flush in one cycle                  all                   commit and flush in one cycle, commit while a
                                                                     flush is in flight
Full bank with the oldest bundle waiting       all                   load finds no free entry
Read-port conflict                             message runs,         forward loses the read port, forward read
                                               bank_three,           loses the read port to the drain, drain read
                                               bank_queue            waits for a forward read
Bundle number wrap                             all                   bundle number wraps past the oldest held
                                                                     bundle
Load acknowledged before its response is       bank_pairs            confirmation C2
known
Drained store's slot reused while a load that  bank_three            confirmation C3
picked it reads
Age origin with drained stores and late older  message runs,         load forwards from a drained store, findings
stores                                         bank_three            F1 and F2
Full bank whose drained stores wait for a      bank_mixed,           load gives up its hold on a drained store,
load                                           bank_queue            finding F6, confirmation C1
Acknowledgements in flight across a flush      message runs, bank    acknowledgement of a flushed operation
                                               runs but bank_queue   discarded, finding F4
============================================== ===================== ================================================

7. Findings
===========

A finding (F) is a case in which the specification failed or was silent when
the models were written. A confirmation (C) is a rule of the specification
that the models show to be needed, because the design fails without it. The
constant named in each item restores the failing rule, and
``make -C model findings`` shows that the model still finds it. Section 8
gives the text that closes each finding and where the specifications hold it.

7.1 F1, window of 64 bundles aliases
------------------------------------

When 64 bundles are held, ``sq_oldest_bundle`` equals the next bundle to
commit modulo 64, so a sequencer that takes the window from the 6-bit port
sees an empty window. In the model (``WINDOW=4`` at 2-bit bundle numbers) a
committed store of bundle n is still undrained when bundle n+64 is issued
with the same number. A store of the new bundle to the same byte commits,
the drain pick key {age, owner} of the two stores ties, the younger store
drains first and the cache keeps the older value. Decision: at most 63
bundles from ``sq_oldest_bundle`` on may be outstanding, which keeps the
port unambiguous.

7.2 F2, drained stores must leave in drain order
------------------------------------------------

The interface specification, section 4.6, only says how long a drained store
stays. If an older drained store stays after a younger drained store to the
same bytes has left (``FREE_IN_ORDER=false`` in the message model), a load
accepted after both writes forwards the older data. The settle-cycle rule that
the design specification, section 3.6, gave when the models were written
allowed exactly this, because a wait bit needed a common byte. With four
clusters, store S1 (bytes 0 and 1) drains while a load L of byte 1 waits in
its input register, so S1 is retained. The younger store S2 (byte 0) drains
and, with no waiting load on byte 0, leaves after its settle cycle. A load of
byte 0 accepted after S2's write then compares while S1 is still held and
forwards S1's byte. The bank pipeline model cannot hold L that long with two
clusters, because a load that waits for a slot gives up its hold, so it passes
with that rule (``WAIT_ANY_LOAD=false``). Decision: a wait bit is taken for
every input register load to the drained line, whatever its bytes, which keeps
the wait sets of one bank nested and frees its drained stores in drain order.

7.3 F3, a held response of a committed load is withdrawn
---------------------------------------------------------

A load commits while its response is held at a busy output register. Loads
do not hold P, so once P passes the load's bundle its age from P wraps and
compares as young, and a later flush withdraws the response
(``HELD_COMMIT=false``). The clamp of the flushed age to the next bundle to
commit does not help, because the wrapped age is the held response's own.
The cluster never receives the data of a committed load. Decision: the
output register keeps a committed bit set by the commit of its bundle, and a
flush never withdraws a committed response.

7.4 F4, acknowledgement on the flush-applying edge
--------------------------------------------------

A flush is applied on the same edge that sets ``sq_flush_done``. An
acknowledgement computed on that edge for an operation that the flush
removes (``ACK_MASK=false``) is seen in the flush done cycle, where the
interface specification, section 4.3, says every acknowledgement belongs to a
surviving or reissued operation. Moving the pointer back on that edge, as
the design specification, section 4.5, states, does not stop the
acknowledgement that the edge itself emits. Decision: no acknowledgement is
given on that edge for a removed operation.

7.5 F5, drain read issued on the discard edge
---------------------------------------------

A drain read returns to a busy write register and is discarded on the same
edge on which the bank issues its next read, for the next younger store,
because the older store was still in flight when the pick was made
(``DRAIN_CANCEL=false``). The younger store reaches the cache first and the
cache keeps the older value. With three slots a cluster cannot hold three
committed stores and take a fourth request, so the case runs in the
``bank_drain`` shape with four. Decision: the bank issues no drain read in a
cycle in which a returning read is discarded.

7.6 F6, a load that gives up its hold in the settle cycle
---------------------------------------------------------

A load taken into its input register on the handshake edge of an overlapping
store read the cache before the write. If its queue has no free slot in the
settle cycle, it gives up its hold before it has a wait bit, so the rule that
the design specification then gave, "if it held a drained store it is answered
replay", does not reach it (``SETTLE_GIVE_UP=false``). The store leaves, and
the load later answers no-match with the stale cache data. Decision: a load
that gives up its hold in the settle cycle of an overlapping drained store is
also answered replay.

7.7 Confirmations
-----------------

C1, give-up rule (``GIVE_UP=false``). Without it a cluster whose slots hold
drained stores, retained for a load in its own input register, deadlocks,
because the load waits for a slot and the slots wait for the load.

C2, load acknowledgement at e8 (``ACK_AT_E4=true``). A load acknowledged when
its status is known at e4 commits before its response reaches e8, where a
parity error or a busy output register can still turn it into a replay.

C3, slot release delay (``RELEASE=3``). A load picks a store at e2 and reads
the owner's macro word at e6, and the entry can be freed on the edge of the
compare. With a macro write and read of one word on one edge counted as a
conflict, 4 cycles is the smallest delay that passes, and 3 fails with a
forward read of a released word. The 4 cycles of the design specification
leave no cycle to spare.

C4, retention (``RETENTION=false``). A drained store that leaves at once
gives a load accepted before its write the stale line. The ``broken`` target
runs the same change in the message model.

C5, bundle semantics (``SAME_BUNDLE=false``, message model). If a store of a
lower cluster in the same bundle counted as older, a load would forward from
it and differ from sequential execution, in which the loads of a bundle see
memory as it was before the bundle.

7.8 Decisions made while writing the models
-------------------------------------------

The following points were settled to write the models, found no
counterexample, and are given as text in section 8.

* The models withdraw a request of a flushed bundle that is still waiting at
  the end of the flush cycle, because the interface specification, section
  4.3, forbids presenting a flushed bundle in the cycle after the flush
  cycle.
* A store that cannot take an entry does not take part in bank arbitration,
  so it cannot keep a load of another cluster from its bank.
* The replay report register is loaded from the replay flags as they are
  after the edge, so it shows no bundle that the same edge flushes.
* A load that issues on the edge that ends the settle cycle takes no lasting
  wait bit, and the store is freed one edge later, so the load still sees it
  at its compare.
* A wait bit also clears when a flush removes the load in that cluster's
  input register. Without it the store stays until that cluster issues
  again. The models did not show a failure, because every cluster in them
  issues again, so this rests on reasoning.
* A response that reaches e8 on the edge after the flush cycle must not
  appear, because the interface specification, section 4.4, lowers
  ``rsp_valid`` from that cycle on, while the design specification,
  section 3.8, applies the flush one edge later. The output register
  therefore compares the flush input directly, both for the held response
  and for one arriving on that edge.

7.9 Counterexamples for the testbench
-------------------------------------

Each counterexample below is written for the full design (4 clusters,
6-bit bundles) and is a directed test that must pass on the RTL. The table
gives the setup and the check.

==== ======================================================== ====================================================
Test Setup                                                    Check
==== ======================================================== ====================================================
F1   Cluster 1 stores byte 0 of line A in bundle n, which     ``sq_oldest_bundle`` stays at n while the store is
     commits while ``dc`` ready of A's bank is held low.      held, and the cache ends with the value of bundle
     Bundles n+1 to n+61 commit. Cluster 1 then stores a new  n+62.
     value to byte 0 in bundle n+62, the last one allowed,
     which commits. Release ready.
F2   Cluster 0 stores bytes 0 and 1 of line A (value X).      The load of cluster 3 returns Y in byte 0, never
     It drains while a load of cluster 2 to byte 1 of A       X.
     waits in its input register behind a bank conflict.
     Cluster 1 then stores byte 0 (value Y), which drains,
     and a load of cluster 3 to byte 0 of A follows while
     cluster 2's load still waits.
F3   A load commits while ``rsp_ready`` is low. Further       The held response stays valid until taken and
     bundles commit until ``sq_oldest_bundle`` passes the     carries the load's payload.
     load's bundle, then a flush of a younger bundle.
F4   A store reaches its acknowledgement edge two cycles      No ``sq_ack`` bit for the flushed store in the
     after a flush of its bundle, on the flush done edge.     ``sq_flush_done`` cycle or later.
F5   Two committed stores of one bank to the same bytes,      The cache ends with the younger store's data.
     with ``dc`` ready toggled so that the older store's
     drain read returns to a busy write register on the
     cycle in which the younger store's read would issue.
F6   A cluster's queue is full, and its next load, to the     The load is answered replay and reissued. It never
     bytes of a store that is draining, is taken into its     answers no-match with the old line.
     input register on the store's handshake edge.
C1   One cluster issues D stores to one bank (D =             The load is answered replay with cause 6, all
     BANK_DEPTH), they commit and drain while its next        stores drain, and nothing hangs.
     request is a load to the same bytes.
C2   A load forwards from an older store and its response     No ``sq_ack`` for the load, the bundle is
     meets a busy output register or a forced parity error.   replayed, and the reissued load forwards.
C3   A store drains with no load waiting, a younger load      The load returns the first store's data.
     picks it on the compare edge that frees its entry, and
     the owner's next store takes the same slot as early as
     allowed.
==== ======================================================== ====================================================

8. Specification text for the findings
======================================

The text below closes the findings. The state column gives where the
specifications hold it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 44 34

   * - Item
     - Place
     - Text
     - State
   * - F1
     - Interface 4.2, window, and design 1, window
     - "At most 63 bundles from ``sq_oldest_bundle`` on may be outstanding,
       so bundle numbers never alias and ``sq_oldest_bundle`` is never 64
       bundles behind." Design table: "63 bundles".
     - In the interface specification, section 4.2, and the design
       specification, section 1.
   * - F2
     - Interface 4.6 and design 3.6
     - Interface, after the second sentence: "Drained stores of one bank
       leave it in drain order." Design: "... one wait bit for each cluster
       whose input register holds a load to the same line, and is freed
       when all of them are clear."
     - The design text is in the design specification, section 3.6, as the
       F7 fix changed it: an entry whose wait bits are clear leaves the
       compare, and retained entries are freed lowest entry first. The
       interface sentence is not in the interface specification and would
       not hold as written, because entries are not freed in drain order.
   * - F3
     - Interface 4.4 and design 3.8
     - Interface: "A flush of a bundle withdraws that bundle's held response
       unless the bundle has committed." Design: "The output register keeps
       a committed bit, set by the commit of its response's bundle, and
       withdraws only an uncommitted response."
     - The design text is in the design specification, section 3.8. The
       interface sentence is not in section 4.4, and section 4.3 of the
       interface specification already limits a flush to uncommitted
       operations, held responses included.
   * - F4
     - Design 3.7, second paragraph
     - "No acknowledgement is given on the edge that applies a flush for an
       operation that the flush removes."
     - Not in the design specification. The design gives no
       acknowledgement at all on that edge.
   * - F5
     - Design 3.6, first paragraph
     - "... are discarded and picked again, and the bank issues no drain
       read in the cycle of the discard."
     - In the design specification, section 3.6: the read granted in the
       cycle of a discard is discarded with the reads in flight, so it never
       reaches the write register.
   * - F6
     - Design 3.6, second paragraph
     - "A load that waits in its input register for a queue slot gives up
       its hold, and if it held a drained store, or overlaps one in its
       settle cycle, it is answered replay with cause 6."
     - In the design specification, section 3.6, for a drained store of
       the load's line, and in the interface specification, section 4.6.
   * - 7.8
     - Interface 1
     - "... with two exceptions: a held load response of a flushed bundle is
       withdrawn (section 4.4), and a request of a flushed bundle not taken
       by the end of the flush cycle is withdrawn."
     - In the interface specification, section 1.
   * - 7.8
     - Design 3.4
     - "A store that cannot take an entry does not request its bank."
     - Not in the design specification.
   * - 7.8
     - Design 4.7
     - "The report register is loaded from the flags as they are after the
       edge."
     - Not in the design specification. The design leaves out of the
       report the flags that the same edge clears.
   * - 7.8
     - Design 3.6
     - "A wait bit clears when that cluster's input register issues or its
       load is removed by a flush. A load that issues on the edge that ends
       the settle cycle takes no wait bit, and the store is freed one edge
       later."
     - In part. The design specification, section 3.6, clears a wait bit
       on the edge after its load issues, a load that issues in the settle
       cycle included. Clearing by a flush is not stated.
   * - 7.8
     - Design 3.8
     - "The output register compares the flush input of the flush cycle
       itself, and neither holds nor takes a response of a flushed bundle
       from the next cycle on."
     - Not in the design specification. The design takes a response on
       the edge after the flush cycle and withdraws it in the next cycle,
       so ``rsp_valid`` stays low as the interface specification, section
       4.4, requires.

9. What was not checked
=======================

The models were run at the sizes of section 2 only. The following was not
checked by any run.

* Two forward reads of one owner from two banks in one cycle (section 5).
* F2 in the bank pipeline model, which needs a load held in its input
  register for longer than two clusters allow.
* Free flushes in the bank pipeline model and at three operations in the
  message model.
* Progress in the bank pipeline model beyond deadlock, and progress at
  three operations in the message model.
* The fairness of the round-robin arbiters.
* More than one line per bank, parity and poison on drain reads, replay
  records, counters, resets, BIST and the AXI4-Lite port.
* The reserve of one entry per cluster was not shown to be needed: no run
  with one entry fewer reached a deadlock at these sizes.
