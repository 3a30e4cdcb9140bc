.. ===========================================================================
.. 07_clock_tree.rst : first clock trees on the run 06 placement
.. ===========================================================================

==============================
Run 07: clock tree development
==============================

The clock tree was built on the stitched placement of run 06 (variant
``bk20``), first in scratch sessions that stopped after the tree, then by the
flow with the hooks ``flow/clock_prepare.tcl`` and ``flow/clock_finish.tcl``.
The placement misses setup by about 0.99 ns, so this run set
``SETUP_SLACK_MARGIN=-2000`` on the command line, which leaves setup
unrepaired and repairs hold only. Arrivals below are late rising edges at the
slow corner with parasitics estimated from placement.

1. Settings tried
=================

Every try used ``BUFx12`` LVT clock buffers and the M5 wire estimate (19 ohm/um
in place of the platform's 51). The table gives the arrivals at the 10,747
``clk`` flops in the scratch sessions, with the M5 estimate.

=============================================== ======= ======= =======
Setting                                         Min     Mean    Max
=============================================== ======= ======= =======
stock tree, pin driven by the port              426     455     485
own trunk of four ``BUFx16f`` to the middle     462     503     535
and three-fold clock gates, sinks 30 in 60 um   393     442     480
and ``-balance_levels``                         393     442     480
and ``-no_insertion_delay``                     330     417     519
trunk of three, sinks 40 in 80 um (kept)        381     433     467
=============================================== ======= ======= =======

In the stock tree the port's own driver (the SDC's ``BUFx2``) drove 33 fF of
wire from the corner to the two root buffers and took 149 ps. The trunk moves
that wire onto ``BUFx16f`` buffers and brings the pin stage to 10 ps, but the
trunk itself takes about 100 ps for 160 um, against the 80 ps budgeted.

The tree builder treats the 116 register clock gates as macro sinks, builds a
tree of their own to them and then delays the register tree to match, with
``delaybuf`` chains of up to five buffers (120 ps). A flop behind a gate passes
the trunk, three levels to its gate, the gate and up to three more levels. The
builder's ``-balance_levels`` changed nothing, and ``-no_insertion_delay``
spread the flops over 190 ps.

2. Result of the flow
=====================

The clock stage of the flow reported::

    [INFO FLW-0978] clk trunk of 3 BUFx16f_ASAP7_75t_L from (3.2, 1.4) to (105.1, 59.8), 160 um
    [INFO FLW-0971] 152 clock gates made ICGx3_ASAP7_75t_L, 36 macro clock gates taken off the tree
    [INFO FLW-0973] 36 macro clock gates hung on the tree, 20 more than 8.0 ps off their target
    [INFO FLW-0975] axi_clk delayed by 370.1 ps with 20 buffers to 470.2 ps against clk 445.6 ps
    [INFO RSZ-0046] Found 9802 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14811 hold buffers.

``make check-clock-tree CHECK_VARIANT=bk20 CHECK_STAGE=4_cts`` failed. It
estimates clock wires with the platform's resistance, so its figures run
about 45 ps above the table of section 1::

    clk      flops 10747  min 425.0  mean 480.6  max 534.1
             macro pins 36  min 399.8  mean 456.2  max 547.2
    FAIL  clk insertion 547.2 ps at u_cq0.u_rf_data1.u_macro/wclk is over 350 ps
    FAIL  clk skew 147.4 ps is over 80 ps
    FAIL  axi_clk insertion 479.7 ps at u_csr.address_held$_SDFFCE_PP0P_/CLK is over 350 ps
    clk to axi_clk   33 pairs, offset -17.9 to -3.7 ps
    axi_clk to clk  177 pairs, offset -27.0 to 36.3 ps

``axi_clk`` now meets ``clk`` within 36 ps at every crossing pair, and its
insertion is over the limit only because ``clk``'s is. Sixteen macro gates came
within 8 ps of their target, 30 to 50 ps ahead of their drivers. The others
could reach only leaf nets near the outer macro columns, and four of them are
60 to 110 ps late. The worst, ``u_cq0.u_rf_data1``, sets both the insertion and
the skew, and left a hold miss of 50 ps on its ``wdata_in`` that repair could
not mend. The search radius for tree nets was widened from 40 to 80 um after
this run.

The 14,811 hold buffers are mostly on the scan paths, where neighbouring flops
of a chain hang on different leaves. Global routing added 3,042 more, and the
cell area grew from 13,127 um2 at placement to 14,772 um2. The chains are
therefore walked again leaf by leaf after the tree (``flow/scan_reorder.tcl``,
run from the post-tree hook). On this tree that cut the scan inputs that miss
hold at the fast corner, before repair, from 1,212 to 284.

3. Next
=======

The insertion misses by about 180 ps at the registers. The tree is two levels
deeper than planned because the design has twice the planned cells, and the
gate tree and its delay chains add the rest. Two changes are open: SLVT
clock buffers (the SLVT libraries are not loaded by the flow yet) and a tree
built level by level from the trunk with the gates as ordinary sinks. The figures rest on a placement that misses setup, and on the
typical-only macro model.
