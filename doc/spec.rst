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
flat ASAP7 block with 18 register-file macros, a 900 MHz core clock, at-speed
memory BIST and full scan. The ports, registers and outcomes seen at the ports
are given in the interface specification.

The sizing parameter is ``BANK_DEPTH`` (D, 20 to 32): the entries of each match
bank and the slots of each cluster queue. The window holds ``4*D`` operations.

2. Units
========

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
cells          mob_clock_gate, many   ICG wrapper, two-flop synchronizer
               mob_sync
============== =============== ====== =============================================

3. Pipeline
===========

3.1 Load forwarding loop
------------------------

The loop is 8 cycles from the edge that accepts a load into its input register
(e0) to the edge that loads its response into the output register (e8), when
nothing contends. Every load takes the same 8 stages whatever its status, so
responses of one cluster stay in order.

===== ======================= =============== ===============================================
Edge  Register                Place           Work in the cycle before the edge
===== ======================= =============== ===============================================
e0    input register          requester edge  port to register
e1    bank request, entry     centre          crossbar, round-robin arbitration, free-entry
                                              pick, entry write; store data and load payload
                                              written to the requester's macros
e2    compare                 bank            bundle ages, tag equality, byte overlap, byte
                                              cover, older and younger masks
e3    pick 1                  bank            youngest older overlapping store (loads) or
                                              oldest younger overlapping load (stores),
                                              D to 4
e4    pick 2                  bank            4 to 1, cover test, status; read-port request
e5    owner read register     owner cluster   read-port arbitration per owner, slot number
                                              routed to the owner
e6    (macro read address)    owner cluster   BIST multiplexer; store data macros sample
e7    forward data            requester side  macro read, 138-bit data crossbar; payload
                                              macro samples
e8    output register         requester edge  parity check, payload read data, status
===== ======================= =============== ===============================================

Only e7 and e8 are 138 bits wide.

3.2 Bank entry
--------------

An operation takes a bank entry on the edge it enters the bank (e1), so a
request compares against every entry written on an earlier edge. A load
searches stores and a store searches loads, so a request never matches its own
entry.

============ ===== ==========================================================
Field        Bits  Use
============ ===== ==========================================================
valid        1     entry in use
store        1     kind
committed    1     set when the entry's bundle commits (stores only stay)
bundle       6     bundle number
tag          26    address bits [31:6]
be           16    byte enables
owner        2     cluster
slot         5     queue slot in the owner cluster
drain state  2     waiting, read issued, drained (retained)
retention    5     a wait bit per cluster and a final cycle (section 3.6)
============ ===== ==========================================================

3.3 Ages
--------

Every age in one cycle is taken from the registered oldest held bundle ``P``:
``age = (bundle - P) mod 64``. Committed entries rank older than uncommitted
ones. The pick key for "youngest" is ``{~committed, age, owner}``, so within a
bundle the highest cluster is youngest. A load picks the largest key among
older overlapping stores (age strictly less than its own, or committed). A
store picks the smallest key among younger overlapping loads (age strictly
greater). The same tree serves both with the key inverted for stores.

``P`` is the oldest of the next bundle to commit and the bundle of each
cluster queue's oldest occupied slot. A queue slot outlives its bank entry
(section 3.7), so ``P`` covers every store still in a bank, drained or not.
``P`` only moves forward and is reported on ``sq_oldest_bundle``.

3.4 Entry allocation and the reserve
------------------------------------

A bank keeps four entries for the oldest uncommitted bundle. An operation may
take an entry when more than four are free, or when any is free and its bundle
is the next bundle to commit. A store that cannot take an entry waits in its
input register. A load that cannot take one enters the pipeline without an
entry, searches nothing and is answered replay. No load ever waits for an
entry, so a bank full of retained stores cannot deadlock (a load waiting for
an entry would hold every retained store).

3.5 Response status
-------------------

At e4 a load has its status: replay if it had no entry or its pick is a
partial cover, forward if the picked store covers every enabled byte, and
no-match if nothing overlapped. A forward needs the owner's read port at e5.
Round-robin by bank decides between forward reads of one owner, and a drain
read loses to a forward read unless the owner's undrained committed stores
exceed DRAIN_HWM. A forward that loses becomes replay. At e8 a parity error on
the forward data or payload turns the status to replay, and a busy output
register drops the response.

