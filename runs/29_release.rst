.. ===========================================================================
.. 29_release.rst : clean-checkout make signoff of commit b2bfdd6
.. ===========================================================================

==================================================
Run 29: clean-checkout ``make signoff`` of b2bfdd6
==================================================

One ``make signoff`` from a clean clone of commit b2bfdd6, with an empty
build folder, on ten threads, from 09:47 UTC on 2026-12-27. Against run 24
(commit 6274202) the commit carries the three changes of runs 26 to 28: the
wire RC fitted to run 24's extraction with a 10 ps setup margin and a second
repair at global route (``runs/27_route_correlation.rst``), the clock tree
of run 26's variant F (``runs/26_tree_grt.rst``), and an ECO that routes
only its changes, the nets beside them and the nets with short patches at a
pin (``runs/28_eco_patches.rst``). The RTL is the one frozen at commit 378e826.

The run did not end. Its ECO took two further router calls for the few
nets left at violations, each of which swept the whole die again, and at
15:02 it was stopped in the second of them, because the rest of the run
(the ECO's last timing, finishing, views, ``signoff run`` and the project's
checks, about 80 minutes in run 24) could no longer end within the
session. No sign-off ran, so this run gives no verdict.

Trials of run 30 (four threads, 10:14 to 12:25) and of run 28 (eight
threads, to 10:02) and a dry run of the CI (10:03 to 10:27) shared the
machine with it.

1. Stages
=========

