.. ===========================================================================
.. 22_release.rst : clean-checkout make signoff of commit 442778a
.. ===========================================================================

==================================================
Run 22: clean-checkout ``make signoff`` of 442778a
==================================================

One ``make signoff`` from a clean clone of commit 442778a, with an empty
build folder, on ten threads, rebuilt the block from the RTL to GDS through
the ECO stage, built the hand-off views, ran ``signoff run`` with
``--record`` and then the project's checks. Against run 19 the commit
changes two things: the clock tree of run 20's variant B (region nodes of
six taps, wide double-spaced wires on the upper tree) and an ECO setup
margin of 30 ps in place of 15 (``runs/21_eco_incremental.rst``).

1. Stages
=========

The run started at 16:33 and ended at 20:27 UTC, 3 hours 54 minutes in
all. The stage times are from the logs of the run.

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
synthesis           5           98,897 cells
floorplan           4           222.48 x 139.05 um
placement           14          WNS -54.5 ps (macro margin in)
clock tree          6           2,170 hold buffers (estimate)
global route        27          no overflow, WNS -16.8 ps, clk insertion
                                395.4 ps and skew 88.4 ps, 9 tree pins over
                                60 ps, on the global routes
detailed route      60          clean after 8 passes (35,413 violations in
                                the first)
ECO                 66          1,402 cells, full reroute clean
finishing           10          WNS -5.2 ps SS (flow's constraints,
                                extracted)
views               12          every view built and read back
``signoff run``     21          SIGNOFF FAIL, see section 3
project checks      10          see section 4
=================== =========== ==============================================

Placement is byte for byte that of runs 18 and 19, and the tree stage's
database that of run 21's check of the same scripts (MD5 of ``3_place.odb``
and ``4_cts.odb``).

2. The ECO
==========

.. code-block:: text

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -24.8     -460.7      -2.0     11      0
    slew and capacitance repaired          -24.8     -367.0      -2.0      0      0
    setup repaired                          30.0        0.0      -2.0      0      0
    hold repaired                           23.9        0.0      15.0      0      0

    Cells new, moved or resized: 1402
    Nets rerouted: 2990 (1919 had wires)
    Nets routed again from their guides: 106193
    Router violations after the ECO: 0

The routed database reached the ECO at -24.8 ps of setup, against -42.9 ps
in run 19: the new tree saved about 18 ps there. The repairs inserted 53
slew buffers and 124 setup buffers, resized 339 cells and placed 894 hold
buffers. After the reroute, the finishing stage read -5.2 ps on one
endpoint with the flow's constraints, and sign-off the same.

3. Sign-off
===========

``signoff run`` of ``make signoff`` ended::

    SIGNOFF FAIL cobar_mob (not signed off): 25 passed; failed: routing, rebuilt; open: slack, clocks; not applicable: frozen, antenna, levels, faults, record

================ ====================================================================
Check            Finding
================ ====================================================================
slack            setup -5.2 ps at SS in ``func`` and ``bist`` on 1 of 27,283
                 endpoints, ``u_bank3.entry_valid[1]`` to
                 ``u_bank3.release_pipe_slot[2]`` (open under the setup row);
                 hold met at every corner, +4.7 ps at FF
routing          clean (0 violations, 0 opens, 0 shorts); the two pending M4
                 rows of run 19 fail as stale
clocks           one flop clock pin, ``u_bank0.entry_store[14]``, at 62.2 ps at
                 TT in every mode (open under the TT row); port skew 30.5 ps
                 at SS (limit 55.6)
rebuilt          the commit carried run 19's views
================ ====================================================================

The register gate ``_180266__split6`` drives seven flops. Two of them see
59.5 and 62.2 ps at TT, the other five 31.3 to 32.3 ps, so the routed wire to
those two is the long one. The routes themselves were not read.

Every other check passed: gate-level simulation, equivalence, crossings,
parasitics, LVS, DRC (65 of 322 windows), IR drop (2.17% on VDD, 1.69% on
VSS), power (97.88 mW at TT in ``func``), data slew (0 pins over 320 ps,
worst 316.3 ps at SS), the SDC checks, the mutants (29 of 30 and 19 of 20)
and the goals.

