.. ===========================================================================
.. 13_clock_tree_d24.rst : clock tree rebuilt on the run 09 placement
.. ===========================================================================

=====================================
Run 13: clock tree for the next pass
=====================================

The clock stage was run again on a copy of the placed database of run 09
(variant ``ct13``, ORFS step ``do-4_1_cts`` on six threads), first in scratch
sessions that stopped before timing repair and then once in full. Arrivals are
late rising edges at the slow corner with the platform's clock wire resistance,
as ``make check-clock-tree`` estimates them. Typical-corner slews come from a
scratch session on the same database with the TT libraries.

1. Causes in the run 09 tree
============================

The tree of run 09 was read net by net, on its own database and on the copy
with global-route parasitics. Five causes were found.

1. Gated branches without leaf buffers. The tree builder clusters sinks only on
   nets of 200 sinks or more, so each of the 132 register clock gates (33 to
   178 flops) got a small H-tree whose last buffers drove up to 15 flops spread
   over 65 to 90 um. The worst clock pin of run 09 lies on such a net::

       clknet_2_2__leaf__090688_   BUFx12   11 loads  hpwl 64.7 um
       u_bank0.entry_slot[59]$_DFF_P_/CLK  slew 183.6 (SS)  arrival 481.7
       u_bank0.bundle[66]$_DFF_P_/CLK      slew  62.2 (SS)  arrival 436.0

   Slews that differ by under 5% between SS and FF show that the wire, not the
   buffer, sets them.

2. The wire estimate. The tree was built with M5 resistance (19 ohm/um), which
   hid nets of 70 to 110 um on the upper levels and on the delay buffers. The
   route guides of run 09 put about half of the clock wire on M2 and M3,
   although global routing asks for M5 to M7 on clock nets.

3. Depth. A flop behind a gate passed the trunk, four levels and a delay buffer
   of the gate tree, the gate and two levels behind it. The free-running flops passed three
   ``delaybuf`` cells that balance them against the gate tree, then six
   levels. The trunk of three ``BUFx16f`` took 118 ps of the 491.6 ps.

4. Trunk spans of 81 um, whose nets reach 81 ps of slew at TT.

5. Macro clock gates hung on tree nets up to 80 um away, which leaves an
   unbuffered wire of that length on the gate's clock input.

2. Changes
==========

The following changes were made in ``flow/clock_prepare.tcl``,
``flow/clock_finish.tcl`` and the clock-tree section of ``flow/config.mk``.

================================ ======================= =======================
Item                             Run 09                  Run 13
================================ ======================= =======================
Clock wire estimate              M5, 19 ohm/um           platform, 51 ohm/um
Characterization slew            library, 320 ps         60 ps
Trunk step                       100 um (3 buffers)      60 um (4 buffers)
Register clock gates             132, own trees          split to 863, no trees
Gate sinks per copy              33 to 178               14 within 30 um
Gate clustering in the tree      4 within 56 um          8 within 30 um
Leaf clusters                    40 within 80 um         20 within 40 um
Macro gate search radius         80 um                   40 um
================================ ======================= =======================

Each register clock gate is cloned until every copy drives at most 14 flops
within 30 um, and each copy is placed in the middle of its flops. The gated
nets are passed to the tree builder as nets to skip, because it otherwise put
two buffers behind every copy. The builder then needed no delay buffers::

    [INFO FLW-0969] 132 register clock gates split into 863, at most 14 flops within 30.0 um each
    [INFO CTS-0036]  inserted 0 delay buffers
    [INFO FLW-0973] 36 macro clock gates hung on the tree, 32 more than 8.0 ps off their target
    [INFO FLW-0975] axi_clk delayed by 368.3 ps with 20 buffers to 468.8 ps against clk 442.5 ps

3. Trials
=========

The scratch trials A to C stopped after the macro gates and the ``axi_clk``
delay. The table gives ``clk`` flop arrivals at SS and clock pins over 60 ps
at TT.

