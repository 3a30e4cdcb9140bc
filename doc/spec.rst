.. ===========================================================================
.. spec.rst : Cobar-MOB design specification
.. ===========================================================================

==================================
Cobar-MOB design specification
==================================

1. Design
=========

Cobar-MOB is the memory-order buffer of one media core. It takes one load or
store per cycle from each of four clusters, orders them by bundle, forwards
store data to younger loads, detects loads that ran ahead of an older store to
the same bytes, and drains committed stores to four data-cache banks. It is one
flat ASAP7 block of about 99,000 cells with 18 register-file macros, a 900 MHz
core clock, at-speed memory BIST and full scan. The ports, registers and the
outcomes seen at the ports are given in the interface specification.

The main figures of the block are listed below.

======================== ==================================================
Figure                   Value
======================== ==================================================
Core clock               900 MHz (``clk``, 1.111 ns)
AXI4-Lite clock          450 MHz (``axi_clk``, ``clk`` divided by two)
Sustained rate           4 operations per cycle without bank conflicts
Load to response         8 cycles without contention
Window                   4 x ``BANK_DEPTH`` operations, 63 bundles
Macros                   16 ``fakeregfile_32x46``, 2 ``fakeregfile_64x64``
Cells                    about 99,000 at synthesis (section 11.2)
Scan                     16 chains of at most 1,000 flops
Memory BIST              March C- on all 18 macros in one pass
======================== ==================================================

The sizing parameter is ``BANK_DEPTH`` (D, 20 to 32). It sets the entries of
each match bank and the slots of each cluster queue, so the window holds
``4*D`` operations. D is 24, two above D = 22, the least depth that sustains
four operations per cycle at every measured share of stores (section 11.5). The plan started from 32 and an early
estimate of 50,000 cells, which section 11.2 corrects.

2. Units
========

The block is built from the units below. Each module is one file.

============== =============== ====== =============================================
Unit           Module          Copies Contents
============== =============== ====== =============================================
top            cobar_mob       1      ports, unit wiring
cluster queue  mob_cq          4      input and output port registers, slot state,
                                      four 32x46 macros, owner read register,
                                      parity, acknowledgement pointer
address xbar   mob_addr_xbar   1      4x4 routing of requests to banks, round-robin
                                      bank arbitration
match bank     mob_bank        4      D entries in flops, byte-overlap compare, age
                                      pick, violation search, drain pick, retention
data xbar      mob_data_xbar   1      read-port arbitration per owner, 4x4 138-bit
                                      forward path, forward data register (e7)
drain          mob_drain       1      drain read issue, cache write registers,
                                      parity check and poison
replay unit    mob_replay      1      replay flags for 64 bundles, oldest report,
                                      records in two 64x64 macros
commit, flush  mob_seq_if      1      sequencer port, next bundle to commit,
                                      oldest held bundle, flush timing, counters,
                                      clk-domain status registers
configuration  mob_csr         1      AXI4-Lite slave and axi_clk registers
memory BIST    mob_mbist       5      March C- controller, per-macro compare
macro wrappers mob_rf_32x46,   16, 2  macro, BIST multiplexer, clock gates
               mob_rf_64x64
clock gate     mob_clock_gate  many   ICG cell wrapper
============== =============== ====== =============================================

3. Pipeline
===========

3.1 Load forwarding loop
------------------------

The loop is 8 cycles from the edge that accepts a load into its cluster's input
register (e0) to the edge that loads its response into the output register
(e8), when nothing contends. Every load takes the same 8 stages whatever its
status, so the responses of one cluster stay in order. Logic may move between
stages, but the total may not change.

The stages are planned as follows.

===== ======================= =============== ===============================================
Edge  Register                Place           Work in the cycle before the edge
===== ======================= =============== ===============================================
e0    input register, slot    requester edge  port to register; queue slot taken, store data
                                              or load payload with parity written to the
                                              requester's macros
e1    bank request            centre          crossbar, round-robin arbitration
e2    compare, entry          bank            bundle ages, tag equality, byte overlap, byte
                                              cover, older and younger masks, free-entry
                                              pick and entry write
e3    pick 1                  bank            youngest older overlapping store (loads) or
                                              oldest younger overlapping load (stores),
                                              D to 4
e4    pick 2                  bank            4 to 1, cover test, status, read-port request
e5    owner read register     owner cluster   read-port arbitration per owner, slot number
                                              routed to the owner
e6    (macro read address)    owner cluster   BIST multiplexer, store data macros sample
e7    forward data            requester side  macro read, 138-bit data crossbar, payload
                                              macro samples
e8    output register         requester edge  parity check, payload read data, status
===== ======================= =============== ===============================================

Only e7 carries the 138-bit word, because each wide stage costs about 550
flops. The e8 output register holds the 128 checked data bits with the
payload and status.

3.2 Bank entry
--------------

An operation takes its bank entry at the end of its compare (e2), written
from the e1 register, so the crossbar's grant ends at that register. The
entry of each request is therefore in place when the next request compares,
and a request compares against the entries of every request that entered the
bank before it. A load searches stores and a store searches loads, so a
request never matches its own entry.

An entry holds the fields below.

============ ===== ==========================================================
Field        Bits  Use
============ ===== ==========================================================
valid        1     entry in use
store        1     kind
committed    1     set when the entry's bundle commits (only stores stay)
bundle       6     bundle number
tag          26    address bits [31:6]
be           16    byte enables
owner        2     cluster
slot         5     queue slot in the owner cluster
drain state  2     waiting, read issued, settle, retained
retention    4     a wait bit per cluster (section 3.6)
============ ===== ==========================================================

3.3 Ages
--------

Every age in one cycle is taken from the registered oldest held bundle ``P``,
as ``age = (bundle - P) mod 64``. Committed entries rank older than uncommitted
ones. The pick key for "youngest" is ``{~committed, age, owner}``, so within a
bundle the highest cluster is youngest. A load picks the largest key among
older overlapping stores (age strictly less than its own, or committed). A
store picks the smallest key among younger overlapping loads (age strictly
greater). One tree serves both, with the key inverted for stores.

``P`` is the oldest of the next bundle to commit and the bundle of each
cluster queue's oldest occupied slot. A queue slot outlives its bank entry
(section 3.7), so ``P`` covers every store still in a bank, drained or not.
``P`` only moves forward. Each unit measures ages from its own registered
copy of ``P``, one cycle old, and ``sq_oldest_bundle`` is registered beside
those copies. The port therefore shows ``P`` one cycle after the commit and
flush unit forms it, and never a bundle younger than a copy in use.

3.4 Entry allocation and the reserve
------------------------------------

A bank keeps four entries for the oldest uncommitted bundle. An operation may
take an entry when more than four are free, or when any is free and its bundle
is the next bundle to commit. A store that cannot take an entry waits in its
input register. A load that cannot take one enters the pipeline without an
entry, searches nothing and is answered replay. No load ever waits for an
entry, so a bank full of retained stores cannot deadlock. A load waiting for
an entry would hold every retained store.

