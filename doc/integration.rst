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
the interface specification, and these notes give what the core's top level
must provide around them.

Timing, power and the SS clock figures come from run 46, the sign-off run
of the frozen RTL (commit aa15ed8), whose ECO was that of commit 216bed5 and
whose stages up to detailed routing runs 44 and 45 built, on the frozen
outline below. Figures that name run 22, 36 or 37 are of earlier layouts,
of the RTL before the design specification's second revision, with the same
clock tree script, floorplan and grid, and are said so. Pin and macro
positions were first given from the floorplan of run 16, which the pin and
macro scripts repeat exactly. Each figure names its run. The block is
signed off (section 14).

2. Outline and keep-outs
========================

The outline is fixed. Positions in these notes are in um from the southwest
corner of the die.

============================ ==============================================
Item                         Value
============================ ==============================================
die                          222.48 x 139.05 um, 30,936 um2
core                         (2.16, 1.35) to (220.32, 137.70), 505 rows
macros                       16 ``fakeregfile_32x46``, 2 ``fakeregfile_64x64``
signal layers                M2 to M7
supply layers                M8 and M9 (pins on M9)
============================ ==============================================

Inside the block, standard cells keep 2 um clear of every macro, where the
rows are cut. There are no other placement blockages. The macros obstruct M1
to M4, and signals cross them on M5 to M7. The block uses M2 to M7 for
signals over its whole area and M8 and M9 for its supply mesh, so the core
routes no signal over the block, and on M8 and M9 only its supply meets the
block's straps (section 7). The macro columns and the regions of the units
are given in the design specification, section 8.

3. Pins
=======

Each interface has its own stretch of one edge, so that the core can abut the
block to the units it serves. The pin groups lie on the edges as follows. The
span gives the first and last pin centre along the edge, from the run 16
floorplan. The pin script places every pin by rule from the die size, so the
spans hold for the frozen outline.

=============== ===== ==================== ===== ====== ==========================================
Group           Edge  Span (um)            Pins  Layers Order
=============== ===== ==================== ===== ====== ==========================================
clocks, resets  south x 3.23 to 4.75       4     M5, M7 ``clk``, ``axi_clk``, ``rst_n``,
                                                        ``axi_rst_n``
AXI4-Lite       south x 7.21 to 55.40      107   M5, M7 ``irq``, then ``s_axi_*``
sequencer       south x 100.48 to 122.00   32    M5, M7 ``sq_*``
test            south x 145.12 to 177.49   34    M5, M7 ``mbist_mode``, ``scan_enable``,
                                                        ``scan_in[0]`` to ``[15]``,
                                                        ``scan_out[0]`` to ``[15]``
cluster 0       west  y 72.59 to 135.95    401   M4, M6 ``cl0_req_*``, then ``cl0_rsp_*``
cluster 1       west  y 3.08 to 66.44      401   M4, M6 ``cl1_req_*``, then ``cl1_rsp_*``
cluster 2       east  y 72.59 to 135.95    401   M4, M6 ``cl2_req_*``, then ``cl2_rsp_*``
cluster 3       east  y 3.08 to 66.44      401   M4, M6 ``cl3_req_*``, then ``cl3_rsp_*``
cache bank 0    north x 47.58 to 74.80     175   M5, M7 ``dc0_addr``, ``be``, ``data``,
                                                        ``poison``, ``ready``, ``valid``
cache bank 1    north x 80.94 to 108.16    175   M5, M7 the same for ``dc1_``
cache bank 2    north x 114.30 to 141.52   175   M5, M7 the same for ``dc2_``
cache bank 3    north x 147.71 to 174.92   175   M5, M7 the same for ``dc3_``
=============== ===== ==================== ===== ====== ==========================================

Within a group the pins are spread evenly, west to east on the north and
south edges and south to north on the west and east edges, in the order of
their port names with bit indices ascending. The layers alternate from pin to
pin, starting with M4 or M5. Each pin is the layer's wire width and reaches
0.2 um in from the die edge. The pin placement list of the hand-off
(section 13) gives the position and layer of every pin, and is the pin order
for the core.

The order follows the data flow inside the block:

* Each cluster's request and response pins share the half edge beside that
  cluster's four macros (y 86.8 to 120.4 for clusters 0 and 2, y 18.7 to
  52.3 for clusters 1 and 3). The input register writes store data and
  payload into those macros as it accepts a request, and the output register
  takes the payload read from them, so both ends of the forwarding loop stay
  in the cluster's own corner. Clusters 0 and 2 take the north halves. The
  data flow is the same for either choice.
