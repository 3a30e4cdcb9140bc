.. ===========================================================================
.. 26_tree_grt.rst : clk tree trials at global route on run 24's placement
.. ===========================================================================

=====================================================================
Run 26: clk tree trials at global route on run 24's placement
=====================================================================

Six variants of the tree scripts were built through the tree stage
and the global route of the flow, with its repair, on run 24's placed
database (byte for byte that of runs 18 to 24), each in its own clone of
commit 816c955 and its own build folder, on four threads, at most two at a
time, from 03:15 to 06:39 UTC on 2026-12-27. Scratch sessions read run 24's
tree-stage database and global routes alongside. No variant went through
detailed routing. Variant F is committed. The others are in
``runs/26_tree_grt.patch``.

1. Cause
========

1.1 The wide rule was never built
---------------------------------

The tree-stage logs of runs 22, 24 and 25 each hold 24 ODB-1009 warnings
(``Invalid input in create_ndr cmd``) and four ODB-1002 warnings
(``Layer 2X not found``). ``create_ndr`` takes a layer or a ``first:last``
range followed by a value in um or a ``*N`` multiple. Written as
``M4:2X M5:2X ...``, the rule of ``clk_wide`` reads ``M4`` to ``2X`` as a
range and every value as invalid, so it keeps the default width and no
spacing. The upper tree of runs 20 to 25 was therefore routed at minimum
width. A 2X width would not have been legal either: the LEF58 width tables
of the ASAP7 technology LEF allow the following widths (um), with 0.072 um
of spacing beside any wider wire.

========= ==========================================================
Layer     Allowed widths (um)
========= ==========================================================
M4        0.024, 0.12, 0.216, 0.312, 0.408
M5        0.024, 0.12, 0.216 and on in steps of 0.096 to 0.984
M6, M7    0.032, 0.16, 0.288, 0.416, 0.544
========= ==========================================================

The global-route estimate does see a wire's rule. On run 24's own global
routes, with nothing routed again, giving the three trunk nets 0.16 um took
the insertion from 395.4 to 373.1 ps, 0.544 um to 368.5 ps, and 0.12 um on
M4 and M5 with 0.16 um on M6 and M7 on all 59 upper-tree nets to 344.1 ps
with 73.4 ps of skew. The placement estimate does not: with the rule on the
trunk and root nets of variant B's database, or with a default rule in its
place, the arrivals at ``clk_trunk_1/A``, ``clk_node_3_0_0/A`` and
``clk_node_2_4_0/A`` came out the same to 0.1 ps.

1.2 Congestion and the long guides
----------------------------------

Run 24's guides were counted per routing cell (0.57 um) and layer. Over the
standard-cell area between the macro columns the horizontal layers are at
their capacity, about 7.7 tracks a cell on M4 and 7.1 on M6 after the
adjustments: the busiest cell of each 5.7 um square carries 9 to 12 M4 and
8 to 10 M6 wires from x = 40 to 170 um at every height (the count includes
the overlap of adjacent guide boxes), and the M6 rows under the supply
straps carry none. M7, vertical, is 15% used. The congestion report of the
fifth rip-up iteration lists 141 cells over capacity, all horizontal, most
of them at x = 136 to 148 um from y = 76 um to the north edge and the rest
south of the replay macros, and the router ends after twelve iterations
without overflow. The root's east branch ``clk_rep_3_4_0_net`` runs 27.6 um
along the middle row (y = 69.5 um), whose cells from x = 138 to 165 um
carry 4 to 9 M4 and 3 to 8 M6 wires. Its guide runs 99.8 um, on M4 and M5
alone, stepping south to y = 33 um and back.

The half perimeter is not the planned length of a net of more than two
pins. ``clk_tap_5_7_3_net``, 16 pins, runs 41.0 um of guide for 19.5 um of
half perimeter (2.10 times), and yet within 1.2 times the rectilinear
spanning tree of its pins. The report of the global-route stage now gives
each tree net's ratio to both. Against the spanning tree, run 24 has four
upper-tree nets and one tap net over 1.2 times, while 553 of its 670 tap,
gate and leaf nets are over 1.2 times their half perimeter.

.. code-block:: text

    net                          pins  hpwl um  tree um  guide um   hpwl   tree
    clk_rep_3_4_0_net               2     27.6     27.6      99.8   3.61   3.61
    clk_node_0_4_4_2_net            4     42.1     49.9      81.5   1.94   1.63
    clk_rep_1_4_0_net               3     53.9     62.6      87.8   1.63   1.40
    clk_node_0_2_4_1_net            6     48.2     66.4      82.1   1.70   1.24
    clk_tap_4_1_0_net               7     35.2     39.8      96.3   2.74   2.42

