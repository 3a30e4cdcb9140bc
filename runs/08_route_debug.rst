.. ===========================================================================
.. 08_route_debug.rst : first global and detailed routing, run 07 tree
.. ===========================================================================

=================================
Run 08: routing set-up, run 07
=================================

The clock tree of run 07 (variant ``bk20``, setup about 1 ns short) was routed
once to prove the routing set-up, with ``SETUP_SLACK_MARGIN=-2000`` so that
only hold was repaired. Global routing used ``flow/global_route.tcl`` with
the clocks on M5 to M7 and the platform's flat adjustment of 0.25 on M2 to
M7. Detailed routing ran on five threads.

1. Global routing
=================

Global routing needed 16 extra iterations and then ended without overflow::

    Layer    Resource   Demand   Usage (%)   Overflow
    M2         653057   404745      61.98%          0
    M3         888548   480477      54.07%          0
    M4         687025   323120      47.03%          0
    M5         680050   183495      26.98%          0
    M6         454789   141181      31.04%          0
    M7         483732     7728       1.60%          0
    [INFO GRT-0018] Total wirelength: 1100949 um

Repair after global routing inserted 336 buffers for 192 slew misses and
3,042 hold buffers. The table gives the figures at the end of the stage,
against placement.

=============================== ============ ============
Figure                          Placement    Global route
=============================== ============ ============
Instances                       108,099      127,611
Standard cell area (um2)        13,126.8     14,772.3
Utilization, cells and macros   56.9%        63.1%
Setup WNS, slow (ps)            -989.2       -1,222.5
Hold WNS (ps)                   -11.4        16.8
Antenna violations              n/a          0
=============================== ============ ============

2. Detailed routing
===================

The first pass of the detailed router took 55 minutes and 30 GB and left
45,245 violations, 70% of them on M2::

    Viol/Layer      M1    M2     M3     M4    M5    M6    M7
    EOL              0  2765    602    381    31    35     9
    Metal Spacing   90  1125   2407    614   268   260    16
    Recheck         17  5377   3802   1368   317    58     5
    Short            0  4519   1045    661   232   325     9
    eolKeepOut       0 13590   2055   1806   153   129    30
    Total wire length on LAYER M7 = 5785 um.
    Total wire length on LAYER M8 = 0 um.

No signal wire reached M8 or M9. The run was stopped 30% into the second
pass (34,525 violations), because the pipelined RTL had landed and a pass
over this netlist takes about an hour.

3. Decision
===========

M2 is both the fullest layer and the source of most violations, and M7 is
nearly empty, so ``flow/global_route.tcl`` now keeps back 0.40 of M2 and 0.30
of M3 and leaves 0.25 above. The route of this netlist was not finished, so
it gives no DRC count, no GDS and no sign-off figures.