3.5 Response status
-------------------

At e4 a load has its status. It is replay if the load had no entry or its pick
is a partial cover, forward if the picked store covers every enabled byte, and
no-match if nothing overlapped. A forward needs the owner's read port at e5.
Round-robin by bank decides between forward reads of one owner. A drain read
loses to a forward read unless the owner's undrained committed stores exceed
DRAIN_HWM. A forward that loses becomes replay. At e8 a parity error on the
forward data or payload turns the status to replay, and a busy output register
drops the response.

3.6 Drain and retention
-----------------------

Each bank picks its oldest committed store whose drain read has not been
issued (key ``{age, owner}``, smallest first) and issues its drain read to the
owner's read port. The read returns at the e7-equivalent edge into the drain
write register, with the tag and byte enables from the entry. A bank holds up
to two picks in order and issues a drain read every cycle, because the drain
offers the second pick in the cycle after an issue, before the bank has been
told of it. The write register takes the next store on its handshake edge, so
each bank writes one store a cycle to its cache bank while ``dc*_ready`` stays
high. If the write register is full and not taken when the data returns, that
read and every later read in flight for the bank, the one granted in that
cycle included, are discarded and picked again, so the stores of one bank
reach the cache in pick order. A bank whose write register was refused on the
last edge issues no drain read.

On the handshake edge ``T`` the entry enters a settle cycle, in which the
drain unit compares the drained line with every cluster's input register. The
entry then holds one wait bit for each cluster whose input register holds a
load to the same line, a load that issues in the settle cycle included. A wait
bit clears on the edge after that cluster's input register issues, so the load
still finds the entry when it compares. A store with no load of its line in an
input register is freed straight after the settle cycle. The byte enables are
not compared, so a store drained while an older store of its line is retained
stays at least as long as that store. Otherwise a later load could forward a
byte of the older store that the younger one has already replaced in the
cache. A load accepted no later than ``T`` is either comparing at ``T`` or
waiting in its input register, so it sees the store. Loads are never held for
an entry (section 3.4). A load that waits in its input register for a queue
slot gives up its hold. If it held a drained store, or waits in the settle
cycle of a drained store of its line, it is answered replay with cause 6,
because that store may hold the slot the load waits for. So retention always
ends.

A retained entry whose wait bits are all clear takes no further part in the
compare. Every load that compares from then on was accepted after the cache
write of the store, so it reads the store's bytes from the cache. Retained
entries are freed one per cycle, lowest entry first, which need not be their
drain order. An entry that stayed in the compare until it is freed could
outlive a younger store of its line, and a later load would then forward the
older store's byte.

3.7 Queue slots
---------------

Each cluster queue is a ring of D slots in acceptance order. A slot is taken
on e0 and owns word ``slot`` of its cluster's four macros, which are written on
that edge. Taking the slot at e0 saves a 172-bit data stage in front of the
macros, so the input register issues only while its queue keeps a slot free
for the request behind it. A load's slot is released at commit. A store's slot
is released 4 cycles after its bank entry is freed, so a load that picked the
store at e4 has read the macros at e6 before another store can write that
word. The queue head also moves over slots released in the same cycle. The oldest occupied slot moves
forward over released slots. A flush moves the newest slot back to the first
flushed one.

The acknowledgement pointer walks the ring in order and emits one
acknowledgement per cycle for a slot whose operation is done (the interface
specification, section 4.2). When a flush removes slots at or beyond the
pointer, the pointer moves back with the ring.

3.8 Commit and flush
--------------------

Every queue, bank, the replay unit and the commit and flush unit register
``sq_commit_valid`` and ``sq_flush_valid`` themselves and apply them one cycle
later, all measured from the same ``P``. Each of them checks the commit
against its own count of the next bundle to commit, so a commit of the wrong
bundle is ignored everywhere, and only the commit and flush unit reports it.
Commit marks stores committed and frees loads. Flush removes the uncommitted
entries whose age is at least the flushed bundle's age. Stages e0 to e8 annul
flushed operations, and the output register withdraws a flushed held response.
``sq_flush_done`` follows one cycle later. The flushed age is clamped to the
next bundle to commit, so a flush never removes committed work, and no request
enters a bank in the cycle in which a flush is applied. ``P`` is registered
from the previous cycle's next bundle to commit and queue heads, so it lags by
one cycle, which only makes it older.

A held response whose load has committed is never withdrawn. Once ``P`` passes
a committed bundle, the age of that bundle wraps and would pass the flush test
of a younger flush. The output register therefore keeps a flag that is set
when the held load's bundle commits and cleared when the next response is
loaded, and a flagged response is never withdrawn.

REPLAY_COUNT counts each load answered replay or dropped once, at the output
register. FORWARD_COUNT counts forward responses that enter the output
register, and VIOLATION_COUNT counts stores that found at least one violation.
Every counter event reaches the configuration registers one cycle after it
happens.

4. Ordering and replay
======================

4.1 Bundle order
----------------

Each cluster sends its operations in bundle order, at most one of each
bundle, so a queue's acceptance order is its bundle order. The operations of
one bundle see memory as it was before the bundle. A load therefore never
forwards from, and is never flagged by, a store of its own bundle, and only
stores of strictly older bundles count as older. Stores of one bundle to the
same bytes drain in cluster order, so the highest cluster's data is written
last.

4.2 Forwarding
--------------

A load forwards from the youngest older store that overlaps it when that
store covers every byte the load enables. A partial cover is answered replay,
and the replay repeats until the older store drains. It always drains,
because it belongs to a strictly older bundle, which commits first.

4.3 Violations
--------------

A store writes its data into its own cluster's macros at e1 and enters its
bank like a load. At its compare stage it searches the younger loads with
byte overlap that are already in the bank, and each one found is a violation.
Every load in the bank was answered from a search that could not see later
arrivals, so any older store that arrives later must flag it. Only the oldest
violating bundle is recorded.

4.4 Acknowledgement and commit
------------------------------

Every operation is acknowledged to the sequencer, in order per cluster. A
store is acknowledged once it has passed its compare stage and any violation
it found is shown on ``sq_replay_bundle``. A load is acknowledged only once a
forward or no-match response is in its output register, and never for a replay
or a dropped response. The sequencer commits a bundle only when every
operation of it has been acknowledged and no replay of it or an older bundle
is reported. No load therefore commits before an older store has searched, or
with an answer that is later lost.

The sequencer commits bundles in order, and a flush removes only uncommitted
entries. A load leaves its bank and queue at commit. Committed stores drain
oldest first per cache bank, each queue in bundle order.

4.5 Flush
---------

