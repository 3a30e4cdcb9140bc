.. ===========================================================================
.. integration.rst : Cobar-MOB notes for the core's top level
.. ===========================================================================

=================================
Cobar-MOB integration notes
=================================

1. Block
========

Cobar-MOB is one flat hard block per media core. It sits between the four
clusters, the sequencer and the four data-cache banks, and is configured over
AXI4-Lite. Every link is valid/ready. The ports and registers are defined in
the interface specification, and the notes below give what the core's top
level must provide around them.

2. Pins and edges
=================

Each interface has its own stretch of one edge, so that the core can abut the
block to the units it serves. The pin groups lie on the edges as follows. The
budget is the delay allowed outside the block at SS, and the block keeps the
rest of the cycle less the 33 ps setup uncertainty.

======= ========================= ======================================== ==========
Edge    Group, in order           Ports                                    Budget
======= ========================= ======================================== ==========
west    north half, then south    ``cl0_*``, then ``cl1_*``                445 ps
        half
east    north half, then south    ``cl2_*``, then ``cl3_*``                445 ps
        half
north   middle 60%, west to east, ``dc0_*``, ``dc1_*``, ``dc2_*``,         555 ps
        15% each                  ``dc3_*``
south   southwest corner          ``clk``, ``axi_clk``, ``rst_n``,
                                  ``axi_rst_n``
south   west part                 ``s_axi_*``, ``irq``                     1.1 ns on
                                                                           axi_clk
south   middle                    ``sq_*``                                 500 ps
south   east of the middle        ``scan_in``, ``scan_out``,
                                  ``scan_enable``, ``mbist_mode``
======= ========================= ======================================== ==========

West and east pins use M4 and M6, and north and south pins use M5 and M7,
alternating between the two layers along the edge. Within a group the pins are
spread evenly and kept clear of the corners and of the middle of the edge.
The position and layer of every pin are given in the pin placement list of the
hand-off (section 10), which is the pin order for the core. Signals stop at
M7, and M8 and M9 carry the block's supply mesh and supply pins.

Each cluster group has 225 inputs and 176 outputs, each cache group 1 input
and 174 outputs. The south edge carries 177 pins in all.

3. Clocks
=========

Both clocks enter at the southwest corner, where the core's clock spine ends,
and are defined as follows.

=========== =================== ==========================================
Clock       Period              Source
=========== =================== ==========================================
clk         1.111 ns (900 MHz)  core clock spine
axi_clk     2.222 ns (450 MHz)  ``clk`` divided by two outside the block
=========== =================== ==========================================

The core's divider must keep every rising edge of ``axi_clk`` aligned with a
rising edge of ``clk`` at the block's pins. The block times every path between
the two clocks as synchronous and has no synchronizer between them, so any
phase error between the two pins is lost from the slack of those paths. In the core's own
constraints, ``axi_clk`` is a clock generated from ``clk`` by division by two,
and the ``s_axi_`` ports and ``irq`` are timed against it.

The block's insertion delay from the ``clk`` pin is held to at most 350 ps at
SS, and its skew to 80 ps, so the core can balance the clusters against it.
These are targets until the first routed run measures them. The
``axi_clk`` tree is balanced to ``clk`` inside the block. In the shift mode
both clocks run at 10 ns (100 MHz).

4. Resets
=========

Both resets are active low and synchronous. Each must be driven from a
register on its own clock beside the southwest corner, and must arrive within
150 ps of the clock edge, because the resets hold the handshake outputs low in
the same cycle. Their minimum lengths and effects are as follows.

=========== ============================ ===========================================
Reset       Minimum length               Clears
=========== ============================ ===========================================
rst_n       4 ``clk`` cycles             queues, banks, pipelines, drain,
                                         replay state, BIST status, STATUS and
                                         counters of the ``clk`` domain
axi_rst_n   2 ``axi_clk`` cycles         the AXI4-Lite slave, CONFIG and IRQ_ENABLE
=========== ============================ ===========================================

At power-up both resets are asserted together and released in either order.
Either reset may also be asserted alone at any time. While a reset is low, the
ports behind it accept nothing, and an access may be made in the first cycle
after it ends. The cache ports are driven from registers, so ``dc*_valid``
falls one cycle after ``rst_n``, and a cache bank may take one write of a
committed store in the first cycle of the reset. A cache that is reset with
the block can ignore it. With only ``rst_n`` low, the AXI4-Lite slave keeps working,
reads of ``clk``-domain registers return their reset values and writes to them
are ignored. With only ``axi_rst_n`` low, the ``clk`` domain keeps working with
the reset value of CONFIG.

Note that ``rst_n`` empties the block, committed stores that have not yet
drained included. The core must therefore reset the sequencer and the caches'
view of those stores with it, or wait until the block is idle (section 8).

5. Sequencer
============

The sequencer drives commit and flush, and reads the acknowledgements, the
replay report and the oldest held bundle. It must keep the rules below.

* Bundle numbers start at 0 after ``rst_n``. No bundle may be issued 64 or
  more bundles ahead of ``sq_oldest_bundle``, so that bundle numbers never
  alias.
* Each bit of ``sq_ack`` pulses once per acknowledged operation of its
  cluster, in that cluster's acceptance order, at most once a cycle. The
  sequencer counts them per cluster.
* A bundle is committed only when every operation of it has been acknowledged
  and ``sq_replay_valid`` shows neither that bundle nor an older one. Commits
  are in bundle order, at most one a cycle, and ``sq_commit_bundle`` must be
  the oldest uncommitted bundle. Any other commit is ignored and sets
  STATUS.COMMIT_ERROR.
