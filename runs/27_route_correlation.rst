.. ===========================================================================
.. 27_route_correlation.rst : estimate against extraction, setup closed before routing
.. ===========================================================================

=======================================================================
Run 27: the global-route estimate against extraction, and its margins
=======================================================================

Run 24 reached the ECO 24.8 ps short of setup and 2.0 ps short of hold on
its extracted routed database. The ECO then repaired to 30 ps of setup and
15 ps of hold margin, changed 1,402 cells (894 of them hold buffers) and
routed every net again, which moved setup by 29 ps. This run measured how
far the estimates of global routing stand from the extraction of the same
netlist, set the flow's wire RC and margins from that, and ran the changed
flow from run 24's floorplan on 2026-12-27.

1. Estimate against extraction
==============================

``scripts/route_gap_paths.tcl`` wrote the worst path of every endpoint
within 60 ps of setup at SS, and within 30 ps of hold at FF, on run 24's
``5_1_grt.odb`` with the global routes' parasitics and on its
``5_3_fillcell.odb`` with the ECO's extraction of it. The netlist is the
same in both, since detailed routing changes no cell. Both sessions read
the flow constraints again once the parasitics stood, as the ECO and
sign-off do. The table gives the routed slack less the estimated one, in
ps, for the endpoints that both lists hold, by the class of the path.

==================== ===== ====== ====== ====== ====== ====== ====== ====== ======
Setup, SS            n     platform RC                 fitted RC (section 2)
-------------------- ----- --------------------------- ---------------------------
class                      mean   p5     p1     min    mean   p5     p1     min
==================== ===== ====== ====== ====== ====== ====== ====== ====== ======
macro input          54    22.8   -0.4   -3.4   -6.7   26.4   9.1    7.9    7.8
macro output         37    -5.1   -26.6  -28.6  -29.4  5.1    -8.0   -10.6  -11.9
port input           577   5.8    -6.3   -20.4  -46.2  22.3   6.3    -8.3   -18.6
port output          13    8.5    -2.9   -7.7   -8.9   18.8   4.8    3.5    3.1
register             486   -1.2   -14.6  -26.2  -31.0  9.9    -1.6   -12.0  -21.9
register, 4+ buffers 404   -1.2   -19.0  -27.0  -28.6  9.4    -5.3   -14.1  -20.4
all                  1,571 2.2    -15.3  -26.4  -46.2  13.8   -2.8   -12.6  -21.9
==================== ===== ====== ====== ====== ====== ====== ====== ====== ======

The counts are those of the platform RC; with the fitted RC 1,657
endpoints fell within both lists. Hold at FF moved far less:

==================== ====== ====== ====== ====== ====== ====== ====== ======
Hold, FF             platform RC                 fitted RC
-------------------- --------------------------- ---------------------------
class                mean   p5     p1     min    mean   p5     p1     min
==================== ====== ====== ====== ====== ====== ====== ====== ======
macro input          -0.5   -4.5   -6.6   -13.6  -1.9   -5.9   -8.0   -15.0
port input           1.8    -7.7   -10.4  -13.1  -2.0   -11.0  -14.9  -17.4
register             -0.6   -1.6   -3.1   -15.0  -0.6   -1.7   -3.3   -17.2
all (11,746)         -0.5   -1.9   -4.2   -15.0  -0.7   -2.3   -5.2   -17.4
==================== ====== ====== ====== ====== ====== ====== ====== ======

With the platform's wire values the estimate is right on average but
spreads by 11.4 ps (one standard deviation) from path to path, and one
endpoint in a hundred lost 26 ps or more once routed. The worst routed
endpoints were register paths through long wires and the macro outputs.
The gap follows the change of the data arrival (correlation -0.76), not
the clock.

A second loss lay inside the global-route stage itself. Its repair ended at
+0.0 ps, and the stock step that follows, legalization and a global route of
the changed nets, left -16.8 ps (``5_1_grt.log``).

2. Wire RC per layer
====================

``scripts/rc_layer_fit.py`` fitted resistance and capacitance per um of
each layer, and resistance per via, to the nets of run 24's ``6_final.spef``
from their wires in ``6_final.def`` (50,100 nets with at least 2 um of
wire). Resistance fits to within 0.4% on 95% of the nets, capacitance to
within 35% (median 7%), since coupling varies from net to net.

