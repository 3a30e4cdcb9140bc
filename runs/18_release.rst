.. ===========================================================================
.. 18_release.rst : clean-checkout release run of commit 02070bb
.. ===========================================================================

=====================================================
Run 18: clean-checkout release run of commit 02070bb
=====================================================

Commit 02070bb was cloned into an empty folder with an empty build folder,
and ``make signoff`` (variant ``signoff``, ten threads) rebuilt the block
from synthesis to GDS through the ECO stage, the hand-off views, ``signoff
run`` in ``func``, ``bist`` and ``shift`` and the project's own checks, in
one pass without a restart. ``signoff run --release`` was then run on the
same results. The RTL is the one frozen at commit 378e826.

1. Changes since run 17
=======================

=========================== ==============================================================
Area                        Change
=========================== ==============================================================
clock tree                  a repeater half way along every H-tree branch over 40 um (18);
                            ICGx5 register gates in place of ICGx3; taps in the middle of
                            their sinks; macro taps of at most four gates within 25 um, on
                            the nearest quarter repeater
clock routing               M4 to M7, was M5 to M7
power grid                  M7 straps every 5.4 um, was 10.8; M5 straps over the macros
                            0.216 um wide, was 0.12
ECO                         setup and hold margins of 15 ps, was 5 and 8, and a 20% slew
                            margin in its repair
reports                     the clk tree after global routing (``5_1_clock_routes.rpt``)
=========================== ==============================================================

Each change answers a cause read in run 17. Two H-tree nets of 108 and
109 um, routed to up to 269 um, lost about 46 ps each. The register files,
which draw two thirds of the power, sat up to 5.4 um from the next M6-M7
crossing. The ECO's 5 ps setup margin did not cover the 24 ps by which its
full reroute moved the worst path.

2. Stages
=========

The stage times below are from the logs of the run, which started at 05:18
UTC.

=================== =========== ==========================================
Stage               Time (min)  Result
=================== =========== ==========================================
synthesis           4           98,897 cells
floorplan           4           222.48 x 139.05 um
placement           13          WNS -54.5 ps, TNS -555 ps (macro margin in)
clock tree          6           WNS 0.3 ps, 2,106 hold buffers (estimate)
global route        27          no overflow, WNS -33.4 ps, hold 11.3 ps
detailed route      45          clean after 8 passes (35,691 after the first)
ECO                 56          871 cells, full reroute clean
finishing           10          WNS 0.6 ps SS, hold 12.7 ps FF (extracted)
views               11          every view built and read back
``signoff run``     23          SIGNOFF FAIL, see section 6
project checks      13          see section 7
=================== =========== ==========================================

``make signoff`` took 3 hours 33 minutes in all (05:18 to 08:51 UTC).

3. Clock tree
=============

The tree stage placed 18 repeaters, 145 taps, 1,250 ICGx5 register gates,
512 leaf buffers and 13 macro taps. The post-tree hook read, on the placement
estimate::

    [INFO FLW-0973] 36 macro clock pins lead their drivers by 23.5 to 36.7 ps
    [INFO FLW-0975] axi_clk delayed by 221.4 ps with 12 buffers to 323.3 ps against clk 320.3 ps

Hold repair at the tree stage placed 2,106 hold buffers (2,527 in run 17,
6,989 in run 12).

The report after global routing found 77 tree nets over 20 um whose guides
run more than 1.5 times their pins' half perimeter. The worst include nets of
one or two loads, where the excess cannot come from a Steiner tree:

.. code-block:: text

    net                                        pins    hpwl um   guide um   ratio
    clk_rep_3_4_0_net                             2       27.6       95.2    3.45
    clk_tap_4_1_0_net                             7       35.2      108.9    3.10
    clk_rep_1_4_4_net                             3       22.6       65.0    2.88

    clk insertion at the slow corner, parasitics from the global routes (ps)
    sinks          count      min     mean      max
    flops          12334    318.0    358.1    404.0
    macros            36    300.0    316.9    333.9
    insertion 404.0 ps, skew 104.0 ps

``clk_rep_3_4_0_net`` runs 27 um east along the middle of the core, and its
guide drops 33 um south and climbs back. The macro columns obstruct M1 to M4
on the west and east edges except in the band between their north and south
groups, where cells fill 52 to 77% of each 10 um bin, against 45 to 73% in
the logic columns north and south of it. East-west wiring meets there, and
the router moves tree nets out of it. The repeaters cut the cost of each
detour, but they do not stop the router from taking it.

The routed tree, from ``check-clock-tree`` on the final database with its
SPEF at SS:

================================= ======================= =======================
Figure (ps)                       run 17                  run 18
================================= ======================= =======================
``clk`` at flops, min, mean, max  325.8, 364.1, 430.4     311.5, 354.3, 402.8
``clk`` at macro clock pins       312.3, 327.0, 343.1     294.4, 313.1, 331.2
``clk`` at register clock gates   281.8, 341.0, 387.5     265.8, 329.9, 366.2
skew, macro pins included         118.1                   108.4
``axi_clk`` to ``clk`` offset     110.8                   70.9
================================= ======================= =======================

Insertion fell by 27.6 ps and skew by 9.7 ps, both still over the 350 and
80 ps limits. With the FF and TT Liberty in place of SS, the same script read
290.6 ps and 88.2 ps at FF, and 328.2 ps and 94.3 ps at TT. Clock-pin slew
met sign-off's 60 ps at TT on every pin (worst 58.99 ps, 63.5 ps in run 17).

4. Tree trials on run 17's placement
====================================

Before and during the run, the tree of commit 02070bb and two further ideas
were tried in a clone on the placed database of run 17 (the same RTL, with
the power grid of run 17) and judged on the placement estimate and on a
global route, without detailed routing. The arrivals are the rising edge at
the ``clk`` register clock pins at SS, macro pins apart, timed by a scratch
script with the flow's constraints. The estimate used M5 wire values, and
the global routes came from ``global_route`` with the flow's layer settings
and no repair.

=========================================== ===================== =====================
Variant                                     placement estimate    global routes
                                            (min, mean, max, ps)  (min, mean, max, ps)
=========================================== ===================== =====================
the tree of commit 02070bb                  303.4, 323.3, 349.3   319.5, 353.2, 395.3
first cut north-south, a region node in     312.8, 332.2, 352.3   324.5, 362.2, 398.7
each tap region, a trunk of two stages
=========================================== ===================== =====================

The second variant was meant to keep the root's east-west branches out of
the middle band and to stop the last node from driving up to twelve taps
over 54 x 34 um, where taps behind one node arrived up to 51 ps apart. Its
root arrived 18 ps earlier, but the east-west branches between the halves
and the quarters then detoured instead (the quarter nodes spread over
29 ps), and the region nodes added a stage. It was not adopted.

The other trial balanced the taps on the global routes of the commit's tree.
Each tap whose latest register ended more than 20 ps before the block's
latest got a BUFx4f at its input, in rounds with an incremental global route
between them. Its own first global route read 381.2 ps of insertion and
79.8 ps of skew, against 419.7 ps and 118.6 ps for the same netlist in the
clone's global-route stage, so the router alone moves the tree by tens of
ps. The
rounds overshot, because one BUFx4f ahead of a BUFx12f tap adds more than the
20 ps window: after four rounds and 419 buffers the latest register had
risen from 381.2 to 403.6 ps. The script then stopped on an estimate error
(EST-0104) in its report. It was not adopted either. A balance that works
needs delay steps below the window and a limit that keeps every tap below
the latest.

5. Setup, hold and the ECO
==========================

The ECO read its own extraction of the routed database:

.. code-block:: text

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -42.9     -817.5       3.7     79      0
    slew and capacitance repaired          -42.9     -790.8       1.9      0      0
    setup repaired                          15.0        0.0       1.9      0      0
    hold repaired                           15.0        0.0      15.0      0      0

    Cells new, moved or resized: 871
    Nets rerouted: 1889 (1214 had wires)
    Router violations after the ECO: 0

After the full reroute the finishing stage read 0.6 ps of setup at SS and
12.7 ps of hold at FF. The 15 ps setup margin covered the reroute (run 17:
5 ps, then -23.6 ps). The ECO changed 871 cells, against 102 in run 17,
because global routing left -33.4 ps and the routed database -42.9 ps: the
pre-route flow still leaves too much to the ECO.

Sign-off met setup in every mode (worst 0.6 ps at SS, ``u_bank2.origin[0]``
to ``u_bank2.commit_loads[1]``) and the port budgets (``cl0_req_ready``
3.2 ps at SS). Hold missed at FF in ``func`` and ``shift`` by 2.9 ps on 19
endpoints:

