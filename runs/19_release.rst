.. ===========================================================================
.. 19_release.rst : clean-checkout run of commit 5625628
.. ===========================================================================

===================================================
Run 19: clean-checkout run of commit 5625628
===================================================

Commit 5625628 was cloned into an empty folder with an empty build folder,
and ``make signoff`` (variant ``signoff``, ten threads) rebuilt the block
from synthesis to GDS through the ECO stage, the hand-off views, ``signoff
run`` in ``func``, ``bist`` and ``shift`` and the project's own checks, in
one pass without a restart. The RTL is the one frozen at commit 378e826.

1. Changes since run 18
=======================

The flow differs from release 1.0 (commit 02070bb, run 18) in one place:
the ECO reads the constraints again once it has read its extraction of the
routed database (commit 5352e19), so that the port budgets count from the
register nearest the routed tree's mean arrival, as sign-off's do. Every
other commit since 02070bb changed documents and records only.

2. Stages
=========

The run started at 10:16 UTC and ended at 14:01 UTC, 3 hours 45 minutes in
all. The stage times are from the logs of the run.

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
synthesis           4           98,897 cells
floorplan           3           222.48 x 139.05 um
placement           14          WNS -54.5 ps (macro margin in)
clock tree          7           2,106 hold buffers (estimate)
global route        28          no overflow, WNS -33.4 ps, clk insertion
                                404.0 ps and skew 104.0 ps on the global routes
detailed route      53          clean
ECO                 58          1,111 cells, full reroute clean
finishing           9           WNS -11.2 ps SS, hold 13.6 ps FF (flow's
                                constraints, extracted)
views               12          every view built and read back
``signoff run``     24          SIGNOFF FAIL, see section 4
project checks      13          see section 5
=================== =========== ==============================================

The detailed route took 53 minutes against run 18's 45: the clock-tree
trials of run 20 ran beside it on the same machine for part of that time.

Every result up to detailed routing is byte for byte the one of run 18.
The MD5 sums of ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``route.guide``, ``5_2_route.odb`` and
``5_3_fillcell.odb`` are equal between the two runs. ``5_1_grt.odb`` differs
in its bytes while the guides written from it and the routed database that
follows are equal; the difference was not read. The flow therefore repeats
exactly at ten threads up to the ECO, which is the first stage whose input
changed.

3. The ECO
==========

The ECO read its own extraction of the routed database, and then the
constraints again:

.. code-block:: text

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -42.9     -823.9      -1.9     79      0
    slew and capacitance repaired          -42.9     -797.2      -8.3      0      0
    setup repaired                          15.0        0.0      -8.3      0      0
    hold repaired                           15.0        0.0      15.0      0      0

    Cells new, moved or resized: 1111
    Nets rerouted: 2355 (1430 had wires)
    Nets routed again from their guides: 106654
    Router violations after the ECO: 0

With the port reference register chosen on the routed tree, the hold repair
found 806 endpoints under its 15 ps margin and placed 827 hold buffers (577
in run 18). The cluster inputs into the register files, which missed at FF
in run 18, were among them (``u_cq2.u_rf_data0.u_macro/wdata_in``).

The reroute of every net from its guides then moved the setup paths. The
finishing stage, with the flow's constraints, read -11.2 ps at SS on five
endpoints (``u_bank3.drain_state[18]``, ``u_cq1.undrained[4]`` and three
more), where the ECO had left +15.0 ps. In run 18 the same kind of reroute
had left +0.6 ps. The 15 ps margin covers the reroute on some runs and not
on others, so it is not a fix.

4. Sign-off
===========

``signoff run`` of ``make signoff`` (``--record``, ten jobs) ended::

    SIGNOFF FAIL cobar_mob (not signed off): 25 passed; failed: routing, slack, clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

================ ====================================================================
Check            Finding
================ ====================================================================
slack            setup -4.8 ps at SS in ``func`` and ``bist`` on 2 of 27,283
                 endpoints, ``u_cq1.next_commit[3]`` to ``u_cq1.undrained[4]``
                 and ``[5]``; hold met at every corner (4.9 ps at FF, was
                 -2.9 ps), so the pending hold row failed as stale
routing          3 ``Lef58EolKeepOut`` and 1 ``Lef58SpacingEndOfLine`` markers on
                 M4 at (160.18, 89.47 to 89.50) um, between signal net
                 ``_043703_`` and the tap net ``clk_tap_5_5_0_net``
clocks           clock-pin slew 60.9 ps at TT on ``u_bank3.e1_be[10]/CLK``, one
                 of 12,397 pins, in every mode (58.99 ps in run 18); port skew
                 36.9 ps at SS (limit 55.6)