====== ========== ============ ============ ============ ============
Layer  wire (um)  R fit        R platform   C fit        C platform
                  (ohm/um)     (ohm/um)     (fF/um)      (fF/um)
====== ========== ============ ============ ============ ============
M2     121,325    29.70        46.23        0.1761       0.1845
M3     218,652    31.29        36.33        0.1640       0.1540
M4     243,521    18.01        20.31        0.2007       0.1894
M5     162,295    18.98        19.30        0.1836       0.1716
M6     175,622    11.87        11.86        0.2137       0.1761
M7     50,647     12.50        12.53        0.1837       0.1470
====== ========== ============ ============ ============ ============

The vias fit 17.6 to 17.7 ohm (V1 to V3), 12.2 ohm (V4, V5) and 8.7 ohm
(V6), against the platform's 17.2, 11.8 and 8.2 ohm. The platform gives M2
half again the resistance that extraction gives, and M6 and M7 a fifth less
capacitance. ``flow/set_rc.tcl`` sets the fitted values, and for placement
estimates their mean weighted by the routed length of each layer
(21.2 ohm/um and 0.188 fF/um, against 32.3 and 0.173). The placement, tree,
global-route and ECO stages read it after the platform's own values.

With the fitted values the global-route estimate is 13.8 ps pessimistic on
average, because its routes run longer than the detailed ones, and its
tail is halved: one endpoint in a hundred lost 12.6 ps or more, the worst
21.9 ps.

3. Buffers far from their sinks
===============================

The worst path at sign-off in run 24 runs through ``net23867`` in
``u_bank3``. Its driver, ``wire23868`` (BUFx16f), was placed by the
long-wire repair of global routing about 48 um from the centre of its 30
sinks, which lie within 23 um of each other, and the net behind the AND3
that feeds them has a second such buffer (``wire23867``, 26 sinks, 45 um
away). ``scripts/fanout_spread.tcl`` on run 24's ``5_1_grt.odb`` found the
pattern widespread: of 2,076 signal nets with at least 16 sinks, 491 have
their driver more than 20 um from the centre of the sinks.

Moving every buffer that drives 8 or more sinks spread over at most 40 um,
and stands more than 20 um from their centre, to that centre (278 buffers),
then legalizing and routing again, took setup at global route from -16.8
to -84.2 ps, because each moved buffer's input wire grew by the same
length. The moves were dropped. The margin and the fitted RC of section 4
leave such nets to the timing repair, which sees them as slower than
before.

4. Changes
==========

================================ ==========================================
File                             Change
================================ ==========================================
``flow/set_rc.tcl``              fitted layer, via and placement wire RC
``flow/config.mk``               the RC read before global placement,
                                 resizing and detailed placement
``flow/clock_prepare.tcl``       the RC read before the tree is built
``flow/global_route.tcl``        the RC, and a 10 ps setup margin for the
                                 global-route repair
``flow/global_route_repair.tcl`` a second setup and hold repair on the
                                 rerouted nets, legalization, a global
                                 route of the changes, new guides
``flow/eco.tcl``, ``eco_route``  up to two rounds on extracted parasitics,
                                 margins of 5 ps setup and 3 ps hold, the
                                 changed nets and their neighbours' nets
                                 routed alone (section 6), and every net
                                 only where that fails; the last routed
                                 database is extracted and timed once more
================================ ==========================================

The setup margin of 10 ps at global route covers the fitted estimate's tail
down to about one endpoint in a hundred, and the ECO takes the rest. The hold
margin stays at 12 ps, which covers the hold gap of every class at its
99th percentile but port inputs (-14.9 ps). Incremental global routing
around the ECO's repairs stopped with GRT-0703 on a resized cell, as
before, so the ECO still plans the changed nets with a full global route.

5. Trial from the floorplan
===========================

The changed flow ran from run 24's ``2_floorplan.odb`` in a clone of its
own: placement, the tree stage and global route on six threads, then
routing on eight. Clock tree trials shared the machine.

==================================== ============ ============
Stage figure, SS setup / FF hold     Run 24       Run 27
==================================== ============ ============
placement WNS / TNS                  -54.5 / -555 -52.6 / -597
tree stage repair, setup and hold    met, 2,170   met, 2,127
                                     hold buffers hold buffers
