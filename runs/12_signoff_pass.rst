.. ===========================================================================
.. 12_signoff_pass.rst : first full pass from a clean checkout to GDS
.. ===========================================================================

=============================================
Run 12: first full pass and sign-off run
=============================================

A clean clone of commit 68e0794 ran ``make signoff SIGNOFF_THREADS=6`` in flow
variant ``signoff``. The flow's inputs (RTL, flow settings, hooks and flow
constraints) are the same through commit a947eae, and the later commits that
the clone took in before the finishing stage changed only the final-timing
hook, the check scripts, the bench and the sign-off configuration. Synthesis,
floorplan, placement and the clock tree gave databases bit for bit equal to
those of run 09, and global routing gave the same figures.

1. Flow
=======

The table gives each stage on six threads.

================== ========== ==================================================
Stage              Time       Result
================== ========== ==================================================
synthesis          5 min      95,786 cells, 12,276 ``clk`` and 63 ``axi_clk`` flops
floorplan          3 min      core 216.9 x 135.5 um, 52.0% start
placement          16 min     WNS -131.0 ps, 16 scan chains stitched
clock tree         20 min     6,989 hold buffers, WNS -22.3 ps after repair
global route       35 min     no overflow, WNS -25.8 ps, TNS -231 ps
detailed route     217 min    0 violations after 7 passes, 972,322 um of wire
finish             9 min      fill, extraction, GDS
================== ========== ==================================================

Detailed routing converged slowly through its first three passes::

    [INFO DRT-0199]   Number of violations = 42487.    (pass 0, 44 min)
    [INFO DRT-0199]   Number of violations = 7717.     (pass 1, 67 min)
    [INFO DRT-0199]   Number of violations = 6388.     (pass 2, 60 min)
    [INFO DRT-0199]   Number of violations = 171.      (pass 3, 33 min)
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 3:37:04 ... Peak memory: 37362140KB.

The flow's own report with the SPEF read for each corner
(``6_final_corners.rpt``) gives::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        -25.8     -685.9       20.5        0.0
    fast         93.0        0.0        4.5        0.0

2. Restarted finishing stage
============================

When the finishing stage began, the stage stamps dated the kept files anew
by touching them one after another. Many fell on one tick of the clock, a
floorplan product was dated before its source, and the stock flow started to
redo the floorplan and placement. It was stopped in the resizing step. The
floorplan and global placement it had rewritten were bit for bit equal to
the old ones, and no later database had been written. The stamps now record
each file's date in nanoseconds and restore those dates shifted as a whole
(commit a64360a). The dates of this variant were set once from the build order
of run 09, and ``make signoff`` was run again in the same clone: it kept
every stage through routing and built only the finishing stage.

3. Sign-off
===========

``signoff run signoff/cobar_mob.toml -D variant=signoff -j 6 --record`` took
43 minutes and ended::

    SIGNOFF FAIL cobar_mob (not signed off): 25 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants, gate-level simulation (24 runs on the
synthesised and final netlists), size, equivalence, RTL match, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
parasitics, corners, SDC, constraints, exceptions and the goals passed. The
DRC deck ran on 62 of the die's 308 windows, as sign-off draws them, and found
no violation beyond 36,146 markers in rules that stock blocks break too. The
failures are these::

    fail setup/func/SS: -0.025796 ns (at least 0), u_cq1.u_rf_data1.u_macro/rdata_out[25]
         to u_drain.write_poison[2]$_DFF_P_/D; 100 of 26049 endpoints miss, by 0.6773 ns in all
    fail output_setup/func/SS: -0.004697 ns (at least 0), rst_n to dc1_valid; 2 of 1466 endpoints miss
    fail slew/func/TT: 149.41 ps (at most 60), u_bank1.entry_slot[29]$_DFF_P_/CLK; 102 of 12339 pins over
    fail slew/func/SS: 42 pins over; worst _118255_/C 0.3496 ns (at most 0.32)

The same items fail in ``bist`` (and the clock slew in ``shift``). The main
figures, as recorded in ``runs/signoff.csv``, are given below.

=============================== ==================
Figure                          Run 12
=============================== ==================
Setup slack, worst (ps)         -25.8 (SS)
Hold slack, worst (ps)          4.9 (FF)
Clock latency, skew (ps)        424.3, 100.7
Clock-pin slew, TT (ps)         149.4
Port skew (ps)                  45.3
Power (mW)                      94.5, of which macros 65.3 (estimate)
IR drop                         18.7 mV, 2.67%
Die, core (um)                  219.9 x 137.4, 215.6 x 134.7
Cell area (um2)                 14,729, 114,505 cells placed
Wire length (um)                972,322
DRC, router violations          0, 0
Coverage, mutants               100% lines and branches, 28 of 30 and 19 of 20
=============================== ==================

The misses stand in ``signoff/pending`` with these figures. With that file in
place, a rerun of ``--only slack,clocks,electrical`` on the same database gave
OPEN for all three checks.

4. Project checks
=================

The project's checks ran on the final database, netlist and SPEF. The run
closed with this summary, before ``signoff/pending`` existed::

    PASS  flow synth ... PASS  flow finish
    FAIL  signoff: SIGNOFF FAIL cobar_mob (not signed off): 25 passed; failed: slack, clocks, electrical
    FAIL  check-clock-tree
    FAIL  check-macro-slack
    PASS  check-slvt
    PASS  check-clock-slew
    PASS  check-reset-x
    PASS  check-floorplan
    PASS  check-scan-shift

The table gives each check's figures.

==================== ======= ================================================================
Check                Verdict Figures
==================== ======= ================================================================
check-clock-tree     fail    ``clk`` insertion 483.1 ps (limit 350), skew 111.6 ps (limit 80);
                             ``axi_clk`` insertion 454.4 ps
check-macro-slack    fail    ``func`` 136 macro pins under 40 ps, worst -25.8 ps at
                             ``u_cq1.u_rf_data1.u_macro/rdata_out[25]``; ``bist`` 123 pins
check-slvt           pass    0.00% SLVT (0 of 114,505 cells)
check-clock-slew     pass    no clock-path limit in the constraints; worst 156.0 ps at SS and
                             147.8 ps at FF at ``u_bank1.entry_slot[29]``
check-reset-x        pass    every control output known after reset, RTL and final netlist
check-floorplan      pass    52.0% start, 58.5% placed, 16 chains of at most 819 flops
check-scan-shift     pass    16 chains, 12,339 flops, each flushed end to end
==================== ======= ================================================================

5. Next
=======

The setup misses are on the read data of the cluster 1 macros into the
drain's poison and write registers, and on ``rst_n`` to ``dc1_valid``; they
and the 42 slew misses are small enough for a scripted ECO on the routed
database (``repair_design`` and ``repair_timing`` with the extracted
parasitics, incremental routing), which is the next stage to write. The clock
tree misses its insertion and skew limits by about 130 and 30 ps (run 13
tried one remedy), and the macro paths lack the 40 ps margin. Detailed
routing takes over three and a half hours on six threads, most of it in its
first three passes, so the next pass should look at the congestion that
leaves 42,487 violations after the first.