A flush removes every uncommitted operation of the flushed bundle and
younger, wherever it is held. Its timing, and the sequencer's rules for
acknowledgements around it, are given in the interface specification,
section 4.3. ``sq_flush_done`` comes two cycles after the flush cycle, once
the acknowledgement pointers have moved back (section 3.7), so an
acknowledgement in flight for a flushed operation can never be taken for one
of a reissued operation.

4.6 Progress
------------

The block relies on four rules to keep the window moving. The reserve of
section 3.4 lets the oldest uncommitted bundle enter every bank, so it can
always be acknowledged. No load waits for an entry, so retention always ends.
A partial-overlap replay ends when the older store drains. The drain needs
only the cache banks to accept writes eventually.

4.7 Replay flags and report
---------------------------

The replay unit keeps one flag per bundle in flops. A replay response, a
dropped response or a violation sets its bundle's flag. The report is the
flagged bundle of smallest age, registered. A flush clears the flags of the
flushed bundles, and a commit clears the flag of the committed bundle.

4.8 Replay records
------------------

Each bundle has a 128-bit record in the two 64x64 macros (word = bundle), with
32 bits per cluster. Macro 0 holds clusters 0 and 1, and macro 1 holds
clusters 2 and 3. A field is written with the write mask of its cluster. A
violation is written in the field of the load's cluster.

A record field is laid out as follows.

======= ==================================================================
Bits    Content
======= ==================================================================
[31]    valid
[30:28] cause: 1 partial overlap, 2 read-port conflict, 3 parity,
        4 dropped response, 5 violation, 6 no entry
[27:26] the store's cluster, for a violation
[25:20] the store's bundle
[19:0]  address bits [23:4]
======= ==================================================================

Each macro takes one write per cycle. When several events reach one macro in a
cycle, the event of the oldest bundle is written and the others keep only
their flags. The chosen event is registered and written one cycle after its
flag is set, unless a flush or commit clears its bundle in that cycle. The CSR
reads a record through the read port, which nothing else uses outside BIST.

5. Memories
===========

Every macro is a kit two-port register file with one read and one write port,
placed behind a project wrapper that holds the BIST multiplexer and the clock
gates. The macros are used as follows.

================== =================== ===== ======================================== ============
Macro              Kit cell            Count Use                                      Size (um)
================== =================== ===== ======================================== ============
store data A, B, C fakeregfile_32x46   12    128 data and 8 parity bits per slot,     6.08 x 16.8
                                             2 columns unused
load payload       fakeregfile_32x46   4     44-bit payload and 2 parity bits         6.08 x 16.8
replay state       fakeregfile_64x64   2     one 128-bit record per bundle            8.36 x 28.0
================== =================== ===== ======================================== ============

Each queue slot owns one word in its cluster's four 32x46 macros. Those words
are always written whole, so their write masks are tied high. The kit's macro
view is typical-only, so the flow applies a 10% derate to the macros, and every
figure that rests on it is an estimate. The read output is valid 218 ps after
the read clock, and every input needs 50 ps of setup and 50 ps of hold. The
kit's own simulation models do not have the LEF's ports, so the project writes
its own models with the LEF's pins. The macro clocks are gated in each wrapper
by the read and write enables.