A global route of run 24's tree-stage database in a scratch session, without
pin access and without repair, read 402.9 ps and 97.9 ps (60 nets over
1.5 times their half perimeter). The same route with the rule built on the
59 upper nets read 330.8 ps and 62.9 ps, with no tree pin over 60 ps, while
``clk_rep_3_4_0_net`` still ran 2.23 times its length. The wide wire, not a
shorter route, made the difference there.

2. Variants
===========

Each variant is built on the one above it unless the table says otherwise.

========= ===================================================================
Variant   Change
========= ===================================================================
A         run 25's variant A alone: gate copies and leaf groups within 15 um
          in place of 25
B         A, with the wide rules built: ``clk_trunk`` (0.12 um on M4 and M5,
          0.16 um on M6, 0.288 um on M7) on the port and trunk nets and
          ``clk_wide`` (0.12 um on M4 and M5, 0.16 um on M6 and M7) on the
          node and repeater nets, all at 0.072 um spacing; a trunk of two
          stages 88 um apart in place of three; taps BUFx16f in place of
          BUFx12f
C         B, without the 16 repeaters between the quarter nodes and the last
          nodes (branch limit 50 um in place of 40); quarter nodes BUFx24
D         B with gate copies within 25 um, as in run 24
E         C, without the root's two repeaters either (branch limit 60 um)
F         C, with ``axi_clk`` delayed to 55 ps before the mean arrival of
          its ``clk`` partners on the placement estimate, in place of
          within 10 ps of it (section 4)
========= ===================================================================

The 0.288 um trunk wire takes about seven of the nine M7 tracks of a routing
cell. The 0.416 and 0.544 um widths would fill or exceed it, and the
estimate gains only 4.6 ps from 0.16 to 0.544 um. From the SLVT library at
SS with 40 ps at the input, BUFx16f switches in 28.5 ps at 23 fF against
31.8 ps for BUFx24, the last nodes' load of four to six taps and their wire,
so the last nodes stay BUFx16f. BUFx24 gives the lower slew above about
35 fF (44.6 against 50.9 ps at 60 fF), which a quarter node drives without
its repeaters. At a tap's 30 to 45 fF, BUFx16f gives 29 to 40 ps of output
slew against 33 to 47 ps for BUFx12f, with the same 2.34 fF input.

The runs of A to E started at 03:15, 03:45, 04:10, 04:41 and 05:04. F,
which followed from the crossing offsets read on B to E, started at 05:41.
The global-route stage gains a section that lists every upper-tree net and
every other tree net over 1.2 times its spanning tree, with FLW-0997, and
the port net ``clk`` is now read from the guides. The tree stage logs the
placement estimate of the insertion and skew, macro pins included, before
the ``axi_clk`` delay and the repair (FLW-0972, ``4_clock_finish.rpt``).

3. Figures
==========

