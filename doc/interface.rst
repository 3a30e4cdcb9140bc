.. ===========================================================================
.. interface.rst : Cobar-MOB ports, registers and ordering outcomes
.. ===========================================================================

===================================
Cobar-MOB interface specification
===================================

1. Conventions
==============

Every link is valid/ready. A transfer takes place on a rising edge of its
clock when valid and ready are both high in the cycle before that edge. A
valid, once high, stays high with its payload unchanged until the transfer,
with two exceptions: a held load response of a flushed bundle is withdrawn
(section 4.4), and a request of a flushed bundle that is not taken by the end
of the flush cycle is withdrawn (section 4.3). Ready may depend on valid.

Bundle numbers are 6 bits and wrap at 64. The age of a bundle is its distance
from the oldest held bundle, ``(bundle - sq_oldest_bundle) mod 64``. Operations
of one bundle see memory as it was before the bundle, so "older" always means
a strictly older bundle.

Byte ``i`` of a 16-byte line is ``data[8*i+7:8*i]`` and is enabled by
``be[i]``. Address bits [5:4] select the match bank and the data-cache bank.

All ``cl``, ``dc`` and ``sq`` ports and the test ports are timed on ``clk``.
The ``s_axi`` ports and ``irq`` are timed on ``axi_clk``.

2. Ports
========

2.1 Clocks and resets
---------------------

The clocks and resets enter at the southwest corner.

============= ===== ===== ==================================================
Port          Dir   Width Description
============= ===== ===== ==================================================
clk           in    1     core clock, 1.111 ns
axi_clk       in    1     ``clk`` divided by two outside the block, rising
                          edges aligned with ``clk``
rst_n         in    1     active-low reset of the ``clk`` domain,
                          synchronous to ``clk``
axi_rst_n     in    1     active-low reset of the ``axi_clk`` domain,
                          synchronous to ``axi_clk``
============= ===== ===== ==================================================

2.2 Cluster ports
-----------------

Each cluster ``c`` (0 to 3) has the ports below, with prefix ``cl<c>_``.
Clusters 0 and 1 are on the west edge, clusters 2 and 3 on the east edge.