.. code-block:: text

    Startpoint: cl2_req_data[19] (input port clocked by clk)
    Endpoint: u_cq2.u_rf_data0.u_macro (rising edge-triggered flip-flop clocked by clk)
       0.2136 ^ u_cq3.e7_bundle[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.2136 v input external delay
       0.2866 v u_cq2.u_rf_data0.u_macro/wdata_in[19] (fakeregfile_32x46)
       0.2315 ^ u_cq2.u_rf_data0.u_macro/wclk (fakeregfile_32x46)
       0.0500   library hold time
      -0.0029   slack (VIOLATED)

Sign-off counts the port budgets from the register nearest the mean arrival
of the routed tree (``u_cq3.e7_bundle[1]``). The ECO read the constraints
written at global routing, which name ``u_drain.dc_data[501]``, the register
nearest the mean before routing. The ECO must read the constraints again on
the routed tree before its hold repair. On the final database, with both
corners loaded as in the ECO, reading the constraints again chose
``u_bank0.entry_owner[27]`` and moved this path from 15.0 to 4.4 ps of hold
at FF. Sign-off, with FF alone, chose another register and read -2.9 ps, so
the ECO's 15 ps hold margin covers the rest. The ECO reads the constraints
again since commit 5352e19. Its repair step, run once more with that change
on run 18's routed database and extraction, read -1.9 ps of hold at the
start (3.7 ps in run 18's ECO) and repaired to 15.0 ps:

.. code-block:: text

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -42.9     -823.9      -1.9     79      0
    hold repaired                           15.0        0.0      15.0      0      0

It was stopped before its routing, so no routed database or sign-off has
followed from it.

6. Sign-off
===========

``signoff run`` of ``make signoff`` (``--record``, ten jobs) ended::

    SIGNOFF FAIL cobar_mob (not signed off): 24 passed; failed: ir, slack, clocks, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

================ ====================================================================
Check            Finding
================ ====================================================================
slack            hold -2.9 ps at FF in ``func`` and ``shift`` (section 5); the
                 setup and output-setup rows of ``signoff/pending`` had nothing
                 left to cover and failed as stale
ir               2.16% on VDD (15.2 mV at ``u_cq0.u_rf_payload``), 1.69% on VSS;
                 the pending row failed as stale
electrical       0 pins over 320 ps (worst 312.4 ps at SS); the pending row failed
                 as stale
clocks           clock-pin slew 58.99 ps at TT, port skew 37.2 ps at SS; the
                 pending row failed as stale
rebuilt          the committed views were run 17's; with run 18's committed,
                 ``signoff run --only rebuilt`` passed 5 of 5
================ ====================================================================

Every other check passed: gate-level simulation, parasitics, equivalence,
crossings, routing, LVS, DRC (65 of 322 windows), power (97.79 mW at TT in
``func``), the SDC checks and the goals. The pending file of the release
commit still held run 17's rows, so each row that this run closed failed as
stale. ``signoff/pending`` now holds only the rows that remain.

``signoff run --release`` on the same results (its own output folder, six
jobs, 43 minutes) ended::

    SIGNOFF FAIL cobar_mob (not signed off): 25 passed; failed: ir, slack, clocks, electrical, rebuilt; not applicable: frozen, antenna, levels, faults

It failed on the same items as the run before it, with the same rows: the
hold miss at FF, the four pending rows that run 18 had closed, and the views
of run 17. The record check, which compares the figures with
``runs/signoff.csv`` as ``make signoff`` had just written it, passed 17 of 17.

7. Project checks
=================

The project's checks after it, on the final database and netlist:

=================== ======= ======================================================
Check               Result  Figure
=================== ======= ======================================================
check-clock-tree    FAIL    insertion 402.8 ps (350), skew 108.4 ps (80), at SS
check-macro-slack   PASS    worst 57.6 ps in ``func`` and ``bist`` (40)
check-slvt          PASS    1.87%, 2,003 of 107,055 cells (25%)
check-clock-slew    FAIL    49 pins at SS and 31 at FF in each mode over 60 ps,
                            worst 81.4 ps at ``clk_tap_5_3_1/A``
check-reset-x       PASS    33 control outputs known 64 cycles after reset, on
                            the RTL and the final netlist
check-floorplan     PASS    pins, macro columns, halos and outline
check-scan-shift    PASS    16 chains, 12,397 flops shifted through the netlist
=================== ======= ======================================================

The clock-slew findings fell from 201 pins and 148.4 ps (run 17). The ten
worst listed are tap inputs on the region nodes' nets, which reach up to
twelve taps over 54 x 34 um and detour in global routing like the upper
tree.

8. Not done
===========

- Hold at FF (2.9 ps, 19 endpoints) is open. Its cause is read (section 5)
  and the ECO reads the constraints again since commit 5352e19. Only its
  repair step has run with that change, not its routing or sign-off.
- Clock insertion (402.8 ps) and skew (108.4 ps) miss their limits after a
  fourth attempt. Detours of the tree nets in global routing are the cause
  read here; a tap balance on the global routes was tried and not finished.
- The views and pending rows of this run were committed after it, so the
  release commit itself carries run 17's views and rows.
- DRC ran on 65 of 322 windows, as sign-off draws them.
