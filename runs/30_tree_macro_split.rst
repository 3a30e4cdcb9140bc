.. ===========================================================================
.. 30_tree_macro_split.rst : taps split at the macros between their sinks
.. ===========================================================================

================================================================
Run 30: taps split at the macros that stand between their sinks
================================================================

Run 27's tree of variant F left three leaf-buffer inputs over 60 ps at
global route (``clk_leaf_273/A`` 100.9 ps, ``clk_leaf_275/A`` 99.3 ps,
``clk_leaf_272/A`` 73.2 ps), and run 29 repeats those figures exactly.

1. Cause
========

The three leaves hang on two taps of the south edge,
``clk_tap_4_0_0`` at (129.2, 8.6) um and ``clk_tap_4_1_0`` at (128.7,
19.4) um, both east of the register file ``u_replay.u_rf_record1`` (x 118.2
to 126.6 um, y 9.4 to 37.4 um). ``clk_leaf_272`` at (111.5, 18.9) um and
``clk_leaf_275`` at (113.7, 16.7) um stand west of it. A tap drives the
sinks of its tap region (27.8 x 17.4 um), which that macro crosses, and
stands at their centre. The guides of ``clk_tap_4_1_0_net`` run on M5 from
y 18.8 to 59.9 um along the macro's west side, east on M4 above it and down
again (114.6 um of guide for a spanning tree of 27.3 um), and those of
``clk_tap_4_0_0_net`` 160.2 um for 72.7 um.

2. Trial
========

Variant A of ``runs/30_tree_macro_split.patch`` splits a region's sinks at every macro
that has sinks beside it on both sides, so that no tap drives sinks on both
sides of a macro. The tree stage and global route were run on run 27's
placement (which run 29 repeats), on four threads, on 2026-12-27, while run
29 used ten.

The tree stage gave 205 taps in place of 200, and the same placement
estimate (337.3 ps, skew 55.1 ps against 55.7). Global route then stopped
after the stock slew repair (1,428 buffers, against 1,454 in run 29), whose
incremental reroute ended with congestion (GRT-0116): 24 gcells over by one
or two tracks near ``u_cq2``'s register files (x 144 to 154 um, y 103 to
116 um), among the nets of ``clk_node_0_4_6_2`` and ``clk_node_1_4_4``.
Run 29's global route, with 200 taps, passed the same step without
overflow.

Variant B keeps one tap a region and moves each sink that a macro
separates from its region's middle into the region beside it on its own
side (106 sinks). The tree stage gave 196 taps and 336.8 ps with 55.2 ps of
skew on the placement estimate. Global route ended without overflow, with
316.1 ps of insertion and 72.7 ps of skew (run 29: 314.9 and 70.4 ps) and
again three tree pins over 60 ps, now 84.2, 84.1 and 83.8 ps at
``clk_leaf_269``, ``clk_leaf_270`` and ``clk_leaf_273``. The two register
files of ``u_replay`` stand 14 um apart (x 104.2 to 118.2 um), across the
border of columns 3 and 4, and variant B moved the sinks in that channel
from the west macro's shadow into the east one's: ``clk_tap_4_0_0_net``
then ran north round ``u_replay.u_rf_record1`` again (135.7 um of guide for
a spanning tree of 58.2 um).

3. Decision
===========

Neither variant is adopted. A: global route did not end, so the leaf slews
were not read. B: the worst leaf input fell from 100.9 to 84.2 ps, still
over 60 ps. The sinks in the channel between the two replay register files
need a tap of their own in the channel, which variant A gives and which
then needs room at the east register files.
Global routing stands within one or two tracks of overflow near the east
register files after the stock slew repair, which the next change to the
tree must allow for.
