.. ===========================================================================
.. 42_release.rst : make signoff runs 42 to 46 of the restructured RTL
.. ===========================================================================

================================================================
Runs 42 to 46: ``make signoff`` of the restructured late paths
================================================================

The RTL of c6f1393 missed setup after placement by up to 212 ps on paths from
``dc*_ready`` to each bank's drain pick and from ``sq_flush_bundle`` to the
flush keys (run 38, ``runs/38_release.rst``). The restructure that met them
after the clock tree added 750 um2 and broke the starting utilization, so
these runs look for one that keeps the area. Each run was ``make signoff``
from a clean clone with an empty build folder, on twelve threads
(``SIGNOFF_THREADS=12``), on 2026-12-29.

1. Run 42, commit 1c6035e
=========================

Commit 1c6035e searches the eight drain classes once, without the named
store, and adds the named store to its own class only while it is not being
taken. The named store belongs to exactly one class, which a decode of the
named bundle and owner gives from registers, so the 24-entry search is not
repeated (the earlier restructure repeated it). The next name and the drain
bundle's advance are formed for both values of ``named_taking`` and selected
last. The flush keys are chosen between the key of the named bundle and the
key of the next bundle to commit, with the comparisons of the port's bundle
written as flat logic.

Synthesis gave 100,110 cells and 14,373.3 um2, a starting utilization of
52.49%. Placement read -141.6 ps and -10.6 ns of TNS:

::

    slack ps  ends   levels  start                end group
      -141.6      7     14  sq_flush_bundle[*]   u_cq2.flush_key[*]
      -140.4      7     15  sq_flush_bundle[*]   u_bank2.flush_key[*]
      -116.3      1     15  sq_flush_bundle[*]   u_bank2.e4_flushed
       -57.7      2     10  cl0_rsp_ready        u_cq0.rsp_status[*]
       -44.5      6     11  dc2_ready            u_bank2.drain_bundle[*]

The paths from ``dc*_ready`` came within 45 ps. Each worst flush path still
held an OR2 and four MAJ cells in a chain (240 ps): synthesis sees no input
delay, so it folds a flat comparison back into the cheapest ripple chain.
Two more gates ahead of the flop (80 ps) were the key's load enable. The run
was stopped after placement.

2. Run 43 and the synthesis variants
====================================

Run 43 kept each comparison with the port's bundle as three two-bit
less-than groups and two equal groups on kept wires, joined in two levels.
Synthesis gave 101,664 cells and 14,552.5 um2, 180 um2 more than run 42,
where a count of the groups' gates gives about 300 cells, some 30 um2.
Comparing the two cell lists showed
the difference spread over most cell types (689 fewer MAJ cells and 577 more
XOR cells, for example): a small change of the netlist moves the mapping of
the whole flat block. The run was stopped after synthesis.

Every use of the flush key is qualified by ``flush_valid``, so the key can
load in every cycle. Three variants of 1c6035e with that change were
synthesized side by side:

====================================== ============= =========== =============
Variant                                Area (um2)    Cells       Start
====================================== ============= =========== =============
no enable                              14,444.7
no enable, groups on e3's comparison   14,449.2
no enable, groups on every comparison  14,346.3      99,735      52.40%
with the port's bundle
====================================== ============= =========== =============

The last is both the smallest and the shortest, and is commit aa15ed8. A
scratch Yosys script, not committed, proved ``mob_bank``, ``mob_cq`` and
``mob_replay`` of aa15ed8 equal to those of c6f1393 at every output
(``equiv_make`` with ``flush_key`` left unmatched, ``equiv_simple``,
``equiv_induct``), and failed with 29 unproven points when ``flush_raised``
of ``mob_cq`` was inverted.

3. Run 44, commit aa15ed8
=========================

Run 44 started at 02:14 UTC from the build folder of the third variant,
whose synthesis the stage stamps kept. Placement read -167.1 ps and -9.0 ns
of TNS:

::

    slack ps  ends   levels  start                end group
      -167.1      7     12  sq_flush_bundle[*]   u_cq0.flush_key[*]
      -151.0      1     13  sq_flush_bundle[*]   u_bank3.e4_flushed
      -106.9      7     11  sq_flush_bundle[*]   u_cq2.flush_key[*]
       -51.0      7     10  dc2_ready            u_bank2.drain_bundle[*]