* The cache pins take the middle 60% of the north edge, between the cluster
  macro groups, in bank order from the west. Each match bank drains its
  committed stores to the cache bank of the same number through the drain
  registers that lie along this edge.
* The sequencer pins lie at the middle of the south edge, below the channel
  between the two replay macros (x 104.24 to 118.24). The replay unit there
  drives ``sq_replay_valid`` and ``sq_replay_bundle``.
* The AXI4-Lite pins follow the clock pins at the southwest corner. The
  configuration registers, which hold all of the ``axi_clk`` logic, are
  placed beside them, so the paths between these pins and their registers
  stay short.
* The test pins are static in each mode except the scan data, which shifts at
  100 MHz, so they take the free stretch east of the middle.

4. Clocks
=========

Both clocks enter at the southwest corner, where the core's clock spine ends:
``clk`` at x 3.23 on M5 and ``axi_clk`` at x 3.73 on M7. They are defined as
follows.

=========== =================== ==========================================
Clock       Period              Source
=========== =================== ==========================================
clk         1.111 ns (900 MHz)  core clock spine
axi_clk     2.222 ns (450 MHz)  ``clk`` divided by two outside the block
=========== =================== ==========================================

The ``clk`` tree is built by script (specification, section 9): a trunk of
two SLVT buffers from the pin to the centre of the core, an H-tree from the
root to the four quadrants and their 16 regions with a repeater on every
branch over 40 um, 205 taps with at most four on each region node, spaced
minimum-width wires on M4 to M7 above the taps, register clock gates split
to at most 12 flops, leaf buffers for the free-running flops, and macro taps
on the quadrant repeaters, so that each macro is clocked ahead of the
registers that drive it. This lead counts in the skew. The ``axi_clk`` tree
is delayed inside the block, by a chain of 11 buffers, to the mean ``clk``
arrival at the registers that cross between them.

The table gives the measured arrivals of the rising edge from the clock pins,
in ps, on the final database of run 46 with its SPEF. The SS figures are
``check-clock-tree`` of run 46; the TT and FF figures are the same script
run with the TT and FF Liberty in place of SS on that database. Port means
and port skew are the sign-off figures of run 46. The latest flop at every
corner is ``u_bank3.e4_flushed``, which the ECO clocks later (design
specification, section 11.7).

===================================== ======================= ======================= =======================
Figure (ps)                           SS                      TT                      FF
===================================== ======================= ======================= =======================
``clk`` at flops, min, mean, max      258.5, 290.3, 313.8     206.9, 233.7, 250.6     180.5, 205.0, 220.9
``clk`` at macro clock pins           252.0, 263.6, 271.1     201.3, 211.0, 218.0     174.9, 183.9, 190.6
``clk`` at register clock gates       221.7, 265.8, 278.5     179.1, 215.6, 227.2     157.3, 190.5, 201.8
``clk`` skew, macro pins included     61.8                    49.3                    46.0
``axi_clk`` at flops, min, max        291.3, 292.9            209.9, 211.4            161.7, 163.3
``clk`` mean at port registers        268.4                   216.3                   190.0
``clk`` port skew, worst corner       27.8
===================================== ======================= ======================= =======================

The specification allows at most 350 ps of insertion and 80 ps of skew at SS.
Run 46 keeps both on ``clk``, with 36.2 ps and 18.2 ps to spare. The core's
top level balances the clusters, the cache banks and the sequencer against
the block's mean arrival at its port registers, because every port budget
counts from it (section 5).

The core's divider must keep every rising edge of ``axi_clk`` aligned with a
rising edge of ``clk`` at the block's pins. The block times every path
between the two clocks as synchronous and has no synchronizer between them,
so any phase error between the two pins is lost from the setup slack of the
paths in one direction and from the hold slack of those in the other. In run
46 at SS the 33 ``clk`` to ``axi_clk`` register pairs saw clock offsets of
0.5 to 32.9 ps, and the 97 pairs the other way -20.7 to 3.9 ps; at FF they
are -42.3 to -18.7 ps and 28.2 to 46.7 ps, because the ``axi_clk``
delay chain is cell delay and the ``clk`` tree has more wire. In the core's own
constraints, ``axi_clk`` is a clock generated from ``clk`` by division by
two, and the ``s_axi_`` ports and ``irq`` are timed against it. In the shift
mode both clocks run at 10 ns (100 MHz).