All at SS. Insertion and skew at global route are from ``5_1_clock_routes.rpt``
(macro pins included), the slews, setup and hold from
``scripts/grt_clock_slews.tcl`` on each variant's ``5_1_grt.odb``. The
placement estimate uses M5 wire values. For run 24 and A it was read from
``4_cts.odb`` by a scratch session, for B to F it is the FLW-0972 line (C's
``4_cts.odb`` read the same way as run 24's gives 330.1 and 53.0 ps too).
The ``axi_clk`` row gives the lowest and highest clock offset at the
registers that cross between the two clocks, both ways, from a scratch copy
of ``scripts/check_clock_tree.tcl`` that estimates from the global routes
(limit 80 ps). Run 24's upper-tree count leaves out the port net, which
the report of that run did not read. No variant overflowed at global route.

==================================== =========== =========== =========== =========== =========== =========== ===========
Figure                               run 24      A           B           C           D           E           F
==================================== =========== =========== =========== =========== =========== =========== ===========
register gates after the split       1,250       1,603       1,603       1,603       1,250       1,603       1,603
leaf buffers / register taps         512 / 145   548 / 192   548 / 192   548 / 192   512 / 145   548 / 192   548 / 192
trunk stages / H-tree repeaters      3 / 18      3 / 18      2 / 18      2 / 2       2 / 18      2 / 0       2 / 2
placement estimate, insertion        343.4 ps    339.6 ps    330.1 ps    330.1 ps    333.1 ps    316.6 ps    330.1 ps
placement estimate, skew             54.7 ps     50.9 ps     51.4 ps     53.0 ps     54.3 ps     52.3 ps     53.0 ps
``clk`` insertion, global routes     395.4 ps    378.1 ps    299.5 ps    295.4 ps    306.1 ps    278.1 ps    316.7 ps
``clk`` skew, global routes          88.4 ps     59.5 ps     51.1 ps     49.5 ps     58.6 ps     49.4 ps     48.3 ps
routes less estimate                 +52.0 ps    +38.5 ps    -30.6 ps    -34.7 ps    -27.0 ps    -38.5 ps    -13.4 ps
tree buffer inputs over 60 ps        6 (71.1)    3 (64.8)    0 (56.6)    0 (51.7)    2 (76.8)    0 (51.4)    1 (78.8)
gate clock pins over 60 ps           3 (61.9)    0 (56.4)    0 (49.2)    0 (51.1)    0 (56.0)    0 (51.2)    0 (48.4)
flop clock pins over 60 ps           7 (85.5)    0 (56.2)    0 (56.2)    0 (56.2)    1 (62.0)    0 (56.2)    0 (53.2)
macro clock pins over 60 ps          0 (34.0)    0 (34.0)    0 (33.6)    0 (34.0)    0 (33.6)    0 (34.0)    0 (33.7)
upper nets over 1.2 x half perimeter 30 of 58    36 of 66    28 of 65    30 of 49    30 of 58    28 of 47    29 of 49
upper nets over 1.2 x spanning tree  4           4           0           0           0           0           1
other nets over 1.2 x half perimeter 553 of 670  592 of 753  591 of 753  589 of 753  550 of 670  587 of 753  590 of 753
other nets over 1.2 x spanning tree  1           3           1           2           1           1           2
``axi_clk`` to ``clk`` offset        -24.5, 29.0 -26.6, 19.7 -77.8, 87.4 -81.5, 89.4 -79.2, 83.0 -77.1, 80.3 -45.1, 48.2
worst setup slack                    -16.8 ps    -24.9 ps    -4.2 ps     -1.2 ps     -55.5 ps    -9.9 ps     -2.3 ps
setup TNS                            -58.2 ps    -353.1 ps   -16.1 ps    -1.4 ps     -375.5 ps   -24.7 ps    -3.9 ps
worst hold slack                     +10.3 ps    +11.7 ps    +12.1 ps    +12.0 ps    +12.0 ps    +11.9 ps    +12.0 ps
hold buffers, tree stage             2,170       2,193       2,160       2,403       2,127       2,296       2,455
hold buffers, global route           2           514         60          44          54          48          54
==================================== =========== =========== =========== =========== =========== =========== ===========

Worst pins are given in brackets. The flop row's worst, 56.2 ps in A to E
and 53.2 ps in F, is ``axi_clk_delay_021482/A``, a delay buffer at the root of
``axi_clk``, which the script counts with the flops. A's figures equal run
25's variant A to the digit, and its ``4_cts.odb`` is byte for byte run 25's.

4. Reading
==========

- Building the wide rules is the change that counts. B against A takes
  78.6 ps off the insertion and 8.4 ps off the skew at global route, and
  leaves no clock pin over 60 ps. The trunk now reaches the root at 71.4 ps
  on the global routes (C), against 109.5 ps in run 24, and the root's east
  branch, which ran 3.61 times its length in run 24, ran 0.97 times in B
  and C.
- With the rules built, no upper-tree net in B to E runs over 1.2 times
  its spanning tree, and only one or two tap or leaf nets do
  (``clk_tap_4_1_0_net`` in every variant, 1.48 to 2.79 times, beside the
  replay macros). Against the
  half perimeter, which is the brief of goal 1, about half of the upper nets
  and four in five of the others stay over 1.2 times, as their pins' spread
  requires.
- The routed insertion of B to E comes 27 to 39 ps under the placement
  estimate, not within 10 ps of it, because the estimate uses the M5 values
  for every clock wire. It is the safe side of the limit.
- A's gain holds in combination: without it (D) the same tree has 7.5 ps
  more skew, and the leaf inputs ``clk_leaf_288/A`` and ``clk_leaf_263/A``
  (76.8 ps) and one flop (62.0 ps) over 60 ps. D's setup at global route
  (-55.5 ps, -375.5 ps TNS) was not read.
- Dropping the repeaters below the quarter nodes (C) takes 4.1 ps off the
  insertion and 1.6 ps off the skew, with BUFx24 quarter nodes at 44.8 to
  46.2 ps of output slew. Dropping the root's as well (E) takes another
  17.3 ps and brings the placement estimate to 316.6 ps, the only variant
  near 320 ps. Setup at global route is best in C (-1.2 ps) and E
  (-9.9 ps), against -16.8 ps in run 24, and hold stays positive in every
  variant.
- The faster tree breaks the ``axi_clk`` balance at global route. The
  ``axi_clk`` registers arrive at 348.1 to 348.4 ps on the global routes
  in run 24 and in A to D, 25 ps after their placement estimate, while the ``clk``
  registers of B to E now arrive 27 to 39 ps before theirs. Read with the
  project's clock-tree check on the global routes (a scratch copy that
  estimates from the guides in place of the placement), the offsets at the
  crossing registers grew from -24.5 to 29.0 ps in run 24 to -81.5 to
  89.4 ps in C, over the 80 ps limit. F aims 55 ps earlier and delays
  ``axi_clk`` by 147.1 ps with 8 buffers, against 221.4 ps with 12 in C.
  Its offsets at global route are -45.1 to 48.2 ps, and the clock-tree
  check on its global routes passes.