3.6 Drain and retention
-----------------------

Each bank picks its oldest committed store whose drain read has not been
issued (key ``{age, owner}``, smallest first) and issues its drain read to the
owner's read port. The read returns at e7-equivalent into the drain write
register with the tag and byte enables from the entry. If the write register
is still busy when data returns, that read and every later read in flight for
the bank are discarded and re-picked, so stores of one bank reach the cache in
pick order. A bank issues at most one drain read every two cycles.

On the handshake edge ``T`` the entry becomes drained and its retention bits
are set: one wait bit for each cluster whose input register holds a load for
this bank, and the final bit. A wait bit clears when that cluster's input
register issues. When all wait bits are clear the final bit clears a cycle
later, and the entry is then freed. A load accepted no later than ``T`` is
either comparing at ``T`` or waiting in its input register, so it sees the
store. Loads are never held for an entry (section 3.4), so retention always
ends.

3.7 Queue slots
---------------

Each cluster queue is a ring of D slots in acceptance order. A slot is taken
on e1 and owns word ``slot`` of its cluster's four macros. A load's slot is
released at commit. A store's slot is released 5 cycles after its bank entry
is freed, so a load that picked the store at e4 has read the macros at e6
before another store can write that word. The oldest occupied slot moves
forward over released slots. A flush moves the newest slot back to the first
flushed one.

The acknowledgement pointer walks the ring in order and emits one
acknowledgement per cycle for a slot whose operation is done (section 4.2 of
the interface specification). A flush that removes slots at or beyond the
pointer moves it back with the ring.

3.8 Commit and flush
--------------------

``sq_commit_valid`` and ``sq_flush_valid`` are registered and applied one
cycle later to every queue, bank, pipeline stage and the replay unit, all
measured from the same ``P``. Commit marks stores committed and frees loads.
Flush removes uncommitted entries whose age is at least the flushed bundle's
age. Stages e0 to e8 annul flushed operations, and the output register
withdraws a flushed held response. ``sq_flush_done`` follows one cycle later.

4. Replay unit
==============

4.1 Flags and report
--------------------

The replay unit keeps one flag per bundle in flops. A replay response, a
dropped response or a violation sets its bundle's flag. The report is the
flagged bundle of smallest age, registered. Flush clears the flags of the
flushed bundles and commit the flag of the committed bundle.

4.2 Records
-----------

Each bundle has a 128-bit record in the two 64x64 macros (word = bundle),
32 bits per cluster: macro 0 holds clusters 0 and 1, macro 1 clusters 2 and 3,
written with the write mask of the cluster's field. A record field holds
``[31]`` valid, ``[30:28]`` cause (1 partial overlap, 2 read-port conflict,
3 parity, 4 dropped response, 5 violation, 6 no entry), ``[27:26]`` the store's
cluster for a violation, ``[25:20]`` the store's bundle, ``[19:0]`` address
bits [23:4]. Each macro takes one write per cycle. When several events reach
one macro in a cycle, the one of the oldest bundle is written and the others
keep only their flags. The CSR reads a record through the read port, which
nothing else uses outside BIST.

5. Clocks and modes
===================

``clk`` is 1.111 ns. ``axi_clk`` is ``clk`` divided by two outside the block
with rising edges aligned, so paths between the two clocks are timed as
synchronous and need no synchronizer. Modes: ``func`` (both test pins low),
``bist`` (``mbist_mode`` high, the wrappers select the BIST controllers and
the functional macro inputs are not timed), ``shift`` (``scan_enable`` high,
both clocks 10 ns). The macro clocks are gated in each wrapper by the read and
write enables.

6. Memory BIST
==============

Each controller runs March C- over its macros in parallel:
up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0), with solid
data backgrounds. A read and a write of one element use the read and write
ports in one cycle, the write following the read of the previous address, so a
pass over 64 words takes about 6 x 64 cycles plus the read latency. Each macro
has its own comparator and sticky fail bit. The controllers run together, and
the pass ends when all five are done.