The logic is shorter than in run 42 (nine gates, 357 ps, on the worst path),
but the port's bundle took 364 ps to reach its first gate, through an input
buffer and three placement buffers, one of which (a BUFx3 driving 15.7 fF)
took 161 ps. The repair after the clock tree brought setup to -28.8 ps on
6 endpoints, all ``e4_flushed`` of ``u_bank3``, with an endpoint TNS of
-38.7 ps.

The first global route had no overflow (M2 67.2%, M4 63.4%, M3 56.6%, 46.6%
in all). The stock repair on the global routes ended at -55.5 ps on 22
endpoints, again ``u_bank3.e4_flushed`` first, whose capturing flop is
clocked 46 ps ahead of the port register that the input budget counts from.
The project's second repair (``flow/global_route_repair.tcl``) resized 39
cells and ended at -54.2 ps, and its incremental route then stopped the
stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route.tcl, 121 GRT-0116

``make signoff`` went on to report every later step as not run. Commit
69a3a3d lets that incremental route keep its overflow, writes its congestion
report and leaves the overflow to detailed routing, whose result sign-off's
routing and DRC checks judge.

4. Run 45, commit 69a3a3d on run 44's build folder
==================================================

Run 45 was ``make signoff SIGNOFF_THREADS=12 ECO_ROUNDS=1`` of 69a3a3d on
run 44's build folder from 03:45, so the stage stamps kept synthesis to the
clock tree. The ECO was given one round, where the flow sets three, which
shortens the run by about 45 minutes.

The global-route stage repeated run 44's repairs exactly, and the second
repair's incremental route now ended with a warning (GRT-0115) in place of
the error. On its routes the stage read -30.8 ps of setup, -124.5 ps of TNS
and +12.0 ps of hold. Detailed routing took 67 minutes on twelve threads and
ended with no violation (989,582 um of wire, 1,311,335 vias).

On the routed and extracted database, the ECO's round found setup at
-16.5 ps on 9 endpoints (TNS -23.8 ps), the worst on
``u_bank3.e4_flushed``, and its repair ended at -16.9 ps without a move that
helped. It repaired 12 slew violations and 2 hold endpoints (hold +3.4 ps
after the repair).

The ECO's second round, which only times, read -16.7 ps (TNS -24.6 ps) on
the routed result. The final report of the flow read setup -16.0 ps
(TNS -20.3 ps) and hold +13.5 ps at SS, and setup +227.2 ps and hold
+4.1 ps at FF.

``make signoff`` was stopped once the flow had finished; ``signoff run``,
the views and the project's checks were then started by hand with the same
arguments that ``make signoff`` gives them, the views beside the sign-off
run. The verdict::

    SIGNOFF FAIL cobar_mob (not signed off): 27 passed; failed: rebuilt; open: slack; not applicable: frozen, antenna, levels, faults, record

* ``slack``: setup at SS in ``func`` and ``bist`` -16.9 ps,
  ``sq_flush_bundle[1]`` to ``u_bank3.e4_flushed``; 6 of 28,055 endpoints,
  25.3 ps in all, the other five the flush key registers of bank 3. Hold
  +14.0 ps at SS and +3.3 ps at FF.
* ``rebuilt``: the committed views are run 37's, and the views of run 45
  were built beside the sign-off run, not kept.
* Every other check passed: drc (65 of 322 windows), lvs, routing, ir
  (2.20%), power (102.69 mW at the workload), gatesim, rtl, equiv, mutants,
  crossings, electrical, clocks (port skew 27.8 ps at SS), sdc, goals.

The project's checks all passed on the final database: ``check-clock-tree``
(clk insertion 309.9 ps, skew 57.9 ps; axi_clk 292.9 ps and 1.6 ps),
``check-macro-slack``, ``check-slvt``, ``check-clock-slew``,
``check-reset-x``, ``check-floorplan`` and ``check-scan-shift``.

The worst path, read on the final database with its extracted parasitics:
its last gate, an OAI21x1 beside the flush key logic of bank 3, drove
47.5 um of wire (14.4 fF, 180.8 ps of slew) to the AND3 beside
``e4_flushed``, which then took 52.5 ps, and the flop's clock arrived
44.6 ps before that of the register that the port budgets count from
(245.8 against 290.4 ps with the early derate). The five flush key
registers missed by 0.9 to 3.0 ps at the end of the key comparison, with
66 ps or more of slack on every path that they start.

