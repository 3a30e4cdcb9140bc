.. ===========================================================================
.. 21_eco_incremental.rst : routing only the ECO's changes, and the tree of run 20
.. ===========================================================================

=====================================================================
Run 21: an ECO that routes only its changes, and the tree of run 20
=====================================================================

Two trials on the results of run 19, each in a clone of its own, on ten
threads, on 2026-12-26 from 15:50 to 16:32 UTC. The first tried to remove
the cause of run 19's three new misses, the ECO's reroute of every net. The
second rebuilt the tree of run 20's variant B from the scripts as committed
in 442778a, to check them before the full run.

1. The ECO with its changes routed alone
========================================

Cause
-----

Run 19's ECO repaired setup to +15.0 ps and hold to +15.0 ps on its
extraction of the routed database, then took up every wire and routed all
106,654 nets again from their guides. Sign-off then read -4.8 ps of setup at
SS on two endpoints, four M4 end-of-line markers on wires that no repair had
touched, and one flop clock pin at 60.9 ps at TT (``runs/19_release.rst``).
Routing only the nets that the repairs change keeps every other wire, and
with it the timing that the ECO measured. Runs 15 and 17 had routed only the
changed nets and stalled at 75 violations, 47 of them M1 spacing at the new
cells' pins, next to kept wires that the router does not move.

Change tried
------------

``runs/21_eco_incremental.patch``, on commit d98b756:

- ``flow/eco.tcl`` takes up, with the changed nets, every signal net of the
  cells that stand within 0.5 um of a new, moved or resized cell in its row
  or the rows above and below. Clock nets keep their wires.
- ``flow/eco_route.tcl`` routes only the nets without wires, eight passes a
  round; where violations remain, the nets named at them lose their wires
  and are routed again, up to three rounds, and only then is every net
  routed again as before.

The trial ran the patched ``flow/eco.tcl`` and ``flow/eco_route.tcl`` on run
19's ``5_3_fillcell.odb`` with run 19's extraction
(``5_4_eco_start.spef``).

Result
------

The repairs gave run 19's figures exactly (setup and hold +15.0 ps, 1,111
cells new, moved or resized). The neighbour rule added 5,883 cells and
11,704 of their nets, so 14,059 nets lost their wires (13,134 had some).
Global routing of them took 1 minute 8 seconds without overflow. The router
then read every net's guide (1,327,056) and swept the whole die:

================ ============================ ============================
Pass             Run 19 (every net rerouted)  Run 21 (changes and
                                              neighbours)
================ ============================ ============================
0                35,855 violations, 11.9 min  46,265 violations, 12.4 min
1                4,957, 14.4 min              12,723 at 80% of the pass
2 to 7           3,910, 89, 7, 3, 3, 0        not reached
================ ============================ ============================

The trial was stopped in its second pass: with three times run 19's
violations there, and each pass as long as a full one, it could not end
inside the ECO stage's time. The violations of its first pass were shorts
(17,374), end-of-line keep-outs (12,208) and cut spacing (3,502), spread
over M2 to M7. Why routing 12% of the nets around kept wires left more
violations than routing all of them was not read.

Decision
--------

Not adopted. The ECO keeps its reroute of every net, and repairs setup to
30 ps over the extracted timing in place of 15 (442778a), from run 19's
measured move of up to 26 ps. Hold keeps its 15 ps margin: run 19's reroute
moved hold at FF by about 10 ps.

2. The tree of run 20's variant B from the committed scripts
============================================================

Commit 442778a puts variant B of run 20 into ``flow/clock_prepare.tcl``: at
most six taps on each region node, and a rule of double width and spacing on
M4 to M7 for the ``clk`` port net, the trunk, the nodes and the repeaters (59
nets). ``flow/global_route_report.tcl`` now also writes
``5_1_clock_slews.rpt``, the tree pins over 60 ps at global route.

The tree stage and global routing of the flow ran on run 19's
``3_place.odb`` (byte for byte run 18's) and gave run 20's figures for B:

=============================== ========== ========== ==================
Global route, SS                Run 18     Run 20 B   Run 21
=============================== ========== ========== ==================
``clk`` insertion               404.0 ps   395.4 ps   395.4 ps
``clk`` skew                    104.0 ps   88.4 ps    88.4 ps
tree pins over 60 ps            58         9          9
WNS                             -33.4 ps   -16.8 ps   -16.8 ps
=============================== ========== ========== ==================

Run 22 is the full run of commit 442778a.