* When ``sq_replay_valid`` is high, the sequencer flushes from
  ``sq_replay_bundle`` and reissues that bundle and every younger one.
* A commit in the same cycle as a flush must be of a bundle older than the
  flushed one.
* ``sq_flush_done`` pulses exactly two cycles after the flush cycle.
  Acknowledgements before it may belong to flushed operations, and the
  sequencer discards those beyond its count of surviving operations. From the
  ``sq_flush_done`` cycle on, every acknowledgement belongs to a surviving or
  reissued operation.
* From the cycle after a flush until ``sq_flush_done``, the core presents no
  operation of a flushed bundle and sends no second flush.

6. Clusters
===========

Each cluster sends loads and stores on its request port and takes load
responses on its response port. It must keep the rules below.

* Operations are presented in bundle order, at most one of each bundle, and
  ``req_be`` is never all zero. A presented request stays unchanged until
  ``req_ready`` takes it.
* For a load, the cluster reads the data cache in the cycle in which the
  block accepts the load, and keeps that data until the load's response.
* A forward response carries the data of the enabled bytes in ``rsp_data``. A
  no-match response means the cache data read at acceptance is correct. A
  replay response carries no data, and the load is reissued after the flush
  that follows it. ``rsp_payload`` returns the load's payload with every status.
* Responses return in acceptance order. While ``rsp_ready`` is low, a further
  response for the cluster is dropped and its bundle replayed, so holding
  ``rsp_ready`` low costs throughput but never correctness.
* A held response of a flushed bundle is withdrawn, and ``rsp_valid`` falls in
  the cycle after the flush cycle. This is the one exception to the
  valid/ready rule.
* No operation of a flushed bundle is presented from the cycle after the flush
  until ``sq_flush_done`` (section 5).

7. Data-cache banks
===================

Each cache bank ``b`` takes the committed stores whose address bits [5:4]
equal ``b``, oldest first, on its ``dc<b>_`` port. It must keep the rules
below.

* A write must be visible to reads from the cycle after its handshake. The
  block keeps a drained store visible to loads until every load that read the
  cache before that cycle has searched its bank, and relies on this timing.
* Writes are applied in handshake order, because stores of one bank arrive in
  the order in which they must land.
* A write with ``dc<b>_poison`` set carries data that failed its parity check
  on the drain read. The write is never replayed, because its bundle has
  committed. The bank takes it like any other write, and must not let the
  enabled bytes be read later as good data. The block logs the event in
  STATUS.DRAIN_POISON, which raises ``irq`` when enabled.
* Ready may be held low for any time. The stores then wait, the banks fill and
  the window stops, so ready must return high for the core to make progress.

8. Memory BIST
==============

BIST is run in the ``bist`` mode, with ``mbist_mode`` high and ``scan_enable``
low for the whole pass and both clocks at speed. The block must be idle when
BIST starts, which holds after ``rst_n`` or once every bundle sent has
committed and ``sq_oldest_bundle`` equals the next bundle to commit.

A pass is run as follows.

1. Set ``mbist_mode`` high.
2. Write 1 to BIST_CONTROL.START. The write is ignored while BUSY is set or
   ``mbist_mode`` is low.
3. Poll BIST_STATUS until DONE is set, or enable STATUS.BIST_DONE in
   IRQ_ENABLE and wait for ``irq``.
4. Read BIST_STATUS.FAIL, BIST_FAIL and BIST_CYCLES. One pass takes fewer than
   20,000 ``clk`` cycles.
5. Set ``mbist_mode`` low and hold ``rst_n`` low for at least 4 cycles before
   functional use. The reset clears the BIST results, so they are read first.

BIST_FAIL reports each macro on its own bit, as follows. Bit ``4*c + m``
reports macro ``m`` of cluster ``c``.

=========== ============ ====================================================
BIST_FAIL   Controller   Macro
=========== ============ ====================================================
0 to 3      mbist0       cluster 0 store data A, B, C, load payload
4 to 7      mbist1       cluster 1 store data A, B, C, load payload
8 to 11     mbist2       cluster 2 store data A, B, C, load payload
12 to 15    mbist3       cluster 3 store data A, B, C, load payload
16, 17      mbist4       replay state 0 and 1
=========== ============ ====================================================

The hand-off gives the instance path of each macro against its bit.

9. Scan
=======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. None
holds more than 1,000 flops. The ``axi_clk`` flops are in a chain of their own
and the ``clk`` flops fill the other 15, so no chain crosses clocks. Shift runs
with ``scan_enable`` high, ``mbist_mode`` low and both clocks at 10 ns
(100 MHz), so loading the longest chain takes about 10 us. The clock gates
take ``scan_enable`` on their test pin, so every flop shifts. Only the shift
mode is timed.

The RTL ties ``scan_out`` low. The chains exist only in the netlist after scan
insertion, and the hand-off lists each chain with its clock and length.

10. Hand-off views
==================

The build produces the views below with ``make handoff``, under ``build/``.
The exact target names are still to be settled.

=============== ===========================================================
View            Content
=============== ===========================================================
GDS             the routed block, with the register files as empty cells,
                because the kit gives them no layout
LEF             abstract with the outline, pins, blockages to M7 and supply
                pins on M8 and M9
Liberty         timing model of the block at SS and FF
netlist         routed Verilog netlist with scan, for simulation and
                equivalence
SPEF            extracted parasitics at SS and FF
SDC             constraints for ``func``, ``bist`` and ``shift``
pin list        position and layer of every pin (the pin order)
BIST map        controller, macro instance and BIST_FAIL bit
scan chains     each chain's ports, clock and length
=============== ===========================================================

The macros have a typical-only timing view, so every timing figure of the
Liberty model that passes through a macro is an estimate.
