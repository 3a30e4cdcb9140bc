.. ===========================================================================
.. 38_release.rst : make signoff runs 38 to 40 of the revised RTL
.. ===========================================================================

==========================================================
Runs 38 to 40: ``make signoff`` of the second RTL revision
==========================================================

The second RTL revision (commit c6f1393) measures the flush key in every unit
from the oldest bundle that the port shows, raises it to the next bundle to
commit, and lets a bank issue a drain read every cycle. Each run below was
one ``make signoff`` from a clean clone with an empty build folder, on twelve
threads (``SIGNOFF_THREADS=12``). Runs 38 and 39 were stopped after the
clock-tree stage, because their placement missed setup by far more than the
flow's repairs recover, and each led to a change of the RTL's structure that
keeps every register and the behaviour. Run 40 stopped at global route, run
41 continued it, and the restructure was then taken back because it broke
the starting utilization (section 4).

1. Run 38, commit 62dffcd
=========================

Started at 20:23 UTC on 2026-12-28. Synthesis gave 98,745 cells (12,494
``clk`` flops and 63 ``axi_clk`` flops). Placement, timed at the slow corner
with placement parasitics, read -212.3 ps of setup and -22.2 ns of TNS
(``3_place_paths.rpt``):

::

    slack ps  ends   levels  start                end group
      -212.3      7     17  dc3_ready            u_bank3.drain_bundle[*]
      -210.4      6     16  dc3_ready            u_bank3.named_bundle[*]
      -201.0      7     18  dc0_ready            u_bank0.drain_bundle[*]
      -181.7      2     16  dc0_ready            u_bank0.named_owner[*]
      -165.4      7     18  sq_flush_bundle[*]   u_replay.flush_key[*]
      -155.9      1     17  sq_flush_bundle[*]   u_bank3.e4_flushed

The cache's ready (555 ps budget) reaches ``discard`` in the drain unit, the
bank's ``drain_issue``, and ``named_taking``, which entered each of the 24
entries' ``drain_ready`` ahead of the eight-class search and the drain
bundle's advance. The named flush bundle (500 ps budget) was compared with the
origin, then with the next bundle to commit, and the chosen bundle compared
again with the oldest bundle. The repair after the clock tree stayed at
-203.9 ps on ``u_bank3.drain_bundle[6]`` from iteration 1,040 to 1,140, and
the run was stopped at 21:02.

Commit bc17349 finds the classes with and without the named store and
selects on ``named_taking`` last, and forms both flush keys beside the
comparison that chooses between them.

2. Run 39, commit 5381ffe
=========================

Started at 21:06. Synthesis gave 101,512 cells. Placement read -150.5 ps,
-19.2 ns of TNS:

::

    slack ps  ends   levels  start                end group
      -150.5      6     15  sq_flush_bundle[*]   u_cq3.flush_key[*]
      -144.3      1     16  sq_flush_bundle[*]   u_bank0.e4_flushed
      -134.8      7     16  dc3_ready            u_bank3.drain_bundle[*]
       -96.2      6     14  dc3_ready            u_bank3.named_bundle[*]
       -76.1    128     15  u_cq2.u_rf_payload.  u_cq2.rsp_data[*]
                            u_read_gate.u_icg

The worst flush path spent 232 ps from the port to its first logic gate in
the input buffer and two placement buffers, since the bundle goes to all nine
units, then 330 ps in two six-bit comparisons built as ripple chains of MAJ
cells, and 147 ps in the key select. On the drain path, synthesis had merged
the two advances of the drain bundle again and put the +1 and +2 after the
select on ``named_taking``. The repair after the clock tree stood at -87.8 ps
on ``u_bank0.drain_bundle[1]`` at iteration 880, and the run was stopped at
21:45.

Commit 85a19e0 finds, from registers alone, for each of the 64 bundle numbers
whether a flush naming it is raised to the next bundle to commit, whether it
lies below the oldest bundle and, in each bank, whether it removes e3
(``raise_table``, ``wrap_table``, ``e3_flush_table``), so that the port's
bundle only selects an entry of each. It keeps the drain pick's two outcomes
apart as kept wires, so the select on ``named_taking`` stays last.