================ ===== ===== ===============================================
Port             Dir   Width Description
================ ===== ===== ===============================================
req_valid        in    1     operation request
req_ready        out   1     request accepted on this edge
req_store        in    1     1 for a store, 0 for a load
req_addr         in    28    byte address bits [31:4] (line address)
req_be           in    16    byte enables within the line, not all zero
req_bundle       in    6     bundle number
req_data         in    128   store data (don't care for a load)
req_payload      in    44    load payload, returned with the response
                             (don't care for a store)
rsp_valid        out   1     load response
rsp_ready        in    1     response taken on this edge
rsp_status       out   2     ``01`` no-match, ``10`` forward, ``11`` replay
rsp_data         out   128   forwarded data; valid only with status forward
rsp_payload      out   44    the load's payload, with every status
================ ===== ===== ===============================================

2.3 Data-cache ports
--------------------

Each data-cache bank ``b`` (0 to 3) has a write port with prefix ``dc<b>_``
on the north edge.

================ ===== ===== ===============================================
Port             Dir   Width Description
================ ===== ===== ===============================================
valid            out   1     store write request
ready            in    1     write accepted on this edge
addr             out   28    line address bits [31:4]; bits [5:4] equal ``b``
be               out   16    byte enables
data             out   128   store data
poison           out   1     the data failed its parity check (section 4.7)
================ ===== ===== ===============================================

2.4 Sequencer port
------------------

The sequencer port has prefix ``sq_`` and lies on the south edge.

================ ===== ===== ===============================================
Port             Dir   Width Description
================ ===== ===== ===============================================
commit_valid     in    1     commit one bundle
commit_bundle    in    6     the bundle committed; must be the oldest
                             uncommitted bundle
flush_valid      in    1     flush a bundle and every younger one
flush_bundle     in    6     the oldest bundle flushed
ack              out   4     bit ``c`` pulses once for each acknowledged
                             operation of cluster ``c``, in acceptance order
replay_valid     out   1     a replay or violation is recorded
replay_bundle    out   6     the oldest bundle with a recorded replay or
                             violation
oldest_bundle    out   6     oldest bundle held anywhere in the block
flush_done       out   1     one-cycle pulse that ends a flush
================ ===== ===== ===============================================

2.5 AXI4-Lite port
------------------

The configuration port is an AXI4-Lite slave with prefix ``s_axi_`` on
``axi_clk``, with a 12-bit byte address and 32-bit data. Protection bits are
not used and are not ports.

================ ===== ===== ===============================================
Port             Dir   Width Description
================ ===== ===== ===============================================
awvalid          in    1     write address valid
awready          out   1     write address ready
awaddr           in    12    write byte address
wvalid           in    1     write data valid
wready           out   1     write data ready
wdata            in    32    write data
wstrb            in    4     write byte strobes
bvalid           out   1     write response valid
bready           in    1     write response ready
bresp            out   2     ``00`` OKAY, ``10`` SLVERR
arvalid          in    1     read address valid
arready          out   1     read address ready
araddr           in    12    read byte address
rvalid           out   1     read data valid
rready           in    1     read data ready
rdata            out   32    read data
rresp            out   2     ``00`` OKAY, ``10`` SLVERR
================ ===== ===== ===============================================

2.6 Test and interrupt ports
----------------------------

================ ===== ===== ===============================================
Port             Dir   Width Description
================ ===== ===== ===============================================
scan_enable      in    1     scan shift enable, 0 in functional and BIST use
mbist_mode       in    1     1 selects the BIST controllers onto the macros
scan_in          in    16    scan chain inputs
scan_out         out   16    scan chain outputs, tied low in the RTL
irq              out   1     error interrupt, on ``axi_clk``
================ ===== ===== ===============================================

``scan_enable`` and ``mbist_mode`` are static in each mode: ``func`` has both
low, ``bist`` has ``mbist_mode`` high, ``shift`` has ``scan_enable`` high.
Either pin may change only while ``rst_n`` is low. The implementation
constraints time no path from them on that basis, and the testbench asserts
the rule.

3. Resets
=========

Both resets are synchronous and active low. Only control state is reset.
Macro contents and data registers are not.

=========== ============== ===================================================
Reset       Min length     Effect
=========== ============== ===================================================
rst_n       4 clk cycles   Empties the queues, match banks, pipelines, drain
                           and replay flags; the next bundle to commit and
                           the oldest held bundle become 0; BIST controllers
                           stop and their status clears; STATUS, counters and
                           the replay select clear.
axi_rst_n   2 axi_clk      Returns the AXI4-Lite slave to idle, abandons any
            cycles         transfer in progress, and returns CONFIG and
                           IRQ_ENABLE to their reset values; ``irq`` is low.
=========== ============== ===================================================

The ``clk`` domain resets its control state from a registered copy of
``rst_n``, so that state holds its reset values from the end of the second
cycle of ``rst_n``. The minimum lengths leave one ``axi_clk`` edge after that
point inside every ``rst_n`` pulse, and two ``axi_clk`` edges inside every
``axi_rst_n`` pulse, so registers that one domain reads from the other have
settled before the reset ends.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low, from the first cycle, ``cl*_req_ready``, ``cl*_rsp_valid``,
``sq_ack``, ``sq_replay_valid`` and ``sq_flush_done`` are low. ``dc*_valid``
is driven from a register and falls at the first edge of ``rst_n``, so it is
low from the second cycle. A write offered in the first cycle of the reset is
that of a committed store, and the cache may take it. ``dc*_ready`` is the
only ``clk`` input read in that cycle, and every ``clk`` input is ignored from
the second cycle on. While ``axi_rst_n`` is low, from the first cycle,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid`` and ``irq`` are low. An access may be made in the first cycle
after either reset ends.

``rst_n`` alone leaves the AXI4-Lite slave working. Reads then return the reset
values of the ``clk`` domain registers, and writes to those registers are
ignored. A write to a ``clk`` domain register is applied at the end of the
first ``clk`` cycle in which its ``s_axi_bvalid`` is high. It is ignored if
``rst_n`` is low in that cycle or in the cycle before it, and takes effect
otherwise. A write made in the first cycle after ``rst_n`` ends therefore
takes effect. ``axi_rst_n`` alone leaves the ``clk`` domain working with the
reset value of CONFIG. After a BIST pass the ``clk`` domain must be reset
before functional use.

4. Operation
============

4.1 Requests and responses
--------------------------

A cluster sends at most one operation per cycle and presents its operations
in bundle order, at most one operation of each bundle. ``req_ready`` is low
while the cluster's input register holds an operation that cannot enter its
match bank or take a queue slot in that cycle, so a cluster queue issues in
order and stops taking requests while its head waits. ``req_ready`` is high
when the input register is empty or its operation issues on that edge, and a
load that waits k cycles there is answered k cycles later.

Every accepted load gets exactly one response on its own cluster's response
port, unless its bundle is flushed first or the response is dropped (section
4.4). Responses of one cluster return in acceptance order. With no contention
the response is loaded into the output register exactly 8 cycles after the
load was accepted into the input register.

============ ================================================================
Status       Meaning
============ ================================================================
forward      The youngest older store that overlaps the load covers every
             enabled byte. ``rsp_data`` holds that store's data in those
             bytes; other bytes are don't care.
no-match     No older store still held in the block overlaps the load. The
             cluster uses the data it read from the cache when the load was
             accepted.
replay       The load must be reissued: a partial overlap, a lost read-port
             arbitration, a parity error on the forward read or the payload
             read, no match-bank entry free for it, or a drained store given
             up while the load waited for a queue slot (section 4.6). The
             load is recorded for replay.
============ ================================================================

The cluster reads the data cache for a load in the cycle in which the block
accepts the load. A cache write is visible to reads from the cycle after its
handshake.

4.2 Acknowledgement and commit
------------------------------

An operation is acknowledged on ``sq_ack[c]``:

* a store, once it has searched its bank and any violation it found is
  visible on ``sq_replay_bundle``;
* a load, once its forward or no-match response has entered the output
  register. A load answered with replay, or whose response is dropped, is
  never acknowledged.

Acknowledgements of one cluster are in acceptance order, at most one per
cycle. The sequencer commits bundles in order, one per cycle at most, and
commits a bundle only when every operation of it has been acknowledged and
``sq_replay_valid`` does not show that bundle or an older one. A commit of a
bundle other than the oldest uncommitted one is ignored and sets
STATUS.COMMIT_ERROR. A load leaves the block at commit. A committed store
stays until it has drained.

``sq_oldest_bundle`` is the older of the next bundle to commit and the oldest
bundle with a store still anywhere in the block, drained or not. At most 63
bundles from ``sq_oldest_bundle`` on may be outstanding, so bundle numbers never
alias and ``sq_oldest_bundle`` is never 64 bundles behind. After ``rst_n`` the
first bundle is 0.

4.3 Replay and flush
--------------------

Every replay response, dropped response and violation records its bundle.
``sq_replay_bundle`` shows the oldest recorded bundle. It reflects a violation
no later than the cycle in which the store that found it is acknowledged. A
replay found at the search or the read-port arbitration shows on
``sq_replay_bundle`` from the cycle before its response enters the output
register, and a parity replay, or a dropped forward or no-match response,
three cycles later.

A flush of bundle ``f`` removes every uncommitted operation whose bundle is
``f`` or younger, wherever it is: input registers, match banks, pipelines,
queues and held responses, and clears the replay records of those bundles.
Operations accepted in the flush cycle are covered. Committed stores are
never removed. ``sq_flush_done`` pulses exactly two cycles after the flush
cycle. Acknowledgements seen before the ``sq_flush_done`` cycle may belong to
flushed operations, and the sequencer discards them beyond its count of
surviving operations. Acknowledgements from the ``sq_flush_done`` cycle on
belong to surviving or reissued operations. The core must not present an
operation of a flushed bundle, nor send another flush, in the cycle after the
flush cycle. It may do so from the ``sq_flush_done`` cycle on.

4.4 Held and dropped responses
------------------------------

A response that meets a busy output register (``rsp_valid`` high and
``rsp_ready`` low in that cycle) is dropped, not acknowledged, and its bundle
is recorded for replay. A flush of a bundle withdraws that bundle's held
response: ``rsp_valid`` falls in the cycle after the flush cycle.

4.5 Forwarding and violations
-----------------------------

A load searches the stores of strictly older bundles that overlap at least
one enabled byte. Committed stores are older than every uncommitted
operation. Among stores of one bundle the highest cluster counts as
youngest. A store searches the loads of strictly younger bundles already in
its bank with overlapping bytes. Each one found is a violation, and the
oldest such bundle is recorded for replay. Whether a store finds a load that
was already answered replay is free.

4.6 Drain
---------

Committed stores drain to their cache bank oldest first; stores of one bundle
drain in cluster order. A drained store stays visible to loads accepted no
later than its handshake cycle until each of them has searched its bank. The
exception is a load of the store's line that waits in its input register for
a queue slot, either while the store is held for it or in the cycle after the
store's handshake. Such a load gives up the store and is answered replay
(cause 6 in REPLAY_RECORD), which loses no data and keeps a full queue from
deadlocking.

4.7 Parity
----------

Store data carries 8 even parity bits, one per 16-bit half-word, and the load
payload 2, one per 22 bits. They are generated when written and checked when
read. An error on a forward or payload read answers the load with replay. An
error on a drain read sends the write with ``poison`` set and sets
STATUS.DRAIN_POISON.

5. Registers
============

Registers are 32 bits wide at word-aligned byte addresses. Unlisted addresses
answer SLVERR, reads then return 0 and writes do nothing. An address that is
not word-aligned is unlisted. Bits outside the listed fields read as 0, and
writes to them are ignored. Writes to read-only fields are ignored. Byte
strobes apply to RW fields, and writes to STATUS and BIST_CONTROL ignore
them.

A read returns the values held before the edge on which its address is
transferred. It sees a write whose ``s_axi_bvalid`` rose on an earlier edge,
and not one whose ``s_axi_bvalid`` rises on the same edge.

======= ================ ===== ====== ===============================================
Offset  Name             Type  Domain Fields
======= ================ ===== ====== ===============================================
0x000   ID               RO    axi    [31:0] 0x4D4F_4201
0x004   CONFIG           RW    axi    [4:0] DRAIN_HWM, reset 24: undrained
                                      committed stores of one cluster above which
                                      the drain takes the read port first
0x008   STATUS           W1C   clk    [0] DRAIN_POISON, [1] COMMIT_ERROR,
                                      [2] BIST_DONE; sticky
0x00C   IRQ_ENABLE       RW    axi    [2:0] enables for STATUS bits, reset 0
0x010   BIST_CONTROL     W     clk    [0] START: write 1 to start a pass
0x014   BIST_STATUS      RO    clk    [0] BUSY, [1] DONE, [2] FAIL (any macro)
0x018   BIST_FAIL        RO    clk    [17:0] one bit per macro (section 6)
0x01C   BIST_CYCLES      RO    clk    [15:0] ``clk`` cycles of the last pass
0x020   REPLAY_COUNT     RO    clk    [31:0] replay and dropped responses
0x024   VIOLATION_COUNT  RO    clk    [31:0] violations found
0x028   FORWARD_COUNT    RO    clk    [31:0] forward responses
0x030   REPLAY_SELECT    RW    clk    [5:0] bundle, [9:8] cluster
0x034   REPLAY_RECORD    RO    clk    [31:0] record of the selected bundle and
                                      cluster (section 4.8 of the specification)
======= ================ ===== ====== ===============================================

``irq`` is high while any STATUS bit and its IRQ_ENABLE bit are both set.
Counters wrap. An event of an operation that a flush removes within six
cycles of it, and a violation whose loads are all removed within two cycles
of it, may or may not be counted. A write of START while BUSY is set, or
while ``mbist_mode`` is low, is ignored. A read whose address is transferred
two or more ``axi_clk`` edges after the edge on which ``s_axi_bvalid`` of the
REPLAY_SELECT write rises sees the selected record. REPLAY_RECORD is a
diagnostic: the record macros are not reset, so a field is meaningful only
for a bundle that is currently flagged and for the event that wrote it. With
DRAIN_HWM at ``BANK_DEPTH`` or above, the drain never takes the read port
first.

6. Memory BIST
==============

With ``mbist_mode`` high the wrappers give the ports of every macro to its
BIST controller, and a write of START runs March C- on all 18 macros
together. The block must be idle when BIST starts: every bundle sent has
committed and drained, so ``sq_oldest_bundle`` equals the next bundle to
commit. No request is presented while ``mbist_mode`` is high, and ``rst_n``
is asserted before functional use, because a pass leaves every macro word at
0.

6.1 Controllers
---------------

The five controllers and their macros are listed below. BIST_FAIL bit
``4*c + m`` reports macro ``m`` of cluster ``c``, where ``m`` is 0, 1, 2 for
store data A, B, C (``u_rf_data0`` to ``u_rf_data2``) and 3 for the load
payload (``u_rf_payload``). Every macro instance path ends in ``.u_macro``.

============ ================================ ================= ===== ==========
Controller   Macros                           Cell              Words BIST_FAIL
============ ================================ ================= ===== ==========
``u_mbist0`` ``u_cq0.u_rf_data0`` to          fakeregfile_32x46 32    0 to 3
             ``u_rf_data2``, ``u_rf_payload``
``u_mbist1`` the same in ``u_cq1``            fakeregfile_32x46 32    4 to 7
``u_mbist2`` the same in ``u_cq2``            fakeregfile_32x46 32    8 to 11
``u_mbist3`` the same in ``u_cq3``            fakeregfile_32x46 32    12 to 15
``u_mbist4`` ``u_replay.u_rf_record0``,       fakeregfile_64x64 64    16, 17
             ``u_replay.u_rf_record1``
============ ================================ ================= ===== ==========

Each controller runs March C- on its macros in parallel, with solid data
backgrounds over every bit of the word and every write mask bit set:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). An element
takes one cycle a word. The write of a word follows its read by one cycle, on
the write port, and one idle cycle between elements lets the last write land
before the next element reads. A controller with ``N`` words therefore runs
``6N + 5`` cycles, reads and writes every word five times, and is BUSY for
``6N + 7`` cycles, as follows.

============ ======= ============== ===============
Controller   Words   Cycles BUSY    Reads, writes
============ ======= ============== ===============
mbist0 to 3  32      199            160, 160
mbist4       64      391            320, 320
============ ======= ============== ===============

6.2 Registers in a pass
-----------------------

A pass follows the START write as below. Cycles are ``clk`` cycles, counted
from the edge on which ``s_axi_bvalid`` of the START write rises.

======== =====================================================================
Edge     Event
======== =====================================================================
0        ``s_axi_bvalid`` rises. The write is applied on edge 1 (section 3),
         unless BUSY is set or ``mbist_mode`` is low, in which case nothing
         follows.
2        BUSY set, DONE, FAIL and BIST_FAIL cleared, BIST_CYCLES set to 1.
         A read whose address transfer follows the write response sees BUSY.
2 to 393 BIST_CYCLES counts up by one each cycle.
201      ``mbist0`` to ``mbist3`` done.
393      ``mbist4`` done. BUSY clears and DONE is set, and BIST_CYCLES holds
         392, the number of cycles from edge 1 to edge 393.
394      STATUS.BIST_DONE is set. A read of BIST_STATUS whose address is
         transferred on this edge or later sees DONE, and a read of STATUS
         from edge 396 sees BIST_DONE.
======== =====================================================================

``irq`` rises one ``axi_clk`` cycle after STATUS.BIST_DONE when IRQ_ENABLE
bit 2 is set. A pass therefore takes 392 cycles, well inside the
specification's 20,000. DONE, BIST_FAIL and BIST_CYCLES hold their values
until the next START or ``rst_n``. A write of START while BUSY is set leaves
the pass undisturbed, and ``rst_n`` stops a pass and clears its status.

6.3 Failing macros
------------------

A macro fails when any bit of any read differs from the expected background.
Its controller then sets the macro's BIST_FAIL bit, which stays set for the
rest of the pass, and BIST_STATUS.FAIL reads as the OR of BIST_FAIL. The pass
always runs to its end, so every macro is tested and reported on its own bit,
and BIST_CYCLES does not depend on the result. The failing word and bit are
not reported. After a pass with one failing macro, BIST_STATUS reads 0x6 and
BIST_FAIL has that macro's bit alone. The testbench checks this with one
fault at a time: a fault in bit 13 of word 7 of ``u_cq2.u_rf_data1`` gives
BIST_FAIL 0x00200 (bit 9).

7. Outcomes where requests meet
===============================

The table gives the outcome, or states that the order is free, wherever two
requests can meet on one address or resource.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
Store and load of one bundle, any overlap   Neither sees the other: no forward, no violation.
Older store reaches the bank first          The load forwards (full cover) or replays (partial).
Younger load reaches the bank first         The store records a violation for the load's bundle.
Store and load at one bank in adjacent      Same as the arrival order above; a bank takes one
cycles                                      operation per cycle.
Two requests for one bank in one cycle      One enters (round-robin); the other waits in its
                                            input register with ``req_ready`` low.
Two forward reads of one cluster's macros   One wins (round-robin by bank); the others reply
in one cycle                                replay.
Drain read against a forward read           The forward read wins unless the owner's undrained
                                            committed stores exceed DRAIN_HWM; then the drain
                                            wins and the forward read replies replay.
Commit and flush in one cycle               Both apply; the commit is of an older bundle.
Flush against a held response               A flushed bundle's held response is withdrawn.
Flush against operations in flight          Every flushed operation is removed; no response.
New response against a held response        The new response is dropped and recorded.
Drain handshake against a waiting load      The drained store stays until the waiting load has
                                            searched its bank. A load waiting for a queue slot
                                            gives it up and replies replay (section 4.6).
Store arriving at a full bank               Waits in its input register.
Load arriving at a bank with no entry       Replies replay without taking an entry.
for it
AXI4-Lite write and read to one register    Independent channels. A read sees the write only if
in one cycle                                ``s_axi_bvalid`` rose on an edge before the read's
                                            address transfer (section 5).
AXI4-Lite write address and data            Either order; the write happens when both are held.
START while BUSY                            Ignored.
=========================================== =====================================================