The 138-bit store word is ``{2'b00, parity[7:0], data[127:0]}``, with macro A
holding bits [45:0], B bits [91:46] and C bits [137:92]. The payload word is
``{parity of payload[43:22], parity of payload[21:0], payload[43:0]}``.

6. Clocks, resets and modes
===========================

The block has two clocks and two resets, listed below. All of them enter at
the southwest corner, where the core's clock spine ends.

========== ======= ============================ =====================================
Name       Kind    Value                        Notes
========== ======= ============================ =====================================
clk        clock   1.111 ns (900 MHz)           core clock
axi_clk    clock   2.222 ns (450 MHz)           ``clk`` divided by two outside the
                                                block, rising edges aligned
rst_n      reset   active low, synchronous      clears the ``clk`` domain
                   to ``clk``
axi_rst_n  reset   active low, synchronous      clears the AXI4-Lite slave and the
                   to ``axi_clk``               ``axi_clk`` registers
========== ======= ============================ =====================================

Because the rising edges of ``axi_clk`` are aligned with those of ``clk``,
paths between the two clocks are timed as synchronous and need no
synchronizer. Flops are reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only control state is reset. The minimum reset lengths and
the effect of each reset alone are given in the interface specification,
section 3.

Each unit registers ``rst_n`` in a flop of its own and resets its control
state from that copy, one cycle after ``rst_n``. The reset port then drives 77
flops, the gating of the handshake outputs and the read of the ``clk`` domain
registers, instead of every ``clk`` register, and each copy drives only its
own unit. The registers below stay on ``rst_n``. All but the last take port
inputs in the first cycle after ``rst_n``, while the copies are still
asserted, so that nothing accepted in that cycle is lost.

========================== ================== ==========================================
Registers                  Unit               Reason
========================== ================== ==========================================
input register valid       cluster queue      takes the request accepted in that cycle
slot 0 state, tail         cluster queue      the first request after reset takes slot 0
commit and flush           every unit that    take ``sq_commit_valid`` and
                           applies them       ``sq_flush_valid``
write register valid       drain              drives ``dc*_valid`` with no gate
========================== ================== ==========================================

The handshake outputs named in the interface specification, section 3, are
gated with ``rst_n`` itself, and reads of the ``clk`` domain registers return
their reset values while ``rst_n`` is low. Nothing but a cache write therefore
leaves at a port in the first cycle of the reset, before the copies take
effect. ``dc*_valid`` leaves the write register valid, which keeps the reset
port off the path to the north edge, and falls at the first edge of
``rst_n``. In the first cycle the drain unit is not yet in reset, so a write
it offers there is that of a committed store, and a handshake in that cycle
completes as in any other. The state it updates is reset one cycle later. The
control state holds its reset values from the end of the second cycle of
``rst_n``. The reserve flags of each bank reset to the values of an empty
bank, because a request accepted in the first cycle after reset is granted in
the next cycle, before the bank has computed them once.

The configuration registers of the ``clk`` domain, REPLAY_SELECT and START
included, reset from the copy. A register write reaches the ``clk`` domain in
the cycle in which its ``s_axi_bvalid`` rises, at least one ``axi_clk`` cycle
after the transfer, and is applied at the end of that cycle. A write
transferred in the first ``axi_clk`` cycle after ``rst_n`` ends therefore
arrives no earlier than the fourth ``clk`` cycle after the reset, and the copy
is released from the second. A write that arrives while ``rst_n`` is low is
dropped by a gate on ``rst_n``, and one that arrives in the first cycle after
the reset is cleared by the copy. Either way it is ignored, as the interface
specification, section 3, states.

Three modes are timed. The test ports select them and hold static values in
each mode.

====== =============== ============== ======================= ==========================================
Mode   ``scan_enable`` ``mbist_mode`` Clocks                  Timed
====== =============== ============== ======================= ==========================================
func   0               0              1.111 ns and 2.222 ns   all functional paths
bist   0               1              1.111 ns and 2.222 ns   BIST controller to macro and back at
                                                              speed, AXI4-Lite
shift  1               0              both 10 ns (100 MHz)    scan chains
====== =============== ============== ======================= ==========================================

In ``bist`` the wrappers select the BIST controllers, and the functional
macro inputs are not timed. Setup uncertainty is 33 ps and hold uncertainty
8 ps in every mode. Setup is timed at SS (0.63 V, 100 C), and hold at SS and
FF, with 5% on-chip variation. Every path into or out of a macro keeps 40 ps
of setup slack in ``func`` and ``bist``.

7. Test
=======

7.1 Scan
--------

Scan is inserted after synthesis by the project's own script, which swaps
every flop for its scan equivalent. There are 16 chains, none over 1,000
flops, stitched in placement order. The ``axi_clk`` flops form a chain of
their own, so no chain crosses clocks, and the ``clk`` flops fill the other
15. Clock gates take ``scan_enable`` on their test pin, so every flop shifts.
In the RTL, ``scan_out`` is tied low.

7.2 Memory BIST
---------------

Memory BIST runs March C- at speed on every macro and reports each macro
separately over AXI4-Lite. One controller serves each cluster's four macros
(``mbist0`` to ``mbist3``) and one serves the two replay macros (``mbist4``),
and the five run together. The map of controllers to macros and to the bits of
BIST_FAIL is given in the interface specification, section 6.

Each controller runs March C- over its macros in parallel, as
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with solid
data backgrounds. A read and a write of one element use the read and write
ports in one cycle, the write following the read of the previous address. A
pass over 64 words therefore takes about 6 x 64 cycles plus the read latency,
well inside the specification's 20,000 cycles for one pass. Each macro has its
own comparator and sticky fail bit. The pass ends when all five controllers are
done. The block must be idle when BIST starts, and a reset of the ``clk``
domain follows BIST before functional use.

8. Floorplan
============

The floorplan follows the data flow. Each cluster's pins, port registers and
four macros share one corner of the block, and its queue logic lies between
them and the centre. Clusters 0 and 2 take the north half of their edge,
clusters 1 and 3 the south half. The match banks and the crossbars fill the
centre between the macro groups, below the cache pins of the north edge, and
the drain registers lie along that edge. The replay unit and its two macros
stand in the south centre above the sequencer pins. The configuration
registers sit beside the AXI4-Lite pins near the southwest corner, where the
clocks enter.

8.1 Outline
-----------

The outline is derived in section 11.2 and fixed in the flow settings.
Positions in this section are die coordinates in um, with the origin at the
southwest corner of the die.

======== ================================== ====================================
Item     Corners (um)                       Size
======== ================================== ====================================
die      (0, 0) and (222.48, 139.05)        222.48 x 139.05 um, 30,936 um2
core     (2.16, 1.35) and (220.32, 137.70)  218.16 x 136.35 um, 505 rows of
                                            0.27 um
======== ================================== ====================================

8.2 Macro columns
-----------------

Each cluster's four macros stand in two columns of two. Every signal pin of
the kit's register files lies on the west face of the unrotated cell, so the
west column of each pair is mirrored (MY) and the east column unrotated (R0),
and the pins of both columns face one shared channel. The flow places the
columns by rule from the core outline. The outer column stands 8 um from the
core edge, which leaves rows for the port registers, and the two columns are
14 um apart. The joint between the two macros of a column lies at a quarter
of the core height for clusters 1 and 3 and at three quarters for clusters 0
and 2. Store data A and B (``u_rf_data0``, ``u_rf_data1``) form the outer
column and store data C and the load payload (``u_rf_data2``,
``u_rf_payload``) the inner one, A and C at the south end. The two replay
macros form the same kind of pair, 8 um above the south core edge, with
their channel centred on the middle of the core.

The columns are placed as follows. The figures are those of the run 16
floorplan, which applies the rule to the outline of section 8.1.

========= ====== =================== =================== ====== ===== =================
Group     Column x (um)              y (um)              Orient Pins  Macros, south
                                                                      to north
========= ====== =================== =================== ====== ===== =================
cluster 0 outer  10.160 to 16.240    86.832 to 120.432   MY     east  data0, data1
cluster 0 inner  30.240 to 36.320    86.832 to 120.432   R0     west  data2, payload
cluster 1 outer  10.160 to 16.240    18.672 to 52.272    MY     east  data0, data1
cluster 1 inner  30.240 to 36.320    18.672 to 52.272    R0     west  data2, payload
cluster 2 inner  186.160 to 192.240  86.832 to 120.432   MY     east  data2, payload
cluster 2 outer  206.240 to 212.320  86.832 to 120.432   R0     west  data0, data1
cluster 3 inner  186.160 to 192.240  18.672 to 52.272    MY     east  data2, payload
cluster 3 outer  206.240 to 212.320  18.672 to 52.272    R0     west  data0, data1
replay    west   95.880 to 104.240   9.360 to 37.360     MY     east  record0
replay    east   118.240 to 126.600  9.360 to 37.360     R0     west  record1
========= ====== =================== =================== ====== ===== =================

The channels therefore run from x 16.24 to 30.24 in clusters 0 and 1, from
192.24 to 206.24 in clusters 2 and 3, and from 104.24 to 118.24 between the
replay macros, which puts the replay channel right above the sequencer pins
(x 100.5 to 122.0). Macros are never rotated by 90 degrees, because their
pins are on M4 and would leave the track grid.

8.3 Keep-outs and layers
------------------------

Standard cells keep 2 um clear of every macro. Tapcell cuts the rows there,
so the channel keeps 9.94 um of rows between its halos and the strip between
the core edge and an outer column keeps 5.99 um. There is no other placement
blockage. The channel rows hold the BIST multiplexers, the owner read
register and the hold buffers at the pin faces (section 11.4).

The macros obstruct M1 to M4, so signals cross them on M5 to M7. Signals are
routed on M2 to M7, and M8 and M9 carry only the supply mesh. Port pins use
M4 and M6 on the west and east edges and M5 and M7 on the north and south
edges, alternating between the two layers. The position of every pin group
is given in the integration notes, section 3.

8.4 Regions
-----------

Apart from the macros and pins, the units are placed by the global placer
without region constraints, so their regions are where it put them.
Combinational cells keep no unit name after synthesis, so each unit is
represented by the cells that do, which are its registers and clock gates.
The table gives the box that holds the middle 80% of those cells (10th to
90th percentile in x and in y) in the run 16 placement.

=================== ======= ============== ============== ================================
Unit                Cells   x (um)         y (um)         Note
=================== ======= ============== ============== ================================
cluster queue 0     842     7 to 99        24 to 118      from the west edge to the centre
cluster queue 1     842     7 to 98        7 to 59
cluster queue 2     842     121 to 217     25 to 122      from the east edge to the centre
cluster queue 3     842     124 to 217     8 to 61
match bank 0        1,923   13 to 86       44 to 81       west of the centre, mid height
match bank 1        1,923   40 to 94       81 to 133      under ``dc0`` and ``dc1``
match bank 2        1,923   120 to 174     81 to 132      under ``dc2`` and ``dc3``
match bank 3        1,923   129 to 205     44 to 80       east of the centre, mid height
address crossbar    10      96 to 103      65 to 72       centre
data crossbar       561     6 to 216       62 to 121      forward registers on the
                                                          requester sides
drain               794     80 to 143      74 to 136      along the north edge
replay unit         341     82 to 140      2 to 41        around the replay macros
commit and flush    26      51 to 105      2 to 30        south centre
configuration       191     24 to 40       3 to 14        beside the AXI4-Lite pins
BIST 0              37      19 to 26       40 to 76       between the two west groups
BIST 1              37      20 to 26       29 to 33       in the channel of cluster 1
BIST 2              37      189 to 201     33 to 84       between the two east groups
BIST 3              37      196 to 201     26 to 32       in the channel of cluster 3
BIST 4              38      85 to 92       14 to 19       west of replay macro 0
=================== ======= ============== ============== ================================

The banks keep the west-to-east order of their cache pins, but only banks 1
and 2 lie under them. Banks 0 and 3 were drawn down to mid height, nearer the
cluster groups. The drain registers take the north edge under the cache
pins, as planned. The BIST controllers of clusters 0 and 2 lie south of
their macro groups rather than in their channels.

9. Clock tree
=============

The ``clk`` tree is built by script, not by the stock tree builder, because
two trees of the builder missed the insertion target by over 100 ps (run
records 12 and 13). Insertion must stay within 350 ps from the pin at SS, and skew
within 80 ps with the macro clock pins included, both measured by a project
script. Every clock pin, buffer and gate input stays within 60 ps of
transition.

The tree has the following parts, from the pin to the registers.

=============== ===================================== =======================
Part            Build                                 Cell
=============== ===================================== =======================
trunk           two buffers at most 90 um apart,      BUFx16f, SLVT
                southwest pin to the core centre
H-tree          root at the centre, then the four     BUFx16f, SLVT; the
                quadrants, and the 16 regions of      quadrant nodes BUFx24,
                54.5 x 34 um                          SLVT
repeaters       half way along every H-tree branch    BUFx16f, SLVT
                over 40 um: the root's four and the
                quadrant nodes' sixteen
taps            one or more per region of 27 x 17 um  BUFx16f, SLVT
                (8 x 8 over the core), at most 16
                sinks each, in the middle of them;
                sinks on both sides of a macro get
                a tap on each side
register gates  each synthesized clock gate cloned to ICGx5, SLVT
                at most 12 flops within 15 um, placed
                among its flops
leaf buffers    free-running flops in groups of at    BUFx4f, SLVT
                most 12 within 15 um
macro taps      at most four macro clock gates within BUFx16f, SLVT
                25 um, driven from the repeater of
                their quadrant nearest to them
macro gates     the wrapper clock gates               ICGx8DC, SLVT
=============== ===================================== =======================

The trunk and the H-tree are routed on non-default rules of minimum width
with 0.072 um of spacing on M4 to M7 (``clk_trunk`` for the port net and the
trunk, ``clk_wide`` for the nodes and repeaters), which lower their coupling.
Wider wires gain nothing at sign-off: the kit's extraction rules hold one
width a layer, and a wide wire extracts with the resistance of a
minimum-width one. Runs 26 to 29 routed the upper tree wide, and its
estimate, which divided the resistance by the width, came 39 ps early.

Every register is thereby the same number of stages from the pin: the trunk,
the root, a repeater, the quadrant node, a repeater, the region's node, a
tap, then a gate or a leaf buffer. The H-tree gives each tap region the same
wire length from the root. The repeaters keep each branch within about
45 um: in run 17, without them, the root's net (109 um) and the quarter
nodes' nets (108 um) were routed around congestion to up to 269 um and
reached 148 ps of slew, and in run 29 the quarter nets of about 122 um
without repeaters reached 122.2 ps at SS. ICGx5 loads its tap as ICGx3 does
(2.2 fF) and drives its 12 flops faster, and the 15 um split keeps each
flop's wire to its gate short. The macro gates hang two levels above the
register taps, so each macro pin is clocked about 20 to 40 ps before the
registers that drive it, which pays most of the macros' 50 ps hold and helps
the wide read stage into e7. No macro load sits on a register tap. The
global-route stage reports the tree nets whose guides run far beyond their
pins and the insertion from the global routes, so that the tree is judged
before detailed routing.

``axi_clk`` gets a small tree from the stock builder, delayed at its root by a
chain of buffers to the mean estimated arrival of the ``clk`` registers that
exchange data with it. On the minimum-width rules both trees arrive about
12 ps after their placement estimates on the global routes (run 32).

10. Power
=========

The power grid has M1 and M2 rails, M5 and M6 straps, M7 straps every 5.4 um,
and a mesh on M8 and M9 that carries the block's supply pins. M5 straps of
0.216 um every 2.7 um cross each macro's M4 supply pins. Static IR drop must stay within 3% per rail at the power that the
workload gives. Sign-off adds the specification's 1.5 mW for each 32x46 macro
and 2.5 mW for each 64x64 macro to the power that the macros' Liberty gives.
That is conservative, and the Liberty part alone is about 5 mW a macro with
free-running clocks. The wrappers therefore gate the macro clocks with their
enables, and the straps over each macro group are sized for at least 20 mW
(section 11.8).

Flops and most logic are LVT or RVT. At most 25% of the cells may be SLVT,
measured by a project script, so SLVT is given by script to clock buffers and
critical paths and is never made the first Vt.

11. Sizes and margins
=====================

The plan's estimates are kept below beside the figures that replaced them.
Cell, flop and area figures come from synthesis and placement of the revised
RTL at D = 24 (run 16), and timing and power figures from the routed run
named with them. Figures that rest on the typical-only macro model stay
estimates.

11.1 Flop budget and scan chains
--------------------------------

The ``axi_clk`` flops keep a chain of their own, so the ``clk`` flops must fit
the other 15 chains of at most 1,000. The budget is 14,700 ``clk`` flops (980 a
chain), which leaves 300 flops of slack for the chain balance. The flop count is
a hard budget per clock, counted at every synthesis.

The plan's flop estimate per unit at D = 32 is given below.

=================== ====== ============ ============
Unit                Copies Flops each   Flops
=================== ====== ============ ============
cluster queue       4      1,000        4,000
address crossbar    1      250          250
match bank          4      2,000        8,000
data crossbar       1      560          560
drain               1      750          750
replay unit         1      250          250
commit and flush    1      80           80
memory BIST         5      100          500
configuration       1      400          400 (``axi_clk``)
total                                   14,790
``clk`` flops                           14,390
=================== ====== ============ ============

The bank entry of section 3.2 has 65 bits, so the entries alone take
65 x D flops a bank, 2,080 at D = 32, which is more than the plan's 2,000 for
the whole bank. With a compare register of 3 bits an entry and about 200 flops
of bank pipeline registers, a bank takes about 68 x D + 200 flops. Each queue
adds about 10 flops of slot state per slot. With the other units at the plan's
figures, the ``clk`` flops come to about 5,900 + 312 x D.

The estimate gives the margins below against the 14,700 budget.

===== ============ ============
D     ``clk``      Margin
      flops
===== ============ ============
20    12,150       2,550
24    13,400       1,300
28    14,650       50
32    15,900       -1,200
===== ============ ============

D = 32 was therefore not expected to fit. Synthesis counted fewer flops than
the estimate: 14,347 ``clk`` flops at D = 32 and 11,947 at D = 24 on the first
complete RTL (run 01), and 12,494 at D = 24 on the frozen RTL of commit
aa15ed8 (run 44), which is 2,206 under the budget. The flop budget therefore binds at no depth in the
range, and D is set by the rate (section 11.5). The 63 ``axi_clk`` flops form
chain 15.

11.2 Cell count and outline
---------------------------

The plan estimated about 50,000 cells at D = 32 from figures per unit that
were made before the RTL existed. The first complete RTL gave about twice as
many at every depth (run 01). A hierarchical synthesis at D = 32 shows where
they are, against the plan's figure for each unit.

================== ====== =============== ===========
Unit               Copies Cells each      Plan each
================== ====== =============== ===========
match bank         4      18,424          6,500
cluster queue      4      5,762 to 5,912  3,000
data crossbar      1      5,933           1,500
drain              1      5,690           1,500
replay unit        1      5,639           1,500
configuration      1      1,036           1,500
address crossbar   1      823             1,500
================== ====== =============== ===========

The match banks hold about 74,000 of the 120,600 cells of that synthesis,
nearly three times the plan's figure for them. In that run the stock speed
script of ABC added about 20,000 cells, mostly buffers and inverters, to what
plain mapping gives. With clock gating,
the count grows by about 2,800 cells for each entry of D, from 89,289 at
D = 20 to 122,734 at D = 32 (run 01). The depth is therefore kept near the
least that sustains the rate: D = 24 (section 11.5).

At D = 24 the first revised RTL had 98,897 cells after synthesis and 106,056
instances after placement, with tap cells and repair buffers (run 16). The
frozen RTL (commit aa15ed8) has 99,735 cells after synthesis (run 44). The block's size
is therefore about 99,000 cells, and the limits allow at most 200,000.

The core is sized from the netlist with scan flops, because the scan swap
enlarges every flop. The synthesized netlist of run 16 gives the outline
below.

=============================== =============== ======================================
Item                            Area (um2)      Basis
=============================== =============== ======================================
standard cells                  12,137          98,897 cells after synthesis
scan swap                       1,229           12,397 flops as ``SDFH`` scan flops
macros, 32x46                   1,634           16 at 6.08 x 16.8 um
macros, 64x64                   468             2 at 8.36 x 28.0 um
total                           15,469
core at 52%                     29,748
core, whole rows                29,746          505 rows, 218.16 x 136.35 um
die                             30,936          222.48 x 139.05 um
limit                           31,000
=============================== =============== ======================================

The height is a whole number of 0.27 um rows, and because 1.6 rows is exactly
eight 0.054 um sites, the width falls on the site grid. Margins of five rows
and forty sites (1.35 and 2.16 um) keep the die at 1.6:1. The die is 64 um2
under the limit. The outline is fixed in the flow settings from this netlist
on, so a later netlist changes the utilization and not the outline.

The macro columns with their 2 um halos block 3,823 um2 of the core (379 um2
for each cluster column and 396 um2 for each replay macro), so the cells with
scan flops fill 51.6% of the placeable rows at synthesis. After placement the
cells and macros take 53.3% of the core (run 16). The clock tree, hold
buffers and repair come on top, and brought the first frozen RTL to 56.5%
after routing and the ECO (run 18). The frozen RTL of commit aa15ed8 starts
at 52.40% of the core with scan flops and macros (run 44).

11.3 Pins per edge
------------------

The ports of the interface specification fall on the edges as below. Track
counts are taken along the core edges on the two pin layers of each edge.

======= ================================= ====== ======== ==========
Edge    Ports                             Pins   Tracks   Used
======= ================================= ====== ======== ==========
west    ``cl0_``, ``cl1_`` (225 in,       802    4,970    16%
        176 out each)
east    ``cl2_``, ``cl3_``                802    4,970    16%
north   ``dc0_`` to ``dc3_`` (1 in,       700    7,953    9%
        174 out each)
south   ``sq_`` 32, ``s_axi_`` 106, test  177    7,953    2%
        34, ``irq``, clocks and resets 4
======= ================================= ====== ======== ==========

The west and east core edges (136.35 um) carry 2,840 M4 tracks at 0.048 um
and 2,130 M6 tracks at 0.064 um. The north and south core edges (218.16 um)
carry 4,545 M5 tracks and 3,408 M7 tracks. Each cluster puts its 401 pins on
63.4 um of its half edge, one pin every 0.158 um. Because the pins alternate
between the two layers, each layer takes one pin in about 6.6 M4 tracks or
5.0 M6 tracks. A cache group is as dense, with 175 pins on 27.2 um. The
supply straps that cross the edges take a few percent of the tracks, so every
edge keeps ample room.

11.4 Macro channel
------------------

Each cluster group is two columns of two 32x46 macros, 16.8 um tall each,
whose pins face a shared channel. The group measures as follows.

=============================== ============== =================================
Part                            Size (um)      Note
=============================== ============== =================================
column of two macros            6.08 x 33.6    pins on the channel face
channel between macro bodies    14.0           2 um halo, 10 um rows, 2 um halo
rows in the channel             9.94 x 33.6    334 um2 beside the pin faces
group with outer halos          30.16 x 37.6   1,134 um2
=============================== ============== =================================

The plan had 10 um between the macro bodies. The flow places them 14 um
apart, and the rows in the channel come to 9.94 um once they are cut to the
site grid (run 16).

A group's macros have about 230 inputs (46 write data, 5 and 5 address bits
and 2 enables each, with the write masks tied high) and 184 outputs. The
channel must hold one BIST multiplexer per input (about 30 um2), the owner
read register (about 5 um2), buffers on the read data (about 20 um2) and hold
buffers. One hold buffer per input takes about 16 um2, so the channel is about
21% full. Without the early macro clock of section 9, up to five hold buffers
per input would be needed. They would take about 80 um2 and bring the channel
to about 40%. The eight cluster columns with their halos block 3,032 um2 of
the core and the replay pair a further 791 um2.