The core's divider must hold the offset of the ``axi_clk`` pin's rising edge
against that of ``clk`` within the limits below. They are the sign-off
slacks of the paths between the two clocks in ``func`` mode of run 46, the
latest full sign-off run, with its extracted parasitics (``make
clock-offset``). A late ``axi_clk`` edge takes from the hold slack of the
paths from ``clk`` and from the setup slack of the paths to ``clk``, and an
early one from the other two.

=============================== ============= =============
Figure (ps)                     SS            FF
=============================== ============= =============
``clk`` to ``axi_clk``, setup   303.4         551.6
``clk`` to ``axi_clk``, hold    54.5          54.7
``axi_clk`` to ``clk``, setup   91.9          606.0
``axi_clk`` to ``clk``, hold    124.7         14.4
``axi_clk`` late by at most     54.5          54.7
``axi_clk`` early by at most    124.7         14.4
=============================== ============= =============

The offset allowed at the pins is therefore 54.5 ps late and 14.4 ps early
over both corners.

5. Port timing
==============

Each budget is the delay allowed outside the block at SS, before an input
reaches its pin or after an output leaves it. It counts from the block's mean
clock arrival at its registers, not from the clock pin. The constraints take
as reference the port register whose arrival is nearest that mean at every
corner. The block keeps the rest of the period less the 33 ps setup
uncertainty, as follows.

=============== ================================ =========== ======= ========
Interface       Ports                            Clock       Outside Inside
                                                             (ps)    (ps)
=============== ================================ =========== ======= ========
clusters        ``cl*_``                         ``clk``     445     633
cache banks     ``dc*_``                         ``clk``     555     523
sequencer       ``sq_``                          ``clk``     500     578
AXI4-Lite       ``s_axi_``, ``irq``              ``axi_clk`` 1,100   1,089
scan            ``scan_in``, ``scan_out``        ``clk``,    500     9,467
                                                 10 ns
reset           ``rst_n``                        ``clk``     150     928
reset           ``axi_rst_n``                    ``axi_clk`` 150     2,039
=============== ================================ =========== ======= ========

The scan ports are timed in the shift mode, at 10 ns, and those of chain 15
on ``axi_clk``, because that chain holds the ``axi_clk`` flops.
``scan_enable`` and ``mbist_mode`` hold one value in every sign-off mode. The
minimum delays outside are zero, so the hold checks at the ports assume that
the core's paths to and from the block have no delay. The inputs are timed
with a ``BUFx2`` driver and the outputs with a 5 fF load.

Every register on a port path clocks within 5% of the period (55.6 ps) of the
mean arrival. Sign-off of run 46 measured 27.8 ps at SS, 23.6 ps at TT and
21.6 ps at FF on ``clk``, and under 1 ps on ``axi_clk``.

6. Resets
=========

Both resets are active low and synchronous. Each must come from a register on
its own clock beside the southwest corner (``rst_n`` at x 4.24 on M5,
``axi_rst_n`` at x 4.75 on M7) and arrive within 150 ps of the mean clock
arrival, because the resets gate the handshake outputs within the cycle.
Their minimum lengths and effects are as follows.

=========== ============================ ===========================================
Reset       Minimum length               Clears
=========== ============================ ===========================================
rst_n       4 ``clk`` cycles             queues, banks, pipelines, drain,
                                         replay state, BIST status, STATUS and
                                         counters of the ``clk`` domain
axi_rst_n   2 ``axi_clk`` cycles         the AXI4-Lite slave, CONFIG and IRQ_ENABLE
=========== ============================ ===========================================

Each unit resets its control state from its own registered copy of
``rst_n``, so that state holds its reset values from the end of the second
cycle. The minimum lengths leave an ``axi_clk`` edge after that point inside
every pulse, so the registers that one domain reads from the other settle
before the reset ends.

At power-up both resets are asserted together and released in either order.
Either reset may also be asserted alone at any time. While a reset is low, the
ports behind it accept nothing, and an access may be made in the first cycle
after it ends. The cache ports are driven from registers, so ``dc*_valid``
falls one cycle after ``rst_n``, and a cache bank may take one write of a
committed store in the first cycle of the reset. A cache that is reset with
the block can ignore it.

