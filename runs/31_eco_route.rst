.. ===========================================================================
.. 31_eco_route.rst : run 29's ECO routed in one call of 64 passes
.. ===========================================================================

=======================================================
Run 31: run 29's ECO routed in one call of 64 passes
=======================================================

Run 29's ECO stopped routing its first round's changes after eight passes
at 33 violations, and each retry for the nets left at violations swept the
die again (``runs/29_release.rst``). This run routed the same database,
run 29's ``5_4_eco_grt_r1.odb`` (113 changed cells, 3,729 nets without
wires), with ``flow/eco_route.tcl`` of commit d0b1adf, which gives the
router 64 passes in one call, on fourteen threads, from 15:02 UTC on
2026-12-27. The machine was shared with a dry run of the CI from 15:04.

1. Routing
==========

The router ended clean in 41.7 minutes (43.3 minutes for the whole step,
with the antenna check, which found no violation, and the fill). It reported
48 violation counts: 24,465, 1,907, 954, 135, 73, 36, 33 and 33 for the
first eight passes, exactly as in run 29 on ten threads, then 14 to 6 up to
the 30th count, 3 from the 31st to the 47th, and 0 at the 48th. The
first two passes took 11.7 and 10.6 minutes, the next two 4.4 and 2.5, and
every later pass under 3 minutes, most under one. Run 29 spent 83 minutes
on the same database in its first two calls and did not end.

2. Extraction and timing
========================

``flow/eco_extract.tcl`` and ``flow/eco.tcl`` (second round, timing only)
then read the routed result:

=============================== ========= ========== ========= ======
Database                        Setup ps  TNS ps     Hold ps   Slews
=============================== ========= ========== ========= ======
run 29 routed, before the ECO   -21.5     -73.8      -15.2     61
ECO estimate after its repairs  +5.5      0.0        +3.0      12
this run, routed and extracted  -314.6    -1,820.2   -15.9     48
=============================== ========= ========== ========= ======

The worst setup path at SS runs from ``u_cq3.u_rf_data0.u_macro``
(``rdata_out[42]``) through ``_118607_`` (INVx2 at (201.9, 99.1) um), whose
net ``_045577_`` drives four loads, one of them the buffer ``place16472``
88 um west at (114.2, 99.9) um. The extraction gives that net 54.0 fF and
425.8 ps of slew, and ``place16472`` then takes 558.1 ps. The net and its
loads are the same in run 29's routed database, where the worst setup was
-21.5 ps, but the ECO took up its wire and routed it again: the wire's
length, summed from the database, is 119.3 um there and 383.2 um here.
The detour is already in the ECO's global route: summed over its guides,
the net had about 119 um in run 29's global route (68.4 um of it on M6) and
about 387 um in the ECO's (83.2 um on M2, 238.8 um on M3, 1.7 um on M6).
The ECO's global route plans every net again on a database whose kept nets
still hold their wires. That those wires also take up the upper layers'
capacity, so that the nets to be routed fall to M2 and M3, is a reading of
these figures and was not checked. How many other rerouted nets grew so,
and why hold came back to its figure from before the repairs, was not read
in this session.

3. Result
=========

One call of 64 passes routes the ECO's changes clean in 42 minutes on
fourteen threads, where eight passes and retries had not ended in 83
minutes. The routed result is not usable: it misses setup by 314.6 ps.
Routing only the ECO's changes therefore still has an open fault, now in
the timing of the nets that it routes, and a release run with this ECO
would not sign off. The cause is to be read on this run's databases, which
stay in the build cache (``5_4_eco_r1.odb`` and ``5_4_eco_r2.spef``).