11.5 Bank depth and window
--------------------------

At four operations a cycle spread over the four banks, each bank takes one
operation a cycle. A bank therefore needs, beyond its 4 reserved entries, as
many entries as an entry lives in cycles, and a queue as many slots as a slot
lives. A load holds its entry and its slot until its commit is applied. A
store holds its bank entry until the entry is freed after retention, and its
queue slot until 4 cycles after that (section 3.7).
A queue's slots are reused in order, so a store that stays long holds up
every slot behind it. Each cycle of sequencer or cache delay lengthens every
lifetime by one cycle.

The workload run of the testbench measures the rate in four phases, one for
each share of stores: in every cycle one bundle of four operations, one from
each cluster, on four different banks, every line used once, each operation
a store with the given probability. The cache banks and the response ports
are always ready, and each bundle commits in the cycle after its last
acknowledgement. A phase counts accepted and committed operations over 3,000
cycles after 100 cycles of start, and its rate is the smaller of the two
counts over 3,000. ``make rate-depths`` runs the phases at other depths
(commit 24b066e, RTL of commit c6f1393):

===== ============ ======= ======= ======= =======
D     Window (ops) None    25%     50%     All
===== ============ ======= ======= ======= =======
20    80           4.000   3.623   3.547   4.000
21    84           4.000   3.769   3.775   4.000
22    88           4.000   4.000   4.000   4.000
23    92           4.000   4.000   4.000   4.000
24    96           4.000   4.000   4.000   4.000
28    112          4.000   4.000   4.000   4.000
32    128          4.000   4.000   4.000   4.000
===== ============ ======= ======= ======= =======