With only ``rst_n`` low, the AXI4-Lite slave keeps working. Reads of the
``clk`` domain registers return their reset values and writes to them are
ignored, a write of START included, and a BIST pass in progress stops. With
only ``axi_rst_n`` low, the ``clk`` domain keeps working with the reset value
of CONFIG, and any AXI4-Lite transfer in progress is abandoned.

Note that ``rst_n`` empties the block, committed stores that have not yet
drained included. The core must therefore reset the sequencer and the caches'
view of those stores with it, or wait until the block is idle (section 12).

7. Power
========

The block has one supply pair, VDD and VSS, whose pins are the M9 straps of
its mesh. Each strap is 1.6 um wide and runs the full core height, from
y 1.34 to 137.71. The 20 VDD straps are centred at x 9.56 + 10.8k
(k = 0 to 19, the last at 214.76) and the 21 VSS straps at x 4.16 + 10.8k
(k = 0 to 20, the last at 220.16), as placed in the run 16 floorplan. The
core connects its supply to these straps.

The grid under the pins is built as follows. Each pitch holds one VDD and one
VSS strap.

======== ============================== =========== ===========
Layer    Use                            Width (um)  Pitch (um)
======== ============================== =========== ===========
M1, M2   rails on the rows              0.018       0.54
M5       straps                         0.12        5.4
M5       straps over the macros         0.216       2.7
M6       straps                         0.288       5.4
M7       links from M6 to M8            0.288       5.4
M8       mesh                           1.6         10.8
M9       mesh and supply pins           1.6         10.8
======== ============================== =========== ===========

The M5 straps over the macros cross the macros' M4 supply bars every 2.7 um.
The M7 links are narrow and leave about 90% of the M7 tracks to signals.

The power of each mode is given below, at TT from sign-off of run 46.

====== ============ ========================================================
Mode   Power (mW)   Basis
====== ============ ========================================================
func   102.7        the testbench's workload run at 4 operations a cycle,
                    macros included (estimate), 11.5 of it in the clock
                    network and 66.0 in the macros; run 37, of the RTL
                    before the second revision, gave 99.7
bist   not measured every macro is clocked on about five cycles in six while
                    its controller runs, against about half the cycles in
                    the workload, so the macros draw more than in ``func``
shift  not measured both clocks at 100 MHz
====== ============ ========================================================

The macro figure is the power that the macros' typical-only Liberty gives at
the workload's activity, plus the specification's 1.5 mW for each 32x46 macro
and 2.5 mW for each 64x64 macro. It is therefore an estimate.

Static IR drop was checked on the routed grid of run 22 with the ``func``
power, from ideal supplies at the M9 pins, as follows. The grid is
unchanged since, and sign-off of run 46 reads 15.4 mV (2.20%) at worst.

====== ============== ======== ===================================
Rail   Drop           Limit    Worst point
====== ============== ======== ===================================
VDD    15.4 mV, 2.20% 3%       ``u_cq0.u_rf_payload.u_macro``
VSS    12.1 mV, 1.72% 3%       ``u_cq2.u_rf_payload.u_macro``
====== ============== ======== ===================================

Run 17, with M7 links every 10.8 um and 0.12 um straps over the macros,
dropped 27.1 mV (3.87%). The 3% limit of the specification (21 mV at
0.70 V) is the block's share, counted from its pins. The drop in the core's
grid up to those pins adds to it, so the core must budget its own part on
top of the 15.4 mV that the block takes. The drop rests on the estimated macro power and was not checked
in ``bist``.

8. Sequencer
============

The sequencer drives commit and flush, and reads the acknowledgements, the
replay report and the oldest held bundle. It must keep the rules below.

* Bundle numbers start at 0 after ``rst_n``. No bundle may be issued 63 or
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

9. Clusters
===========

Each cluster sends loads and stores on its request port and takes load
responses on its response port. It must keep the rules below.

* Operations are presented in bundle order, at most one of each bundle, and
  ``req_be`` is never all zero. A presented request stays unchanged until
  ``req_ready`` takes it, except that a request of a flushed bundle that is
  not taken by the end of the flush cycle is withdrawn.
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
  the cycle after the flush cycle. This and the withdrawn request above are
  the two exceptions to the valid/ready rule.
* No operation of a flushed bundle is presented from the cycle after the flush
  until ``sq_flush_done`` (section 8).

10. Data-cache banks
====================

