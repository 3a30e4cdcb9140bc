.. ===========================================================================
.. 32_tree_rc.rst : the routed tree's lateness, tree trials, ECO global route
.. ===========================================================================

============================================================================
Run 32: the tree's extracted wire width, tree trials, the ECO's global route
============================================================================

Run 29's routed tree arrived 39 ps after its global routes (353.9 against
314.9 ps insertion), and run 31's ECO routed a net that it had not changed
at three times its former length. This run reads both causes on run 29's
databases (``5_1_grt.odb``, ``5_3_fillcell.odb`` and its extraction
``5_4_eco_r1.spef``), builds five tree variants through the tree stage and
a global route on run 29's placement, and tries three forms of the ECO's
global route on run 29's routed database, on 2026-12-27 from 16:30 UTC.
Each trial ran in its own clone and build folder.

1. Why the routed tree came late
================================

The extraction rules of the kit (``rcx_patterns.rules``), which the flow's
extraction and sign-off's both read, hold one width a layer, the minimum
(0.024 um on M4 and M5, 0.032 um on M6 and M7), and the resistance of a
wire in them does not depend on its width. The global-route estimate
divides a wire's resistance by the width of its non-default rule. Summed
over the resistors of three of run 29's tree nets (wide rules of runs 26 to
29: 0.12 um on M4 and M5, 0.16 um on M6 and 0.288 um on M7 for the trunk):

=================== ============ ========= ========= ========= =========
Net                 Routed on    R, GRT    R,        C, GRT    C,
                                 estimate  extracted estimate  extracted
                                 (ohm)     (ohm)     (fF)      (fF)
=================== ============ ========= ========= ========= =========
clk_trunk_0_net     M4 47.2 um,  526.7     2,051.8   17.3      9.4
                    M5 31.3 um
clk_node_1_0_0_net  M4 to M6     1,673.8   4,462.2   30.4      20.9
clk_node_1_4_4_net  M4 to M6     1,946.2   4,881.5   31.2      23.5
=================== ============ ========= ========= ========= =========

The extracted resistance of the trunk net is that of a minimum-width wire
(M4 18.0 and M5 19.0 ohm/um, with 18 vias): the wide rule bought no
resistance at sign-off, and its wider spacing lowered the capacitance.
The trunk's guides ran on M4 along the south edge and then north on M5,
not on M7. With the estimate reading each wire at the minimum width, run
29's global routes give 357.3 ps (variant A below) against 353.9 ps routed
and extracted, where the flow's estimate gave 314.9 ps. The stage table
(``make clock-stages``) of run 29's routed tree against its global routes
with the flow's estimate put the gap in the upper tree: 15 ps by the root's
input, 48 ps by the last nodes' inputs, where the quarter nets reached
122.2 ps of slew.

2. Tree variants at global route
================================

Each variant ran the flow's tree stage on run 29's ``3_place.odb`` on two
threads, then a global route of the tree stage's database without the
flow's repairs, an estimate of its parasitics from the global routes with
the flow's RC (``estimate_parasitics -global_routing``), and the project's
``check-clock-tree`` and ``check-clock-slew`` (func) on that estimate at SS
and FF. All variants take the rules at minimum width with 0.072 um spacing,
so that the estimate reads the resistance that the extraction gives.

=== ============================== =========== =========== ========== =======
ID  Tree                           Placement   Global      Clock pins Axi
                                   estimate    routes      over 60 ps offset
                                   (ps)        (ps)        (SS)       max (ps)
=== ============================== =========== =========== ========== =======
A   run 29's tree, spaced          337.3/55.7  357.3/75.2  59         59.6
    minimum-width rules
B   A and a repeater on every      337.3/51.0  363.3/72.0  3          56.5
    branch over 40 um
C   B, root to the four quadrants  325.7/51.2  341.9/63.4  3          68.2
    (no halves level)
D   C, taps split at macros        326.5/52.0  339.3/60.7  0          68.1
    (run 30 variant A)
E   D, root BUFx24                 330.3/52.0  not run     --         --
F   D, four taps a last node, and  323.2/48.6  337.8/58.6  0          27.4
    ``axi_clk`` without a lead
=== ============================== =========== =========== ========== =======

Figures are insertion/skew of ``clk`` at SS with the macro pins. In A the
59 pins over 60 ps are the last-node inputs on the quarter nets (up to
112.0 ps). B's repeaters clear them but add a stage (363.3 ps). C removes
the halves level: the root drives four repeaters 44 um away, and its net
(90.4 um, four loads) reaches 44.6 ps of slew. The three pins left in B and
C are the south-edge leaves of runs 29 and 30 (``clk_leaf_273``, 275 and
272, up to 105.1 ps), whose taps drive sinks on both sides of
``u_replay.u_rf_record1``; D splits those taps, and the global route,
which overflowed with that split on the wide rules in run 30, ended without
overflow after 14 extra iterations (A to C: 11 or 12). E was stopped after
its tree stage, whose estimate was 3.8 ps later than D's. D was committed
(a747b80).