Loads alone and stores alone reach the rate at D = 20; the mixed shares need
more depth, and the phases do not show which holder binds. D = 22 is the least depth that sustains four operations a cycle at every
share measured. The RTL is built at D = 24, with a window of 96 operations,
which leaves two entries a bank and two slots a queue for the sequencer and
cache delays that the phases do not have; the delay that it covers has not
been measured. At one bundle a cycle the window holds fewer than 63 bundles,
so the 63-bundle limit does not bind at full rate.

11.6 Forwarding loop timing
---------------------------

The stage estimates below take the worst placement on the outline of section
11.2, with a west requester, a bank at the far side of the centre and an east
owner. They assume SS at 0.63 V with LVT and RVT cells: 100 ps clock to output,
35 ps setup, 40 ps a logic level and 80 ps per 100 um of buffered M5 to M7
wire. A cycle leaves 1,078 ps after the setup uncertainty, and a macro path
1,038 ps after its 40 ps slack. The macro read is 218 ps, or 240 ps with the
10% derate, and the macro clock runs 30 to 50 ps early (section 9).

===== ============================ ======== ======================================= ====== ======
Stage Path                         Wire     Logic                                   Delay  Margin
                                   (um)                                             (ps)   (ps)
===== ============================ ======== ======================================= ====== ======
e1    input register to bank 3     170      arbitration and 4:1 select (6 levels),  631    447
                                            entry write fanout (3 levels)