Each cache bank ``b`` takes the committed stores whose address bits [5:4]
equal ``b``, oldest first, on its ``dc<b>_`` port. It must keep the rules
below.

* A write must be visible to reads from the cycle after its handshake. The
  block keeps a drained store visible to every load that read the cache
  before that cycle until the load has searched its bank, or answers the load
  replay (interface specification, section 4.6), and relies on this timing.
* Writes are applied in handshake order, because stores of one bank arrive in
  the order in which they must land.
* A write with ``dc<b>_poison`` set carries data that failed its parity check
  on the drain read. The write is never replayed, because its bundle has
  committed. The bank takes it like any other write, and must not let the
  enabled bytes be read later as good data. The block logs the event in
  STATUS.DRAIN_POISON, which raises ``irq`` when enabled.
* Ready may be held low for any time. The stores then wait, the banks fill and
  the window stops, so ready must return high for the core to make progress.

11. Scan
========

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
``axi_clk`` flops are in chain 15 and the ``clk`` flops fill the other 15, so
no chain crosses clocks. The ``clk`` flops are shared evenly among chains 0
to 14 in strips from west to east, so the lengths follow the flop count and
the order within a chain follows the placement, reordered by clock leaf once
the tree is built. Run 18 gave the chains below (runs 16 and 17 gave the
same lengths).

======================== =========== ======= =========================
Chains                   Clock       Flops   Shifted pattern
======================== =========== ======= =========================
0 to 2, 4 to 6, 8 to 10, ``clk``     822     as loaded
12, 13
3, 7, 11, 14             ``clk``     823     inverted
15                       ``axi_clk`` 63      inverted
======================== =========== ======= =========================

Every scan flop (``SDFH``) has only an inverting output, so a chain of odd
length returns its pattern inverted. Shift runs with ``scan_enable`` high,
``mbist_mode`` low and both clocks at 10 ns (100 MHz), so loading the longest
chain takes 823 cycles, 8.23 us. The clock gates take ``scan_enable`` on
their test pin, so every flop shifts. Only the shift mode is timed for scan,
and ``scan_enable`` and ``mbist_mode`` hold one value through each mode.

The RTL ties ``scan_out`` low. The chains exist only in the netlist after scan
insertion, and the hand-off lists each chain with its clock, length and
inversion for the final netlist.

12. Memory BIST
===============

BIST is run in the ``bist`` mode, with ``mbist_mode`` high and ``scan_enable``
low for the whole pass and both clocks at speed. The block must be idle when
BIST starts, which holds after ``rst_n`` or once every bundle sent has
committed and drained and ``sq_oldest_bundle`` equals the next bundle to
commit. The block does not stop requests in this mode, so the clusters and
the sequencer present nothing while ``mbist_mode`` is high. The testbench
changes ``mbist_mode`` only while ``rst_n`` is low.

12.1 Controllers and macros
---------------------------

Five controllers serve the 18 macros, one for each cluster's four macros and
one for the two replay macros. The map of controllers to macros is given
below, with each macro's position in the run 16 floorplan and the bit of
BIST_FAIL that reports it. Every macro instance path ends in ``.u_macro``,
which is left out of the table.