- F has C's tree to the cell, yet its second trunk net
  (``clk_trunk_1_net``, 88.3 um) ran 114.6 um, stepping over M2 to M5
  south of the core's centre. The root's input then saw 78.8 ps, the one
  tree pin over 60 ps, and every register came about 21 ps later than in C.
  The upper-tree guides of F hold 16 segments (24 um) on M2 and M3, outside
  the clock's layer range of M4 to M7, and C's one (12 um, on the same
  net), while run 24, B and E hold none. The router thus lets a net with a
  non-default rule leave the clock's layers, and the wide trunk is not safe
  from congestion. Why it does so was not read.

C's stages at global route, each the worst of its level, were read by the
script of ``make clock-stages`` on ``5_1_grt.odb`` with the global-route
estimate in place of the placement one (arrival at the outputs, ps):

.. code-block:: text

    level  cells                      count  delay  slew max  arrival max
    1-2    trunk BUFx16f                  2   24.6      21.6         63.8
    3      root BUFx16f                   1   25.1      18.9         96.4
    4      root repeaters BUFx16f         2   21.0      13.2        119.4
    5      halves BUFx16f                 2   22.1      19.6        143.2
    6      quarters BUFx24                4   35.3      46.2        181.0
    7      last nodes BUFx16f            50   31.6      30.9        219.7
    8      taps BUFx16f                 192   31.7      42.0        256.2
    9      gates ICGx5, leaves BUFx4f  2151   33.9      36.5        292.4

5. Decision
===========

No variant meets every limit in one build. F is committed: it is C's tree,
the best of the variants on insertion, skew, slew and setup, with the
``axi_clk`` balance that keeps the crossings within 80 ps once the tree is
fast. At global route F meets the insertion (316.7 ps), the skew (48.3 ps),
the ``axi_clk`` offsets and the run-24 bar for setup and hold (-2.3 ps,
hold +12.0 ps), and misses the slew limit at one pin, the root's input
(78.8 ps), through the trunk's detour. C's own routes (295.4 ps, no pin
over 60 ps) show what the tree does when the trunk holds its layers. E
takes another 17.3 ps off with both repeater levels gone and reaches the
320 ps estimate, and is the choice if insertion margin is wanted, with F's
``axi_clk`` balance (its crossings read -77.1 to 80.3 ps without it).

Before a full run the trunk and the other upper-tree nets must be kept on
M4 to M7 at global route, and F judged there again.

The FLW lines of F's stages:

.. code-block:: text

    [INFO FLW-0978] clk trunk of 2 BUFx16f_ASAP7_75t_SL over 176 um, H-tree with 2 repeaters and 192 taps for 2151 sinks
    [INFO FLW-0977] 3 trunk nets on clk_trunk, 46 node and repeater nets on clk_wide, node fanout 6
    [INFO FLW-0972] clk insertion 330.1 ps and skew 53.0 ps at the slow corner on the placement estimate
    [INFO FLW-0975] axi_clk delayed by 147.1 ps with 8 buffers to 249.0 ps against clk 310.3 ps
    [INFO FLW-0997] clk tree nets over 1.2 times their half perimeter: 29 of 49 upper, 590 of 753 lower; over 1.2 times their spanning tree: 1 upper, 2 lower
    [INFO FLW-0992] clk insertion 316.7 ps and skew 48.3 ps at the slow corner from the global routes
    [INFO FLW-0994] 1 clock tree pins over 60 ps of slew from the global routes

6. Not done
===========

- No variant went through detailed routing, the ECO or sign-off. The wide
  rules take about four tracks a wire, and the trunk's seven on M7, over
  the 3,141 um of C's upper-tree guides, and the detailed router's handling
  of them at the buffers' pins was not seen.
- The setup losses of A (-24.9 ps) and D (-55.5 ps) at global route were
  not read. A repeats run 25's figure to the digit.
- The specification's tree table (section 9) and stage budget (section
  11.7) still describe the tree of run 24. They are not changed by this
  record.
- The routed tree was read at SS only. TT and FF slews, and the
  ``axi_clk`` offset at TT and FF, were not read.
- E with F's ``axi_clk`` balance was not built.
- The 55 ps of F's balance come from the shifts read in run 26 on this
  placement. They hold while the trees keep their rules and the placement
  stays as it is, and were not derived for any other.
- Routing the tree nets before the signal nets was tried once in a scratch
  session with ``set_nets_to_route`` on the 2,038 clock nets, and
  ``global_route`` crashed (signal 11 in ``findNets``). It was not tried
  again, and no track reservation for the tree was built.