===== ============================================ ====== ====== ====== ========
Trial Settings                                     Min    Mean   Max    TT > 60
===== ============================================ ====== ====== ====== ========
09    as run 09 (database of run 09)               429.3  481.0  545.7  77 [#]_
A     platform wires, leaves 20 in 40 um           417.4  478.0  521.8  96
B     A, gates split, trunk 60 um, slew 60 ps      433.0  494.1  536.4  40
C     B, split gates skipped, gates 10 in 40 um    395.6  441.5  497.2  91
13    C, gates 8 in 30 um, with repair             379.4  441.0  494.7  101
===== ============================================ ====== ====== ====== ========

.. [#] Counted on the run 09 database after global-route repair.

In trial B the tree builder put two buffers behind each of the 863 copies and
154 delay buffers into the free-running tree, so the insertion rose. Skipping
the gated nets (C) removed both and about 2,560 clock buffers, and took 53 ps off
the mean. The pins left over 60 ps at TT in trial 13 are mostly on the leaf nets
of the gate tree, which drive 13 to 22 loads over 86 to 114 um, and on the
macro gates hung on them::

    clknet_3_2__leaf_clk_trunk_027910   BUFx12  22 loads  hpwl  92.2  worst 167.2
    clknet_3_5__leaf_clk_trunk_027910   BUFx12  13 loads  hpwl 114.0  worst  84.5
    _090720__split2                     ICGx3   14 loads  hpwl  56.2  worst  61.8

4. Result of trial 13
=====================

``make check-clock-tree CHECK_VARIANT=ct13 CHECK_STAGE=4_cts`` failed::

    flops         12276    379.4    441.0    494.7   u_bank1.bundle[39]$_DFF_P_/CLK
    macro pins       36    353.2    428.4    478.5   u_cq2.u_rf_data1.u_macro/wclk
    clock gates     899    292.2    395.3    445.4   _174124__split3/CLK
    FAIL  clk skew 141.4 ps is over 80 ps
    clk to axi_clk       33     30.4     53.9
    axi_clk to clk       97    -66.8    -22.6

The table compares the figures with run 09 on the same check.

==================================== ========== ==========
Figure                               Run 09     Run 13
==================================== ========== ==========
clk insertion, flops (ps)            545.7      494.7
clk flop spread (ps)                 116.4      115.3
clk skew with macro pins (ps)        116.4      141.4
axi_clk insertion (ps)               469.4      488.7
Clock pins over 60 ps at TT          77         101
Worst clock slew SS / FF (ps)        187.1 / -  172.9 / 172.5
Setup WNS after repair (ps)          -22.3      -12.8
Setup TNS after repair (ps)          -114.9     -399.5
Hold buffers                         6,989      594
Hold WNS after repair (ps)           20.0       -37.1
==================================== ========== ==========

The hold count is not a gain. Repair stopped on a macro input
(``u_cq0.u_rf_payload.u_macro/wdata_in[9]``, -37.1 ps) with a TNS of -1,140 ps
left (RSZ-0064). With the search radius at 40 um, only late tree nets lie near
the macros, and 32 of the 36 macro gates came 11 to 89 ps after their target.
The same gates set the skew with the macro pins and the worst slew.

5. Not done and not checked
===========================

- The tree is not ready for the next pass, so the flow keeps the hooks of
  run 09. The trial's changes to the hooks are kept in
  ``runs/13_clock_tree_d24.patch`` (against commit cb27e3d). Hold is open, the skew with the
  macro pins is worse than in run 09, and 101 pins exceed 60 ps at TT.
- The macro gates need an early tap of their own near each macro column (a
  buffer from an upper tree level), in place of the nearest leaf net.
- The leaf nets of the gate tree need smaller gate clusters or a leaf buffer
  limit. Smaller gate groups (ICGx3 drives 14 flops, 60 to 64 ps on three
  nets) are also untried.
- The effect of the 60 ps characterization slew was not isolated, and its
  unit (seconds) was not confirmed in the tool's output.
- Insertion stays about 145 ps over the specification's 350 ps. The trunk and
  the ``axi_clk`` delay chain were not reworked.
- Clock routing on M2 and M3 despite the M5 to M7 setting was read from the
  route guides of run 09 only, and was not investigated in the router.
- TT slews come from a scratch session, because ``check-clock-slew`` runs SS
  and FF only. It was run in mode ``func`` only. No global routing or
  extraction was run on this tree.