============ =========================== =================== ==================== ==================== ====== =========
Controller   Macro                       Cell                Lower left (um)      Upper right (um)     Orient BIST_FAIL
============ =========================== =================== ==================== ==================== ====== =========
``u_mbist0`` ``u_cq0.u_rf_data0``        fakeregfile_32x46   (10.160, 86.832)     (16.240, 103.632)    MY     0
``u_mbist0`` ``u_cq0.u_rf_data1``        fakeregfile_32x46   (10.160, 103.632)    (16.240, 120.432)    MY     1
``u_mbist0`` ``u_cq0.u_rf_data2``        fakeregfile_32x46   (30.240, 86.832)     (36.320, 103.632)    R0     2
``u_mbist0`` ``u_cq0.u_rf_payload``      fakeregfile_32x46   (30.240, 103.632)    (36.320, 120.432)    R0     3
``u_mbist1`` ``u_cq1.u_rf_data0``        fakeregfile_32x46   (10.160, 18.672)     (16.240, 35.472)     MY     4
``u_mbist1`` ``u_cq1.u_rf_data1``        fakeregfile_32x46   (10.160, 35.472)     (16.240, 52.272)     MY     5
``u_mbist1`` ``u_cq1.u_rf_data2``        fakeregfile_32x46   (30.240, 18.672)     (36.320, 35.472)     R0     6
``u_mbist1`` ``u_cq1.u_rf_payload``      fakeregfile_32x46   (30.240, 35.472)     (36.320, 52.272)     R0     7
``u_mbist2`` ``u_cq2.u_rf_data0``        fakeregfile_32x46   (206.240, 86.832)    (212.320, 103.632)   R0     8
``u_mbist2`` ``u_cq2.u_rf_data1``        fakeregfile_32x46   (206.240, 103.632)   (212.320, 120.432)   R0     9
``u_mbist2`` ``u_cq2.u_rf_data2``        fakeregfile_32x46   (186.160, 86.832)    (192.240, 103.632)   MY     10
``u_mbist2`` ``u_cq2.u_rf_payload``      fakeregfile_32x46   (186.160, 103.632)   (192.240, 120.432)   MY     11
``u_mbist3`` ``u_cq3.u_rf_data0``        fakeregfile_32x46   (206.240, 18.672)    (212.320, 35.472)    R0     12
``u_mbist3`` ``u_cq3.u_rf_data1``        fakeregfile_32x46   (206.240, 35.472)    (212.320, 52.272)    R0     13
``u_mbist3`` ``u_cq3.u_rf_data2``        fakeregfile_32x46   (186.160, 18.672)    (192.240, 35.472)    MY     14
``u_mbist3`` ``u_cq3.u_rf_payload``      fakeregfile_32x46   (186.160, 35.472)    (192.240, 52.272)    MY     15
``u_mbist4`` ``u_replay.u_rf_record0``   fakeregfile_64x64   (95.880, 9.360)      (104.240, 37.360)    MY     16
``u_mbist4`` ``u_replay.u_rf_record1``   fakeregfile_64x64   (118.240, 9.360)     (126.600, 37.360)    R0     17
============ =========================== =================== ==================== ==================== ====== =========

12.2 Procedure
--------------

A pass is run with the register accesses below, in this order. The register
fields and the timing of each step are given in the interface specification,
section 6.

1. With the block idle, hold ``rst_n`` low, set ``mbist_mode`` high, and
   release ``rst_n``.
2. To be told of the end by ``irq``, write 0x4 to IRQ_ENABLE (0x00C).
3. Write 0x1 to BIST_CONTROL (0x010). The write is ignored while BUSY is set
   or ``mbist_mode`` is low.
4. Read BIST_STATUS (0x014). A read made after the write response returns
   0x1 (BUSY).
5. Poll BIST_STATUS until it returns DONE (0x2 for a pass, 0x6 with a
   failure), or wait for ``irq``. While the pass runs it returns 0x1, or 0x5
   once a macro has failed. DONE can be read from 394 ``clk`` cycles after
   the write response of START rises.
6. Read BIST_FAIL (0x018) and BIST_CYCLES (0x01C). A full pass reads
   392 cycles, against the specification's limit of 20,000.
7. Write 0x4 to STATUS (0x008) to clear BIST_DONE, and 0x0 to IRQ_ENABLE.
8. Hold ``rst_n`` low for at least 4 ``clk`` cycles, set ``mbist_mode`` low,
   and release ``rst_n`` before functional use. The reset clears the BIST
   results, so they are read first, and it is needed because the pass leaves
   every macro word at 0.

A failing macro sets its own BIST_FAIL bit at the first read that differs
from the expected value in any bit, and the bit stays set until the next
START or ``rst_n``. The pass runs to its end whatever fails, so every macro
is reported and BIST_CYCLES is the same. BIST_STATUS.FAIL is set when any
BIST_FAIL bit is set. The failing word and bit are not reported.

The testbench checks this map with a fault in one macro at a time (``+test=
bist_fault``). At commit 252bee5, a fault in bit 13 of word 7 of
``u_cq2.u_rf_data1`` gave BIST_FAIL 0x00200 (bit 9) alone in a pass of 392
cycles. Runs with faults in ``u_cq0.u_rf_payload``, ``u_cq3.u_rf_data2``,
``u_replay.u_rf_record0`` and ``u_replay.u_rf_record1`` gave bits 3, 14, 16
and 17 alone.

13. Hand-off views
==================