5. Run 46, commit 216bed5 on run 45's build folder
==================================================

Commit 216bed5 adds two edits to the ECO (``flow/eco_paths.tcl``), after its
timing repair: a buffer near the driver of a long single-load wire on a
failing path, and a delay buffer on the clock pin of failing port capture
registers whose own paths have slack to give. Run 46 took a copy of run 45's
build folder, so the stamps kept synthesis to detailed routing, and ran the
ECO stage with the flow's three rounds, then the final stage, the views
(kept in ``views/`` by ``make views-keep``) and ``make signoff
SIGNOFF_THREADS=12``, on twelve threads, from 16:00.

The ECO's first round, from ``build/flow/reports/.../5_4_eco.rpt``::

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -16.5      -23.8       2.7      7      0
    setup repaired                         -16.9      -29.0       2.7      0      0
    long wires buffered                     -4.5      -16.6       2.7      0      0
    port captures delayed                    5.7        0.0       2.7      0      0
    hold repaired                            5.7        0.0       3.4      0      0

It buffered the 47.5 um wire ahead of ``u_bank3.e4_flushed`` with a BUFx4f
and put a BUFx2 on four clock leaves, ahead of ``e4_flushed`` and of the
flush key registers 0 to 6 of bank 3, which were 3.1 to 9.5 ps short of the
5 ps margin. The router took 31 minutes for the 734 changed and adjoining
nets and ended with no violation. The second round read setup +0.3 ps and
hold +3.4 ps on the routed and extracted result, and changed nothing, so the
third did not run. Its worst path, ``u_drain.discard_entry[11]`` to
``u_drain.dc_be[45]``, was not edited; it read +4.1 ps in run 45's final
report and +0.3 ps here, and the cause of the 3.8 ps was not looked for.

The first sign-off run, with run 45's row still in ``signoff/pending``,
passed every check and every slack item and failed only on that row (a row
under which nothing fails must go). With the row removed, ``make signoff``
was run again on the same build folder.

The second ``make signoff`` ran from 18:10 to 19:17. Its ECO stage was kept,
but the stage's copy of its result to ``5_route.odb`` gave that file a new
date, so the final stage ran again; it rebuilt the same GDS, and the views
equalled those kept from the first pass byte for byte. The verdict::

    SIGNOFF PASS cobar_mob: 29 passed; not applicable: frozen, antenna, levels, faults, record

====================================== ==========================================
Figure                                 Run 46
====================================== ==========================================
setup at SS, ``func`` and ``bist``     +0.3 ps, ``u_drain.discard_entry[11]`` to
                                       ``u_drain.dc_be[45]``
setup at TT and FF                     +151.4 ps and +226.4 ps
hold at FF, SS                         +3.4 ps (``cl1_req_data[33]`` into a
                                       register file), +13.8 ps
``shift`` at SS                        setup +8,150.6 ps, hold +13.8 ps
port skew at SS                        27.8 ps (at most 55.6)
cells, cell area                       108,292, 14,850.6 um2
wire, vias                             989,325 um, 1,311,418
power at TT in ``func``                102.69 mW, 11.52 mW in the clock network
IR drop                                2.20% (15.4 mV) on VDD
DRC                                    no violation (65 of 322 windows)
====================================== ==========================================

The project's checks all passed: ``check-clock-tree`` (clk insertion
313.8 ps and skew 61.8 ps, both set by the delayed ``u_bank3.e4_flushed``;
axi_clk 292.9 ps and 1.6 ps), ``check-macro-slack`` (62.8 ps),
``check-slvt`` (2.41%), ``check-clock-slew`` (48.3 ps at SS),
``check-reset-x``, ``check-floorplan`` and ``check-scan-shift`` (15 chains of
832 or 833 flops and one of 63). ``make clock-offset`` on the sign-off
inputs gives the offset of the integration notes, section 4: ``axi_clk``
may come 54.5 ps late (SS) or 14.4 ps early (FF) at its pin.

Setup at SS is met by 0.3 ps only. The ECO stops once its own extraction
meets every target, with no margin asked of the routed result, so the next
change to the layout may miss again by a few ps; the ECO's further rounds
are there for that.
