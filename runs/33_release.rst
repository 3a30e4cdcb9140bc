.. ===========================================================================
.. 33_release.rst : make signoff runs 33 to 35 with the tree of run 32
.. ===========================================================================

===============================================================
Runs 33 to 35: ``make signoff`` with the tree and ECO of run 32
===============================================================

Run 33 was a clean-checkout ``make signoff`` of commit aff960f, with an
empty build folder, on fourteen threads (``SIGNOFF_THREADS=14``), from 17:55
UTC on 2026-12-27. It carried the tree of run 32's variant D and the ECO of
trial 3 (``runs/32_tree_rc.rst``). Its synthesis, floorplan and placement
took 3, 2 and 15 minutes, and its placed database is byte for byte that of
run 29 on ten threads (MD5 ``d790e154``), so placement repeats at either
thread count. The tree stage gave 326.5 ps of insertion and 52.0 ps of skew
on the placement estimate, and global route, after the flow's repairs,
+9.1 ps of setup and +12.0 ps of hold, 340.4 ps of insertion and 62.2 ps of
skew, with three tap inputs over 60 ps:

::

    tree pins over 60 ps: 3 of 2499
    clk_tap_4_7_0/A                        71.2
    clk_tap_4_7_1/A                        70.3
    clk_tap_4_6_1/A                        68.5