Both commits change no register, port or behaviour. A scratch Yosys script,
not committed, read each changed module of 85a19e0 beside that of c6f1393 at
``BANK_DEPTH`` 24 with the register files cut out, and ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` proved ``mob_bank``, ``mob_cq`` and
``mob_replay`` equal. ``make test`` (12 of 12), ``make probe`` (7 of 7) and
the function checks of ``signoff run`` (lock, design, bench, coverage and
mutants) passed on 85a19e0.

3. Run 40, commit 85a19e0
=========================

Started at 21:46. Synthesis gave 106,882 cells, 5,370 more than run 39 for
the flush tables. Placement read -149.8 ps and -7.6 ns of TNS, with 11 to 14
levels on the worst flush paths:

::

    slack ps  ends   levels  start                end group
      -149.8      7     14  sq_flush_bundle[*]   u_cq0.flush_key[*]
      -130.1      7     13  sq_flush_bundle[*]   u_bank1.flush_key[*]
       -92.0      1     11  sq_flush_bundle[*]   u_bank2.e4_flushed
       -40.8      1     11  _194590_             cl0_req_ready
       -29.1      7     11  dc0_ready            u_bank0.drain_bundle[*]

The worst path still spends 201 ps between the port and its first gate, in
the input buffer and two placement buffers, then 286 ps in the table lookup
(seven levels of AND-OR rather than a mux tree), 125 ps in two buffers on
the select and 44 ps in the key select. The drain paths from ``dc*_ready``
now come within 30 ps. The repair after the clock tree ended at -3.6 ps of
worst setup, and the repair on the global routes, with the first route free
of overflow (M2 71%, M4 68%, M3 61% used), at -30.8 ps on
``u_bank1.flush_key[0]``, with 2 hold endpoints left at -10.8 ps on scan
inputs. The incremental route after that repair then stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Horizontal congestion
      srcs: ... net:u_bank0.wrap_table[39] net:u_bank0.wrap_table[46] ...
      comment: capacity:14 usage:15 overflow:1
      bbox = (108.8700, 50.1600) - (109.4400, 50.7300)

One horizontal cell in bank 0, where the nets of a flush table meet, was one
track over. M4, the busiest horizontal layer after M2, keeps back 0.30 of its
capacity from commit 8bec9c5 (0.35 before), which was taken back with the
restructure, since the RTL of c6f1393 has no flush tables.

4. Run 41 and the utilization
=============================

Run 41 was ``make signoff`` of 8bec9c5 on run 40's build folder, which kept
synthesis to the clock tree. Its global route had no overflow (M2 to M7 at
49.8% in all), the repair on the global routes ended at -47.8 ps of setup on
``u_bank1.flush_key``, and detailed routing had started when the run was
stopped at 00:18.

A CI dry run of f23dce2 (the RTL of 85a19e0) failed the floorplan check::

    FAIL  starting utilization 54.7%, target 52.0%

The check counts the synthesized cells as their scan twins, with the macros,
over the fixed core of 29,746 um2. The restructure raised the synthesized
area by 750 um2:

========= ========== ============== ===========================
Run       Commit     Cells          Synthesized area (um2)
========= ========== ============== ===========================
38        62dffcd    98,745         14,273.1
39        5381ffe    101,512        14,582.8
40        85a19e0    106,882        15,023.4
========= ========== ============== ===========================

The target allows 0.5% above 52%, about 100 um2 over run 38's area, and the
die (30,936 um2) is 64 um2 under the 31,000 um2 limit, so the core cannot
grow. Commit e3fb5a4 takes bc17349 and 85a19e0 back, and the RTL is again
that of c6f1393. The timing of the paths from ``dc*_ready`` and
``sq_flush_bundle`` is open on it.

5. Not run
==========

- No layout of the frozen RTL went past the clock tree, so its routed
  timing, DRC, LVS, power, IR drop and sign-off checks are not known.
- A restructure of the two late paths that costs under about 100 um2 was not
  tried. The flush tables' lookup was built by synthesis as AND-OR chains of
  seven levels; a mux tree of three levels was not tried either.
- ``flow/flow.mk`` is not an input of the stage stamps, so a change of
  ``ECO_ROUNDS`` alone keeps an ECO stage built with the old count.