rebuilt          the commit carried run 18's views; the Liberty views of this
                 run differ from them (LEF and pin order equal)
================ ====================================================================

The failing setup path runs from ``u_cq1.next_commit[3]`` through a
BUFx6f of fanout 31 and 17 more cells to ``u_cq1.undrained[4]``, 1,378.2 ps
against 1,373.5 ps required. The six other flops on the register gate of
``u_bank3.e1_be[10]`` see 36.7 to 44.7 ps at TT; its own wire is the long
one. The router of the ECO counted no violation after its last pass, and
why it passed the four M4 markers was not read.

Every other check passed: gate-level simulation of the synthesised and
final netlists, equivalence, crossings, parasitics, LVS, DRC (65 of 322
windows), IR drop (2.16% on VDD, 1.69% on VSS), power (97.87 mW at TT in
``func``), data slew (0 pins over 320 ps, worst 310.5 ps at SS), the SDC
checks, the mutants (29 of 30 and 19 of 20) and the goals.

5. Project checks
=================

=================== ======= ======================================================
Check               Result  Figure
=================== ======= ======================================================
check-clock-tree    FAIL    insertion 401.7 ps (350), skew 107.9 ps (80), at SS;
                            ``axi_clk`` offset to ``clk`` -61.5 to 70.7 ps
check-macro-slack   PASS    worst 58.2 ps (40)
check-slvt          PASS    1.87%, 2,003 of 107,305 cells (25%)
check-clock-slew    FAIL    50 pins at SS and 32 at FF in each mode over 60 ps,
                            worst 81.8 ps at ``clk_tap_5_3_1/A``
check-reset-x       PASS    33 control outputs known 64 cycles after reset, on
                            the RTL and the final netlist
check-floorplan     PASS    pins, macro columns, halos and outline
check-scan-shift    PASS    16 chains, 12,397 flops shifted through the netlist
=================== ======= ======================================================

6. Against run 18
=================

=============================== ================= =================
Figure                          run 18            run 19
=============================== ================= =================
setup at SS (sign-off)          +0.6 ps           -4.8 ps (2)
hold at FF (sign-off)           -2.9 ps (19)      +4.9 ps
ECO cells                       871               1,111
ECO hold buffers                577               827
clock-pin slew at TT            58.99 ps          60.9 ps (1 pin)
routing markers (sign-off)      0                 4
clk insertion, skew at SS       402.8, 108.4 ps   401.7, 107.9 ps
clock-slew check pins at SS     49                50
IR drop VDD                     2.16%             2.16%
power at TT, ``func``           97.79 mW          97.87 mW
=============================== ================= =================

The hold miss is closed at its cause. The three new misses all come from
the ECO's reroute of every net: it changes wires that no repair touched, so
the routed database that sign-off reads is not the one that the ECO timed.

7. After the run
================

The views, the pending rows, ``runs/signoff.csv`` (as ``--record`` wrote it)
and the layout picture of this run were committed after it. ``signoff/pending``
drops the hold row and gains rows for the setup miss, the two M4 rules and
the clock-pin slew at TT, each with its figure and cause.

``signoff run`` from a clone of commit 8383114 (the views and rows of this
run committed), on this run's results, in its own output folder with six
jobs, took 42 minutes and ended::

    SIGNOFF OPEN cobar_mob (not signed off): 27 passed; open: routing, slack, clocks; not applicable: frozen, antenna, levels, faults

The committed views equal the ones built (``rebuilt``, 5 of 5), the figures
equal ``runs/signoff.csv`` (``record``, 17 of 17), and every failing item
stands under a pending row. Since the flow repeats exactly at ten threads up
to the ECO (section 2), a clean-checkout ``make signoff`` of that commit is
expected to build these views again; that has not been run.

8. Not done
===========

- The ECO's reroute is not yet followed by a second extraction and repair,
  nor replaced by a reroute of the changed nets alone; either is the next
  fix for the setup, routing and clock-pin slew misses of this run. A
  second round of the ECO's own scripts, started in a clone on this run's
  ECO output (``5_4_eco.odb``), extracted it and then stopped in its first
  repair (``repair_design``) on EST-0104, inconsistent parasitics state. The
  same steps on the ECO's input (``5_3_fillcell.odb``) passed, and clearing
  the route guides of the ECO output first did not help, so the state lies
  in the database that the ECO writes; it was not read further, and no
  repair or routing followed.
- Clock insertion and skew, and the clock-slew check, are unchanged from
  run 18. Run 20 tried tree variants at global route; none is in the flow.
- DRC ran on 65 of 322 windows, as sign-off draws them.