``make views`` writes the views of one routed flow variant into
``build/views/<variant>/`` and reads each of them back with the tool that
the core's flow uses for it. The variant is given by ``VIEWS_VARIANT`` and is
``signoff`` by default. The abstract, the timing models and the pin list are
kept under ``views/`` as well, and each begins with a line that names the
target that wrote it. The views are listed below.

=============== ================================= =============================================
View            File                              Content
=============== ================================= =============================================
GDS             ``cobar_mob.gds``                 the routed block, with the register files as
                                                  empty cells, because the kit gives them no
                                                  layout
LEF             ``cobar_mob.lef``                 abstract with the outline, every signal pin
                                                  at its placed position on M4 to M7, M1 to M7
                                                  obstructed over the whole block, and ``VDD``
                                                  and ``VSS`` on their M8 and M9 straps
Liberty         ``cobar_mob_func_ss.lib``,        timing model in the ``func`` mode at SS and
                ``cobar_mob_func_ff.lib``,        FF, and in the ``bist`` mode at SS
                ``cobar_mob_bist_ss.lib``
netlist         ``cobar_mob.v``                   routed netlist with scan, for simulation and
                                                  equivalence, without supply pins, fillers
                                                  and taps
netlist         ``cobar_mob_pg.v``                routed netlist with supply pins and every
                                                  instance of the layout, for LVS
SPEF            ``cobar_mob_ss.spef``,            extracted parasitics at SS and FF
                ``cobar_mob_ff.spef``
SDC             ``cobar_mob_func.sdc``,           constraints of the three modes
                ``cobar_mob_bist.sdc``,
                ``cobar_mob_shift.sdc``
pin list        ``cobar_mob_pins.csv``            edge, order along the edge, interface,
                                                  direction, layer and centre of every pin
=============== ================================= =============================================

The kit has one set of extraction rules, so the SS and FF files hold the same
parasitics. Each is extracted in a session of its own.

Each timing model is written in a session with only its own corner's Liberty
loaded, because with several corners loaded the timer can give a model
another corner's clock-to-output delays. The model is built from the mode
constraints without their input drivers (``constraints/cobar_mob_views.sdc``),
because the model would otherwise count the driver of the clock pin in every
arc, and the core's timing counts that driver again.

The SDC files are written by the timing tool from the mode constraints, read
on the routed block with both corners loaded. Each port budget is therefore
given against the clock pin of one register (``-reference_pin``), the one
nearest the mean clock arrival at SS and at FF.

In the pin list, pins are numbered from the south end of the west and east
edges and from the west end of the north and south edges. Coordinates are in
micrometres from the lower left corner of the block. The supply straps are
listed as area pins.

The LEF and both netlists are read back in OpenROAD, the LEF with the kit's
technology LEF and the netlists with its cell LEFs, and the LEF pins are
compared with the pin list. The Liberty models and the SDC files are read in
OpenSTA, the SDC files on the netlist with the SS Liberty, and the GDS is
opened in KLayout. A failed read, a difference from the pin list or a warning
from OpenSTA fails ``make views``.
``make views-bad`` damages one view at a time and shows that the read-back
fails on each copy: a truncated LEF, a LEF with a moved pin and an M8
obstruction, a model with a syntax error, a model and a netlist with a
renamed pin, constraints without ``axi_clk``, and a GDS without one pin label.

The BIST map (section 12) and the scan chains (section 11) are given in
these notes, not as files of ``make views``.

The macros have a typical-only timing view, so every timing figure of the
Liberty model that passes through a macro is an estimate.

14. Not run and estimates
=========================

The block is signed off. Run 46 took the frozen RTL (commit aa15ed8) to
``SIGNOFF PASS`` in ``func``, ``bist`` and ``shift``, with setup at SS met by
0.3 ps and hold at FF by 3.4 ps, and with every register-file pin keeping
its 40 ps margin (62.8 ps at worst). The following rest on that state:

* The TT and FF clock figures of section 4 come from the project's clock
  tree script with the TT and FF Liberty and the one extracted SPEF of run
  46's final database, not from a check.
* Power was measured in ``func`` only, and IR drop with that power only. The
  ``bist`` and ``shift`` modes were not measured.
* Every figure through a macro rests on the kit's typical-only macro view,
  derated by 10%: macro path timing, macro power and the IR drop. These are
  estimates.
* Pin positions, macro positions and scan chains come from the run 16
  floorplan and placement. The chain lengths and inversions of the final
  netlist are given by the hand-off.
