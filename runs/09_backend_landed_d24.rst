.. ===========================================================================
.. 09_backend_landed_d24.rst : the landed RTL from placement to GDS
.. ===========================================================================

=========================================
Run 09: back end of commit 028b5ca
=========================================

The RTL of commit 028b5ca (``BANK_DEPTH`` 24 as in the RTL) was taken from
synthesis to GDS in flow variant ``l24`` with the hooks of runs 06 to 08, on
six threads. The RTL was exported from the commit, because the working tree
already held later edits (``make synth floorplan place FLOW_VARIANT=l24
VERILOG_FILES=...``). The later stages ran one at a time from ORFS's own
step targets, with timing repaired at both corners for setup and hold.

1. Placement and scan
=====================

Synthesis and placement repeat run 11 (95,786 cells, 12,276 ``clk`` flops).
The stitching hook ran inside the flow after global placement::

    [INFO FLW-0932] swapped 12339 flops to scan flops, joined 132 clock gates to scan_enable;
                    per clock: clk 12276 axi_clk 63
    [INFO FLW-0960] stitched 12339 flops into 16 chains, 12276 on clk and 63 on axi_clk;
                    0 chain ends moved off crossings, 0 clock gates joined to scan_enable

Chains 0 to 14 hold 818 or 819 flops and chain 15 the 63 ``axi_clk`` flops.
After placement the worst setup slack was -131.0 ps (TNS -43.0 ns) and the
worst hold slack with ideal clocks -11.5 ps. ``check-floorplan`` passed every
item but the chain ends, as in run 06.

2. Clock tree
=============

The clock stage reported::

    [INFO FLW-0978] clk trunk of 3 BUFx16f_ASAP7_75t_L from (3.2, 1.4) to (112.5, 56.5), 164 um
    [INFO FLW-0971] 168 clock gates made ICGx3_ASAP7_75t_L, 36 macro clock gates taken off the tree
    [INFO FLW-0973] 36 macro clock gates hung on the tree, 13 more than 8.0 ps off their target
    [INFO FLW-0975] axi_clk delayed by 351.5 ps with 19 buffers to 453.5 ps against clk 430.3 ps
    [INFO FLW-0964] scan chains reordered by clock leaf, 9 buffers of the old order removed
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 6989 hold buffers.

With the M5 wire estimate the ``clk`` flops arrive between 391 and 477 ps
(mean 431) before repair. Every macro gate lies within 25 ps of its target,
which is 40 ps ahead of the mean arrival at the macro's drivers. Setup repair
brought the worst slack to -22.3 ps on 22 endpoints. ``make check-clock-tree
CHECK_VARIANT=l24 CHECK_STAGE=4_cts``, which estimates clock wires with the
platform's resistance, failed::

    clk      flops 12276  min 429.3  mean 481.0  max 545.7
             macro pins 36  min 435.9  mean 450.7  max 468.0
    FAIL  clk insertion 545.7 ps at u_data_xbar.forward_data[329]$_DFFE_PP_/CLK is over 350 ps
    FAIL  clk skew 116.4 ps is over 80 ps
    FAIL  axi_clk insertion 469.4 ps at u_csr.s_axi_rdata[30]$_SDFFCE_PN0P_/CLK is over 350 ps
    clk to axi_clk   33 pairs, offset -41.9 to 1.3 ps
    axi_clk to clk   97 pairs, offset -25.2 to 31.0 ps

The reordering of the chains by clock leaf held the hold buffers to 6,989
for 12,339 flops, against 14,811 for 10,810 flops in run 07.

3. Global routing
=================

Global routing with the adjustments of run 08 (M2 0.40, M3 0.30, above 0.25)
ended without overflow after nine extra iterations::

    Layer    Resource   Demand   Usage (%)   Overflow
    M2         553376   361642      65.35%          0
    M3         896201   494235      55.15%          0
    M4         749494   400073      53.38%          0
    M5         742175   215165      28.99%          0
    M6         492530   197080      40.01%          0
    M7         525417    14215       2.71%          0
    [INFO GRT-0018] Total wirelength: 1191525 um

Repair then inserted 164 buffers for slew, 441 for setup and 564 for hold.
The worst setup paths at this stage end on the enable pins of the macro clock
gates (``u_cq0.u_rf_data1.u_write_gate.u_icg/ENA``), because a gate clocked
40 ps early gives its enable 40 ps less.

The table gives the figures by stage.

=============================== ============ ============
Figure                          Placement    Global route
=============================== ============ ============
Instances                       106,318      119,774
Standard cell area (um2)        13,647       14,882
Utilization, cells and macros   54.2%        58.5%
Setup WNS, slow (ps)            -131.0       -25.8
Setup TNS, slow (ps)            -43,008      -231
Hold WNS (ps)                   -11.5        12.4
Antenna violations                           0
=============================== ============ ============

4. Project checks on the global-routed database
===============================================

The project's own sign-off checks were run on a copy of ``5_1_grt.odb``
standing in for the final database, with a netlist written from it and
parasitics estimated from global routing (``estimate_parasitics
-global_routing``), not extracted. The table gives each verdict.

==================== ======= ===========================================================
Check                Verdict Figures
==================== ======= ===========================================================
check-clock-tree     fail    ``clk`` insertion 491.6 ps, skew 113.1 ps, ``axi_clk`` 481.1 ps
check-macro-slack    fail    ``func`` worst -4.0 ps, 99 macro pins under 40 ps; ``bist`` 6.4 ps
check-slvt           pass    0.00% SLVT (RVT 91,085, LVT 23,420)
check-clock-slew     pass    no limit in the constraints; worst 183.6 ps at SS, 176.2 at FF
check-reset-x        pass    33 control outputs known in all 64 cycles, RTL and netlist
check-floorplan      pass    16 chains, none over 1,000 flops
check-scan-shift     pass    every chain shifts, 12,339 flops, lengths as the chain report
==================== ======= ===========================================================

The flow's own drop analysis on the same parasitics gave a worst static drop
of 16.1 mV (2.55%). Sign-off's ``size``, ``structure``, ``crossings``,
``equiv``, ``rtl`` and ``gatesim`` passed on the same database, with the
structure exceptions and the related clocks now in the sign-off
configuration. None of these figures is a routed or extracted one.