global-route repair, design          1,346 buf.   1,561 buf.
global-route repair, setup (its own  +0.0         +10.0
view)
after the stock reroute              -16.8        +8.1
after the second repair              --           +10.0
hold at global route                 +10.3        +11.4
hold buffers at global route         2            225
clk insertion / skew from the guides 395.4 / 88.4 391.4 / 80.5
tree pins over 60 ps                 9            4
global route overflow                0            0
==================================== ============ ============

The global-route stage took 42.6 minutes against 27.5 in run 24, 11.6 of
them in the design repair.

The tree of run 26 (variant F) was then built on this run's placement with
the changes above, on four threads, through global route:

==================================== ============ ============
Global route, SS                     Run 26 F     Run 27
==================================== ============ ============
placement                            run 24       run 27
tree estimate, insertion / skew      330.1 / 53.0 337.3 / 55.7
insertion / skew from the guides     316.7 / 48.3 314.9 / 70.4
tree pins over 60 ps                 1            3
upper nets over 1.2 times their      1            0
spanning tree
setup after the stock reroute        -2.3         -11.0
setup after the second repair        --           +10.1
hold                                 +12.0        +11.9
==================================== ============ ============

The three pins over 60 ps are the inputs of ``clk_leaf_273``,
``clk_leaf_275`` and ``clk_leaf_272`` (100.9, 99.3 and 73.2 ps), leaf
buffers at the south edge that stand 18 to 24 um (Manhattan) from their
taps. The
second repair took setup from -11.0 ps (TNS -443 ps) to +10.1 ps.

6. Routing and the ECO of the trial
===================================

Detailed routing took 94 minutes on eight threads and ended clean (36,584
violations after the first pass, 5,142 after the second, then 83, 1, 1 and
0). The ECO's first round read the extracted routed database as below.

==================================== ============ ============
ECO, first round                     Run 24       Run 27
==================================== ============ ============
routed, extracted: setup / TNS       -24.8 / -461 -23.8 / -62
failing setup endpoints              100          8
routed, extracted: hold              -2.0         +0.3
data pins over the slew limit        11           60
after the repairs: setup / hold      +23.9 / 15.0 +5.1 / +3.1
cells new, moved or resized          1,402        49
nets without wires                   2,990        113
==================================== ============ ============

The eight failing endpoints all end at the port ``dc3_poison``, which read
at least 10 ps at global route and -23.8 ps once routed.

Routing the 113 nets alone, around the kept wiring, stopped 5.8 minutes
into the router's first pass (368 violations at 40% of the die) with
DRT-1231 at ``u_bank2.entry_owner[37]/SE``, a scan-enable pin whose net no
repair had touched. Taking up that net's wires and routing again stopped at
the same pin. Taking up the nets of that flop and of the cells within 2 um
of it (51 nets) let the first pass go past it, and it then stopped at
``u_bank0.be[186]/D``, another untouched pin. Each attempt costs about
7 minutes of pin access before the first pass.

The ECO therefore took up, with the changed nets, the signal nets of every
cell within 2 um of a changed cell in its row and the rows above and below,
and started again from the first round at 08:00. The repairs were the same
(49 cells), and 825 cells beside them gave 2,019 nets to route. The first
pass stopped again at ``u_bank2.entry_owner[37]/SE``, at 40% of the die
with 3,837 violations, so the flop lies away from every change. Each stop
falls in the first pass, where the router rips up kept wires around the
violations that it reads at the changes. The ECO's full global route is not
the cause: the guides of the stopping pin's net (``net21054``, 149 guides)
and of ``net14743`` are the same before and after it. The router's pin access in the ECO found the same 4,053 pins and 511
instance patterns as in the routing stage, and both stopping pins keep
their one preferred access point on M1 through the ECO. Why the router then
finds no access point for them was not found. The neighbour rule stays, and the route around a
stopping pin is now tried twice before every net is routed again, to bound
the stage's time. The trial's ECO, finishing stage and sign-off are not part
of this record.

7. Not done
===========

- No ``make signoff`` ran these changes, and no trial reached sign-off.
- The fan-out pattern of section 3 was measured but not fixed at its
  source.
- The hold margin was not raised for port inputs, whose gap reached
  -14.9 ps at the 99th percentile.
- Incremental global routing around the ECO's repairs was not tried again
  after GRT-0703.
- The cause of DRT-1231 at kept pins was not found.