Those taps hang on six-tap last nodes, which run 32's trial D had left at
59.4 ps without the flow's repairs. The run was stopped at 18:53, two
minutes into detailed routing, and four taps a last node were committed
(b362098, run 32's variant F), with the ECO of trial 5 (43fb3df) and a
second ECO repair round after any round that still fails (24e5d2a).

Run 34 was ``make signoff`` of a clean checkout of 43fb3df on a copy of run
33's build folder, on fourteen threads, from 19:07. The stamps kept
synthesis, floorplan and placement, whose inputs those commits do not
change, and the run redid every stage from the tree on. It is therefore
not a release run: the stages it kept were built from an empty folder by
run 33, not by this commit.

1. Stages of run 34
===================

Times are those of the stage logs. A dry run of the CI shared the machine
from 19:48 to 20:18.

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
clock tree          5           205 taps, 68 last nodes, 20 repeaters;
                                323.2 ps and 48.6 ps of skew on the placement
                                estimate; ``axi_clk`` 307.2 ps against clk
                                302.9 ps
global route        29          no overflow; setup +10.1 ps, hold +6.7 ps;
                                insertion 337.0 ps, skew 57.1 ps, no tree pin
                                over 60 ps
detailed route      48          clean after 7 passes (38,113 and 5,287
                                violations after the first two; 47 passes in
                                run 29)
ECO, first round    23          see section 2
ECO, second round   stopped     EST-0104 in repair_design, see section 2
=================== =========== ==============================================

2. ECO
======

The first round read the routed database with its own extraction:

=================================== ========= ========== ========= ======
Step                                Setup ps  TNS ps     Hold ps   Slews
=================================== ========= ========== ========= ======
routed, extracted                   -12.9     -41.9      +5.4      155
slew and capacitance repaired       -12.9     -41.9      +5.4      9
setup repaired                      +8.1      0.0        +5.4      9
hold repaired                       +8.1      0.0        +5.4      9
routed again, extracted             +3.4      0.0        +5.5      11
=================================== ========= ========== ========= ======

The repairs changed 43 cells (113 in run 29), 5 of them swapped in place to
another threshold voltage, which kept their wires. With the 671 cells
beside the others and 53 nets with short patches at a pin, 1,765 nets were
routed again, 60 of them planned by the global router and 1,705 on the
flow's guides; no clock net was taken up, and no net was planned over 1.5
times its former wire. The router ended clean. Routed and extracted, the
database meets setup at SS and hold at FF in the constraints of the flow,
against -21.5 and -15.2 ps before run 29's ECO.

Eleven data pins stay over the Liberty's 320 ps of transition at SS, on
four nets: ``net16594`` (``place16595``, BUFx5, eight loads, up to
378.4 ps), ``net3151`` (``_121845_``, INVx2, into the output buffer
``output3152``), ``_045099_`` (``_118071_``, INVx2, four loads) and the
net of ``place15471`` (BUFx3) into ``_123086_``.
``repair_design`` counts them on the extraction but buffers none of them:
it sizes its repairs on its own estimate of each net's wire, and in that
estimate these nets pass. A session on run 35's first-round routed
database (equal in its report to run 34's) with that extraction sized each
of the four drivers then over the limit to the smallest equivalent cell
with which its net passes:

::

    slews before: 11
    slews after repair_design: 11
    sized place16595 asap7sc7p5t_INVBUF_LVT_SS_nldm_211120/BUFx16f_ASAP7_75t_L
    sized _118071_ asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/INVx3_ASAP7_75t_R
    sized place15471 asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/BUFx4_ASAP7_75t_R
    sized _121845_ asap7sc7p5t_INVBUF_RVT_SS_nldm_211120/INVx3_ASAP7_75t_R
    sized 4; slews after: 0
    worst slack max 3.40
    worst slack min 5.51

The ECO does so after ``repair_design`` since commit 75b1908, which no
``make signoff`` has run.

The second round then stopped in ``repair_design`` with EST-0104
(inconsistent parasitics state), as in run 19. On the first round's routed
database, four sessions cut after ``repair_design`` located it:

==================================================== =================
Session                                               repair_design
==================================================== =================
as ``flow/eco.tcl``                                   EST-0104
without the placement estimate before the SPEF        passes
with the placement estimate after the constraints     EST-0104
without removing the fillers                          passes
removing the fillers first (commit 84e90ae)           passes
==================================================== =================

The ECO's router ends each round with ``filler_placement`` and
``global_connect``. Why removing those fillers after the estimate breaks it
was not read. Commit 84e90ae removes the fillers before the estimate.

3. Run 35
=========

Run 35 was ``make signoff`` of a clean checkout of 84e90ae on run 34's build
folder, from 21:39. It kept every stage up to detailed routing and redid
the ECO. Its first round repeated run 34's exactly (the same report, line
for line). Its second round passed ``repair_design``, which found the
eleven slew pins and left them, and then crashed in ``repair_timing``
(signal 11):

::

    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    ...
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

Sessions on its first round's routed database with that extraction:

================================================== =====================
Session                                            repair_timing -setup
================================================== =====================
as ``flow/eco.tcl``                                signal 11 (above)
without buffer removal and buffering               signal 11 in
                                                   ``GlobalRouter::
                                                   addDirtyNet`` from a
                                                   threshold-voltage swap
every net's guides cleared first                   signal 11
``grt::have_routes`` first, which reads the        passes, +7.7 ps
guides into the global router
================================================== =====================

The repairs therefore call into a global router that has not read the
guides on this database, which they do not do on the first round's input.
Why the two databases differ there was not read. Since 9510d65 the ECO
reads the guides from the second round on. The whole second round then ran
on that database:

=================================== ========= ========== ========= ======
Step                                Setup ps  TNS ps     Hold ps   Slews
=================================== ========= ========== ========= ======
routed, extracted                   +3.4      0.0        +5.5      11
slew repaired, 4 drivers sized      +3.4      0.0        +5.5      0
setup repaired                      +7.7      0.0        +5.5      0
hold repaired                       +7.7      0.0        +5.5      0
=================================== ========= ========== ========= ======

It changed 4 cells and took up 218 nets (3 planned by the global router,
215 on the flow's guides). On fourteen threads the router ended clean in
20 minutes, and the routed result, extracted, reads +7.7 ps of setup and
+5.5 ps of hold, with five pins over the transition limit, all on
``net16594``, whose driver the round had sized from BUFx5 to BUFx16f:

::

    Round 3, 5_4_eco_r2.odb
    routed, extracted                        7.7        0.0       5.5      5      0

    _122983_/A1                           320.0  330.6  -10.6 (VIOLATED)
    _122048_/A1                           320.0  330.5  -10.5 (VIOLATED)
    _117911_/A2                           320.0  329.6   -9.6 (VIOLATED)
    _119240_/A2                           320.0  325.8   -5.8 (VIOLATED)
    _120989_/A1                           320.0  324.9   -4.9 (VIOLATED)

On the wire before the round, the larger driver had brought those pins
under 320 ps; on the net routed again it did not. Whether the driver was
moved and its net planned again was not read. The ECO takes two repair
rounds, so a ``make signoff`` from this database would end its ECO with
these five pins over the limit.

4. Not run
==========

No run of this session reached ``signoff run``, the views or the
project's checks on the changed tree, and the routed tree's insertion,
skew and slew were not read. The routed databases of runs 34 and 35 stay
in the build cache.