e2    request to D entries         60       fanout (4 levels), age and compare      743    335
                                            (8 levels), merge (2 levels)
e3    pick 1                       30       8-way key pick (11 levels)              599    479
e4    pick 2                       20       4-way pick (9 levels), cover and        631    447
                                            status (3 levels)
e5    bank 0 to owner cluster 3    155      arbitration (7 levels), slot select     619    459
                                            (2 levels)
e6    owner register to macro      15       BIST multiplexer, buffer, macro setup,  292    746
                                            50 ps early macro clock
e7    owner 3 macros to cluster 0  180      macro read less 30 ps, owner select     469    569
                                            (2 levels)
e8    payload macro to output      15       macro read less 30 ps, parity of 23     627    411
                                            bits (5 XOR levels at 50 ps), status
                                            (3 levels)
===== ============================ ======== ======================================= ====== ======

The margins must also absorb the clock skew (up to 80 ps) and the 5% on-chip
variation. The compare stage (e2) and the payload path into e8 have the least
margin. The e6, e7 and e8 figures rest on the typical-only macro model.

The estimates were made on the planned core of 181.44 x 113.40 um. The
frozen core of section 11.2 is 20% longer on each side, so the wire terms
grow by that share. The routed slack is given in the run records. Run 18
met setup at SS with 0.6 ps to spare, after an ECO that took the routed
database from -42.9 ps.

11.7 Clock insertion
--------------------

The trunk runs about 176 um from the southwest pin to the centre of the core,
and the H-tree wire reaches about 164 um further to the farthest tap (88, 44
and 32 um by stage in the table below). The tree clocks 12,494 ``clk`` flops
and 36 macro clock pins of 25 fF.