The times are those of the stage logs.

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
synthesis           5           98,897 cells
floorplan           5           222.48 x 139.05 um
placement           20          WNS -52.6 ps, TNS -597 ps (run 27's figures)
clock tree          9           200 taps, 1,632 register gates, 546 leaf
                                buffers; 337.3 ps and 55.7 ps of skew on the
                                placement estimate
global route        41          no overflow; setup -11.0 ps after the stock
                                reroute, +10.1 ps after the second repair,
                                hold +11.9 ps; insertion 314.9 ps, skew
                                70.4 ps, 3 tree pins over 60 ps
detailed route      119         clean after 47 passes: 38,621, 5,286, 4,235,
                                193 violations after the first four, 3 from
                                the 18th pass to the 46th
ECO                 stopped     after 113 minutes (extraction 2,
                                repairs and their global route 20, routing
                                91 until the stop), in its third router
                                call, see section 2
=================== =========== ==============================================

2. ECO
======

The first round read the routed database with its own extraction:

=================================== ========= ========== ========= ======
Step                                Setup ps  TNS ps     Hold ps   Slews
=================================== ========= ========== ========= ======
routed, extracted                   -21.5     -73.8      -15.2     61
slew and capacitance repaired       -21.5     -62.6      -15.2     12
setup repaired                      +5.5      0.0        -15.2     12
hold repaired                       +5.5      0.0        +3.0      12
=================================== ========= ========== ========= ======

Global route had left +10.1 ps of setup and +11.9 ps of hold on its own
estimate, so the routed database stood 31.6 ps lower in setup and 27.1 ps
lower in hold (run 27, without the tree of run 26: 33.8 and 11.1 ps). The
repairs inserted 25 buffers and resized 4 cells for slew and capacitance on
35 nets, swapped 8 cells' threshold voltage and added 1 buffer for setup on
18 endpoints, and added 75 hold buffers: 113 cells new, moved or resized
(1,402 in run 24). With the 1,591 cells within 2 um of them and 91 nets with
short patches at a pin, 3,729 nets lost their wires. The router's eight
passes over them left 24,465, 1,907, 954, 135, 73, 36, 33 and 33
violations, and its final check 14, in 54.1 minutes. The 6 nets at those
14 were then taken up and routed again in a new router call, whose passes
left 321, 55, 39, 30, 29, 29, 26 and 26 violations in 29.2 minutes, and the
6 nets at those were taken up for a third call, which was stopped in its
first pass.

The passes of a call took, in minutes:

=========== ===== ===== ===== ===== ===== ===== ===== ===== ============
Call        0     1     2     3     4     5     6     7     final check
=========== ===== ===== ===== ===== ===== ===== ===== ===== ============
first       18.5  17.7  6.9   4.1   0.8   0.8   0.3   0.3   4.6
second      13.1  12.0  0.4   0.3   0.2   0.2   1.5   0.2   1.2
=========== ===== ===== ===== ===== ===== ===== ===== ===== ============

A new call sweeps the whole die in its first two passes, 25 minutes for 6
nets, while a pass with a few dozen violations takes under a minute. The
routing stage of the same run needed 47 passes, 3 violations standing from
the 18th to the 46th. The ECO's eight passes a call therefore ended its
first call too early and paid for each retry with a new sweep.

3. The routed tree
==================

After the run was stopped, ``check-clock-tree`` was run on its routed
database before the ECO (``5_3_fillcell.odb``) with the ECO's first
extraction of it (``5_4_eco_r1.spef``), at SS in ``func``:

=============================== ============ ============ ============
Figure (ps)                     Run 29,      Run 29,      Run 24,
                                global       routed,      final
                                routes       extracted
=============================== ============ ============ ============
insertion (limit 350)           314.9        353.9        392.8
skew, macro pins in (limit 80)  70.4         85.8         90.6
=============================== ============ ============ ============

The flops arrive at 284.8 to 353.9 ps (mean 319.5), the 36 macro clock pins
at 268.2 to 295.4 ps (mean 280.1) and the register gates at 238.5 to
324.6 ps. The latest flop is ``u_bank2.entry_tag[148]``, the earliest macro
pin ``u_cq1.u_rf_data2.u_macro/wclk``. ``axi_clk`` arrives at 259.0 to
262.2 ps; its pairs with ``clk`` see offsets of -49.2 to -27.4 ps one way
and 27.4 to 84.0 ps the other, over the check's 80 ps at
``u_csr.drain_hwm[1]`` to ``u_drain.issue_owner[5]``. The routed tree thus
arrives 39.0 ps after its figure from the global routes, where run 24's
tree stood within 3 ps of its own (395.4 ps at global route, 392.8 ps
final), and misses the insertion limit by 3.9 ps and the skew limit by
5.8 ps. Where those 39 ps arise, by stage, was not read; the wide rules of
this tree are its main difference from run 24's.

``check-clock-slew`` on the same database and extraction, in ``func``
only, found 47 clock-network pins over 60 ps at SS (worst 122.2 ps) and 44
at FF (worst 130.8 ps), against three at global route (worst 100.9 ps). The
worst ten at SS are the inputs of the last nodes and a macro tap on the
east quarter nets: ``clk_node_0_4_6_0`` to ``_3`` at 121.5 to 122.2 ps,
``clk_macro_tap_7`` at 108.7 ps, ``clk_node_0_4_4_0`` to ``_2`` at 106.2 to
106.8 ps and ``clk_node_0_4_2_1`` and ``_2`` at 98.3 and 98.5 ps; global
route had read those last-node inputs at 53 to 58 ps. The quarter net
``clk_node_1_4_4_net`` (a BUFx24 at (165.0, 103.4) um with 15 loads over
about 62 x 38 um) carries the wide rule and was routed with 79.5 um on M5,
37.6 um on M4, 24.2 um on M6, none on M7 and 17.7 um on M2 and M3, as read
from the routed DEF. This is the case of review finding CW-3: the quarter
nets have no repeater and rely on the wide rule for their slew. Why the
extracted slew is twice the global-route estimate was not read.

4. Not done
===========

- No finishing, views, ``signoff run`` or project check ran, so no item of
  signoff/pending changed and the README's figures stay those of run 24.
- The ECO's routed result was not extracted or timed in this run; run 31
  routes the same first-round database with the change below.

5. Change
=========

``flow/eco_route.tcl`` gives the changed nets the routing stage's 64 passes
in one router call (commit d0b1adf). Its retries for the nets at violations
and its fallback to every net remain for a route that ends with violations
after 64 passes.
