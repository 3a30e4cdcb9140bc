.. ===========================================================================
.. 20_tree_trials.rst : clock-tree trials at global route on run 18's placement
.. ===========================================================================

================================================================
Run 20: clock-tree trials at global route on run 18's placement
================================================================

While run 19 rebuilt commit 5625628, four variants of the scripted ``clk``
tree were built in a clone of that commit on the placed database of run 18,
through the tree stage and global routing of the flow, on ten threads and
without detailed routing. Run 19's placement is byte for byte the one of run
18 (section 2 of its record), so the trials start from the same cells as the
release run. The hooks of the trials are in ``runs/20_tree_trials.patch``;
none of them is in the flow.

1. What the trials answer
=========================

Run 18 left two of the project's checks open. The clock-slew check found 49
tree pins over 60 ps at SS, all of the worst at tap inputs on the region
nodes' nets, which reach up to twelve taps over 54 x 34 um and whose global
routes run up to 2.35 times their pins' spread. The clock-tree check read
402.8 ps of insertion and 108.4 ps of skew. The trials test two causes read
there: wire resistance on the upper tree's nets, and the load and spread of
the region nodes' nets.

2. Variants
===========

============ ====================================================================
Variant      Change against the tree of run 18
============ ====================================================================
A            a non-default rule of double width and double spacing on M4 to M7
             for every net above the taps: the ``clk`` port net, the trunk, the
             nodes and the repeaters (48 nets)
B            A, and at most six taps on each region node, so that each 2 x 2
             region gets two nodes, one for its west and one for its east half
             (59 nets)
C            B, without the branch repeaters (limit 60 um in place of 40) and
             with a trunk of two stages (90 um steps in place of 60)
D            C, with register gates and leaf buffers of at most eight flops;
             stopped during global routing once C had shown the cause of its
             miss, not judged
E            B, with register gates and leaf buffers of at most eight flops
             (1,383 gates in place of 1,250, 1,022 leaf buffers in place of 512,
             203 taps in place of 145)
============ ====================================================================

3. Results at global route
==========================

Each figure comes from the global-route stage of the variant (overflow 0 in
every one): insertion and
skew from the flow's own report of the tree after global routing
(``5_1_clock_routes.rpt``, macro pins included), the slews from a section
that the patch adds to it, which reads every tree buffer input and every
register clock gate's clock pin at the slow corner from the global routes.
Flop and macro clock pins are not in that count, so it is not the project's
clock-slew check. The row of run 18 comes from its own stage report, and
its slews from the same reading of run 18's ``5_1_grt.odb`` by a scratch
script.

============ =========== ======== ================== ================ ==========
Variant      insertion   skew     tree pins over     detoured nets    setup WNS
             (ps)        (ps)     60 ps (worst, ps)  (guide > 1.5 x)  (ps)
============ =========== ======== ================== ================ ==========
run 18       404.0       104.0    58 (103.6)         77               -33.4
A            412.5       107.1    39 (93.7)          70               -32.8
B            395.4       88.4     9 (71.1)           59               -16.8
C            406.6       119.7    55 (208.3)         61               -52.2
E            390.4       86.1     5 (75.8)           50               -71.3
============ =========== ======== ================== ================ ==========

In run 18 the global-route reading (58 pins, worst 103.6 ps) came out
above the final check on the extracted database (49 pins, worst 81.4 ps),
so the trials' counts are to be read against the run-18 row, not against
the limit.

4. Reading
==========

- Wide wires alone (A) lowered the tap-input slews by about 10 ps and left
  insertion and skew where they were: the region nets' load is the larger
  part of their delay.
- Halving the region nodes' fanout on top of the wide wires (B) took the
  slews over 60 ps from 58 to 9 and the skew from 104.0 to 88.4 ps. The
  worst left is ``clk_node_2_4_0/A`` (71.1 ps), behind the east root branch
  ``clk_rep_3_4_0_net``, whose guide still runs 99.8 um for 27.6 um of
  spread.
- Dropping the repeaters (C) does not work even with wide wires: each
  quarter node then drives up to twelve node inputs over 45 um, and their
  inputs reach 192 to 208 ps of slew.
- Gates and leaves of eight flops (E) take another 5 ps off the insertion
  and 2.3 ps off the skew, and leave five tap inputs over 60 ps, all in the
  middle band east of the centre (``clk_tap_5_4_*``, ``clk_tap_5_5_0``,
  ``clk_tap_6_2_*``). Its setup at global route fell to -71.3 ps, on the
  input ``s_axi_wvalid`` into ``u_csr.data_held``; that path was not read
  further.

The stage table of B's latest flop, from the global routes at SS (arrival
at each input, ps):

.. code-block:: text

    clk_trunk_1/A            41.7     clk_rep_1_4_2/A          247.6
    clk_trunk_2/A            76.1     clk_node_0_4_2_1/A       273.2
    clk_node_3_0_0/A        109.5     clk_tap_5_3_1/A          304.7
    clk_rep_3_4_0/A         138.2     register gate CLK        340.7
    clk_node_2_4_0/A        182.5     flop CLK                 395.4
    clk_node_1_4_0/A        217.6

The trunk takes 109.5 ps to the root, the H-tree 195 ps to the tap, and the
gate 54.7 ps to its flops against 22 ps for a leaf buffer. Insertion within
350 ps needs about 45 ps from these stages, which neither variant found.

5. Next
=======

B, or E once its setup loss is read, is the next attempt at both checks:
it keeps every level of the tree and changes only wire rules and the
region nodes' fanout, and it moved both figures the right way at global
route. It has not been through detailed routing, where the wide rule costs
tracks in the crowded middle band, nor through the ECO or sign-off.