In D the last nodes' nets (53 nets, up to 59.2 um) bring the worst tap
input to 59.4 ps at SS, within the 60 ps limit by 0.6 ps. The ``axi_clk``
offsets of D came with the 55 ps lead of runs 26 to 29: both trees moved
about 12 ps from their placement estimates to the global routes (``clk``
326.5 to 339.3 ps, ``axi_clk`` 251.5 to 263.5 ps), and the crossings had
``axi_clk`` 35.5 to 68.1 ps early. The lead made up for the wide rules'
estimate and is dropped (aff960f). F, on that commit, gives each last node
four taps (68 last nodes against 53): its worst tap input reads 41.5 ps,
and the crossing offsets -23.4 to 27.4 ps. D and the dropped lead went into
run 33, whose global route after the flow's repairs left three tap inputs
at 68.5 to 71.2 ps, so F is committed (b362098).

3. The ECO's global route
=========================

Run 29's ECO (commit d0b1adf) took up 3,729 nets: those of its 113 changed
cells, those of 1,591 cells beside them, and 91 nets with short patches at
a pin. Its global route then planned all 3,729 again. The log of that route
shows why they grew: the kept wires take their tracks out of the router's
resources before the flow's layer adjustments take their share again
(resources on M6 741,040 in the flow's global route, 408,474 with the kept
wires, 296,464 after the adjustments), and the route ran 30 extra
iterations twice, dropped the wide rule of four tree nets, and its
congestion reports list routing cells of capacity 0. The nets it planned
there went round, as run 31's ``_045577_`` did (119 um before, about 387 um
of guide). The flow's guides were still in the routed database for 108,753
nets.

Each trial ran ``flow/eco.tcl`` on run 29's ``5_3_fillcell.odb`` and
``5_4_eco_r1.spef`` (the same 113 cell changes each time, +5.5 ps setup and
+3.0 ps hold on its estimate), ``flow/eco_route.tcl`` on eleven or twelve
threads, then the ECO's extraction and timing of the routed result.

=== ================================== ======= ======== ============ =======
No. ECO global route                   Nets    Routing  Setup / TNS  Hold
                                       planned          (ps)         (ps)
=== ================================== ======= ======== ============ =======
1   every taken-up net, no layer       3,729   --       --           --
    adjustment
2   nets of changed cells and changed  241     clean,   -41.1 /      -0.3
    pins only, on free tracks; others          43 min   -118.3
    on the flow's guides
3   as 2, but a net keeps its guides   1,412   stopped  --           --
    where they cover its pins
4   as 2, but only nets with a new     203     clean,   -30.0 /      -1.5
    pin or a new or moved cell                 35 min   -93.6
5   as 4, and cells swapped in place   pending
    keep their wires; clock nets are
    not taken up for pin patches
=== ================================== ======= ======== ============ =======

Trial 1 stopped in the trial's own report code after its global route (a
Tcl error in a length sum), so it has no routed result; its global route
took 20 s against 8 min 16 s in run 29, with no overflow at the end, and
put more of the nets on M2 (9.7% of M2's free capacity against 2.7% of
M6's).

In trial 2 the router's first pass found 16,206 violations (run 31:
24,465) and ended clean. The worst setup path runs through ``net14601``
(``place14602``, BUFx6f, 40 loads), the same path as before the ECO
(-21.5 ps there). The net was one of the 241 planned again, and its guides
moved from M4 to M2 (M2 55.9 um, M3 42.8 um, M4 2.3 um, against 22.8, 51.9
and 32.5 um in the flow's global route), so the routed net put 33.9 um on
M2 against 18.9 um, and the far load's input slew reached 215.2 ps. With
no adjustment the global router takes the lowest free layer. Hold came out
at -0.3 ps, where run 31's full plan gave -15.9 ps.

Trial 3 tested each pin's average position against the guide boxes, and a
third of the nets of the untouched routed database failed it (994 of the
first 3,000 nets), with pins a few nm outside their guides (``_000002_``
has a pin at x = 152.195 um and a guide that ends at 152.190 um). It was
stopped during its routing. Trial 4 plans 203 nets. Its worst path is the same
one, now through the load ``_133823_`` of ``net14601`` (190.7 ps of input
slew, -30.0 ps). The ECO's setup repair had swapped the flavour of eight
cells and inserted one buffer; a swapped load took the net up, and the
router, given the same guides, gave it another topology. The worst hold
path (-1.5 ps at FF) is a scan hop from ``u_bank3.entry_slot[108]`` to
``u_cq2.late_event_address[5]`` with no cell between, whose capture clock
came 51.3 ps after its launch clock; the ECO took up 45 clock nets.