4. Project checks
=================

=================== ======= ======================================================
Check               Result  Figure
=================== ======= ======================================================
check-clock-tree    FAIL    insertion 392.8 ps (350), skew 90.6 ps (80), at SS;
                            ``axi_clk`` offset to ``clk`` -48.7 to 52.7 ps
check-macro-slack   FAIL    38.9 ps (40) at ``u_cq2.u_rf_payload.u_macro``
                            ``wdata_in[44]`` in ``func``; 62.4 ps in ``bist``
check-slvt          PASS    1.87%, 2,014 of 107,479 cells (25%)
check-clock-slew    FAIL    17 pins at SS and 5 at FF in each mode over 60 ps,
                            worst 77.3 ps at ``clk_leaf_288/A``
check-reset-x       PASS    control outputs known after reset, RTL and final
                            netlist
check-floorplan     PASS    pins, macro columns, halos and outline
check-scan-shift    PASS    16 chains, 12,397 flops
=================== ======= ======================================================

5. Against run 19
=================

=============================== ================= =================
Figure                          run 19            run 22
=============================== ================= =================
setup at SS (sign-off)          -4.8 ps (2)       -5.2 ps (1)
hold at FF (sign-off)           +4.9 ps           +4.7 ps
setup at the ECO's start        -42.9 ps          -24.8 ps
ECO cells                       1,111             1,402
routing markers (sign-off)      4                 0
clock-pin slew at TT            60.9 ps (1 pin)   62.2 ps (1 pin)
clk insertion, skew at SS       401.7, 107.9 ps   392.8, 90.6 ps
clock-slew check pins at SS     50                17
worst macro pin slack           58.2 ps           38.9 ps
port skew at SS                 36.9 ps           30.5 ps
IR drop VDD                     2.16%             2.17%
power at TT, ``func``           97.87 mW          97.88 mW
=============================== ================= =================

The tree change closed part of the skew (17.3 ps) and two thirds of the
clock-slew check's pins. The ECO's reroute still moves timing by more than
its margin: the repaired +23.9 ps became -5.2 ps, and a register-file input
left at least 63.9 ps by the ECO came out at 38.9 ps. Whether the reroute
or the ECO's placement estimate of the nets that it changed causes those
moves was not read.

6. After the run
================

Run 22's views, ``runs/signoff.csv`` (as ``--record`` wrote it), the layout
picture and the pending rows were committed after it (7dd6844). The rows for
the two M4 rules are removed, and a row for the macro-slack check is added.
``signoff run`` from a clone of that commit, on run 22's results, in its
own output folder with six jobs, took 41 minutes and ended::

    SIGNOFF OPEN cobar_mob (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, levels, faults

The committed views equal the ones built (``rebuilt``, 5 of 5), the figures
equal ``runs/signoff.csv`` (``record``, 17 of 17), routing passes, and the
setup and TT clock-pin rows hold the two failing items. The project's checks
are outside ``signoff run`` and fail as in section 4.

7. Not done
===========

- No second extraction and repair follows the ECO's reroute.
- The failing setup path runs from ``u_bank3.entry_valid[1]`` through 20
  cells. Its largest step is the 155.5 ps from a BUFx16f of fanout 30
  (``wire23868``) through ``_127026_`` (OA211x2, 0.6 fF load), which points
  at a long wire on that net; the net's route was not read.
- An STA run of the final database with the ``func`` constraints, after the
  checks, read 57.0 ps at ``u_cq2.u_rf_payload.u_macro/wdata_in[44]``, on
  the path from ``cl2_req_payload[4]`` through three hold buffers (91 ps).
  ``check-macro-slack`` reads 38.9 ps there on the same cells: it counts
  the input's external delay from a port register's clock at 367.7 ps
  (``u_bank2.entry_owner[41]``), the STA run from one at 349.5 ps. The
  constraints choose that register in each session, and why the two
  sessions chose differently was not read, so the check's figure stands.
- The long clock wires at TT were not read.
- The clock tree still misses insertion by 42.8 ps and skew by 10.6 ps.