The stage budget below sums to 340 ps, 10 ps inside the limit for the
spread between the global routes and the routed wires. Beside it stand the
estimate of the tree of section 9 from its global routes on run 29's
placement at SS, with each wire's resistance at the minimum width as
extracted (run 32, variant F), and the routed tree of run 36, extracted, at
SS (``make clock-stages`` on run 36's final database). Delays count from the
clock edge at the port, with the port's driving cell, to the latest input of
each stage.

================================ ========= ============ ========== ==========
Stage                            Wire (um) Budget (ps)  Estimate   Routed
================================ ========= ============ ========== ==========
port to first trunk buffer       2         10           10.6       9.6
trunk, two stages                174       85           82.1       70.6
root and repeater to quadrants   88        75           77.3       70.8
quadrant node and repeater to    44        65           65.1       62.4
the 16 regions
region node to the taps          32        40           36.5       36.2
tap to gate or leaf buffer       18        35           33.7       32.3
gate or leaf to the flop         8         30           32.5       29.1
total to the farthest flop                 340          337.8      311.0
limit                                      350
================================ ========= ============ ========== ==========

Routed, the tree arrives 26.8 ps inside its estimate, 11.5 ps of it on the
trunk and 6.5 ps on the root's branches; why the global-route estimate is
pessimistic for this tree was not read. Earlier trees came up to 39 ps
late. Its skew is 56.6 ps with the macro pins (``check-clock-tree``, run
37), against 58.6 ps estimated.

The trunk alone takes a quarter of the limit, because the pin sits at the
southwest corner and the sinks are centred. Each buffer stage costs 21 to
31 ps, and the wire of the trunk and the H-tree (18 to 19 ohm/um on M4 and
M5, where the global router put it, against 12 ohm/um on M6 and M7) the
rest. The macro pins arrive about 20 to 40 ps before the registers and the
80 ps skew includes them, so the registers themselves must stay within
about 45 ps of each other; the estimate gives 58.6 ps of skew with the macro
pins, and the routed tree of run 37 56.6 ps, with the flops within 46.8 ps
of each other. The tree adds about 2,000 SLVT cells (buffers and split gates), about
2% of the cells, well inside the 25% SLVT limit.

Runs 17 to 29 kept a level for the west and east halves and, up to run 25,
three trunk stages. Their routed trees arrived at 353.9 to 430.4 ps, and their
estimates came 39 ps (run 29, global routes) to 53.5 ps (run 18, placement) early, from
detours through the crowded middle band (up to 3.45 times a net's length in
run 17) and, in runs 26 to 29, from wide wires whose resistance the
extraction does not lower (section 9).

After routing, the ECO may clock a register later whose failing setup path
starts at an input port, by a ``BUFx2`` ahead of its clock pin, where every
path that the register starts keeps 20 ps beyond the delay
(``flow/eco_paths.tcl``). Such a register clocks nearer the mean arrival
that the port budgets count from. In run 46 four such buffers delay
``e4_flushed`` and the seven flush key registers of bank 3, and
``e4_flushed`` becomes the latest flop at 313.8 ps, which sets the skew of
61.8 ps with the macro pins (``check-clock-tree``).

The figures measured on the routed trees are given in the integration notes,
section 4, and in the run records.

11.8 Macro power and IR drop
----------------------------

The macros' Liberty gives 1.345 pJ on every edge of both clock pins and
129 uW of leakage. With free-running clocks that is about 5 mW a macro. With
the clocks gated by their enables, a 32x46 macro clocks on about half the
cycles at the sustained rate, while the replay macros clock only on replay
events.

The macro power for the IR check is estimated as below, in mW a macro and in
mW for all 18.

============ ===== ============= ============= ============= =============
Macro        Count Specification Liberty,      Liberty,      Sign-off,
                                 free-running  gated (est.)  gated (est.)
============ ===== ============= ============= ============= =============
32x46        16    1.5           4.97          2.8           4.3
64x64        2     2.5           4.97          0.2           2.7
all 18             29            89            45            74
============ ===== ============= ============= ============= =============

A cluster group of four macros then draws about 17 mW, against the 20 mW for
which its straps are sized, where free-running clocks would draw about 26 mW.
The IR limit is 3% of the supply on each rail, 21 mV at the typical 0.70 V.
The logic power comes from the workload run, and the drop is checked by
sign-off on the routed grid. The Liberty figures rest on the typical-only macro
model and are estimates.

Run 12 gave 65.3 mW for the 18 macros at the workload's activity, the
specification's allowance included. On the frozen outline with M7 links every
10.8 um, run 17 dropped 27.1 mV (3.87%) on VDD at a payload register file.
With the links every 5.4 um and 0.216 um straps over the macros (section
10), run 18 dropped 15.2 mV (2.16%) on VDD and 11.8 mV (1.69%) on VSS at
97.8 mW. These figures rest on the typical-only macro model and are
estimates. The grid and the figures by mode are given in the
integration notes, section 7.

11.9 Repair margins
-------------------

Every repair before routing works on estimated wires, and the ECO on the
extraction of the routed block. Each stage repairs with a margin that covers
the gap between its own view and the next stage's, measured on run 24's
databases (run 27 record, section 1). The estimates use wire RC fitted per
layer to that extraction (``flow/set_rc.tcl``).

==================== ============ ============ ===========================
Stage                Setup (ps)   Hold (ps)    Covers
==================== ============ ============ ===========================
placement            0            --           timing-driven placement
                                               only
tree stage           0            12           the tree's routed wires
global route         10           12           global routes against
                                               extraction, down to the
                                               99th percentile
ECO, each round      5            3            changed nets, estimated
                                               until the next round
==================== ============ ============ ===========================

Data slew is repaired with 30% margin before routing and 20% in the ECO,
because pins over 200 ps of slew read up to 1.44 times worse once extracted
(run 12). The ECO extracts the routed database, repairs it, and routes
only the nets that the repairs changed, the nets of the cells within 2 um of
a change and the nets whose wire ends at a pin with a patch under 36 nm,
while every other net keeps its wires. Where that routing fails or leaves
violations every net is routed again, and a second round then extracts and
repairs the result. The database that the last round routed is extracted
and timed once more before it is finished. The router's first pass sweeps
the whole die however few nets it routes (19.5 minutes on eight threads in
run 28, against 20.5 in a full route), so a round that routed only its
changes is not followed by a second repair.

12. RTL freeze
==============

The RTL was first frozen at commit f57a7bf. It was revised once after that,
for three reasons: the ordering findings F2 and F3 failed their directed cases
(design review, section 4), a further finding F7 failed its case after the F2
fix, and placement missed the aim of 5% of the period on the reset's fanout
and on the cache-port valid outputs. The revision pipelines the bank entry and
the commit check, gives each unit a registered copy of ``rst_n``, drives
``dc*_valid`` from registers and fixes F2, F3 and F7.

It was revised a second time, at commit c6f1393, for two failing tests of the
testbench: ``directed_flush``, in which a flush names the committed bundle that
``sq_oldest_bundle`` shows while the block still holds it, and the workload
run's rate phases, in which stores at 25%, 50% and all of the operations held
the rate below four operations a cycle. The revision measures the flush key in
each unit from the oldest bundle that the port shows and raises it to the next
bundle to commit (section 3.8), and lets a bank issue a drain read every cycle
(section 3.6).

Placed, that revision missed setup by up to 212 ps on paths from
``dc*_ready`` to each bank's drain pick and from ``sq_flush_bundle`` to the
flush keys (run 38). Commits 1c6035e and aa15ed8 change the structure of
those paths and nothing else, and are proved equal to c6f1393 at every
output. The eight drain classes are searched without the named store, which
joins its own class only while it is not being taken, and every register
that the classes feed selects on ``named_taking`` last. Each flush key is
chosen between the key of the named bundle and the key of the next bundle to
commit, both formed beside the test that chooses, and loads in every cycle.
The comparisons with the port's bundle keep their two-bit groups as wires,
because synthesis, which sees no input delay, builds them otherwise as
ripple chains. The change adds 73 um2 to the synthesized cells, and the
starting utilization is 52.40% (section 11.2). The RTL is frozen at the
content of commit aa15ed8. A later RTL change needs a reason from a sign-off
report, a review finding or a failing test, and names it in its commit.

The layout of that RTL is run 46, signed off in ``func``, ``bist`` and
``shift``: setup at SS is met by 0.3 ps and hold at FF by 3.4 ps. The paths
from ``sq_flush_bundle`` into bank 3 meet timing there through the ECO's
edits after routing (section 11.7): one buffer on a 47.5 um wire ahead of
``e4_flushed``, and a later clock for that register and the bank's flush
key registers.
