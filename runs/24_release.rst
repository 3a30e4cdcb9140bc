.. ===========================================================================
.. 24_release.rst : clean-checkout make signoff of commit 6274202
.. ===========================================================================

==================================================
Run 24: clean-checkout ``make signoff`` of 6274202
==================================================

One ``make signoff`` from a clean clone of commit 6274202, with an empty
build folder, on ten threads, rebuilt the block from the RTL to GDS through
the ECO stage, built the hand-off views, ran ``signoff run`` with
``--record`` and then the project's checks. Against run 22 (commit 442778a)
the commit changes no flow input: the flow, constraints and RTL are the same,
and the commits between carry run 22's views, figures and pending rows, the
run records and one change to the project's macro-slack check (section 4).
The run therefore also shows whether the flow repeats.

1. Stages
=========

The run started at 21:50 on 2026-12-26 and ended at 02:17 UTC on
2026-12-27, 4 hours 27 minutes in all. The times are those of the stage logs. Trials
of run 25 shared the machine on up to nine further threads while the tree
stage, routing and the ECO ran, which slowed the ECO (81 minutes, against 66
in run 22).

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
synthesis           4           98,897 cells
floorplan           4           222.48 x 139.05 um
placement           13          byte for byte run 22's ``3_place.odb``
clock tree          6           byte for byte run 22's ``4_cts.odb``
routing             95          byte for byte run 22's ``5_2_route.odb``;
                                the router's passes read as run 22's
                                (3,661, 53, 6, 4, 4, 0 violations in the
                                last six)
ECO                 81          byte for byte run 22's ``5_4_eco.odb``; the
                                ECO report equals run 22's
finishing           11          netlist byte for byte run 22's; the GDS
                                equal to run 22's but for the dates in its
                                library and structure headers
views               14          every view built and read back; the five
                                committed views equal the ones built
``signoff run``     27          SIGNOFF OPEN, see section 2
project checks      13          see section 3
=================== =========== ==============================================

The MD5 sums of the databases and of the netlist were compared with run
22's; the GDS was compared record by record with the dates of its
BGNLIB and BGNSTR records set to zero (19,283,330 records, equal).

2. Sign-off
===========

``signoff run`` of ``make signoff`` ended::

    SIGNOFF OPEN cobar_mob (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, levels, faults, record

================ ====================================================================
Check            Finding
================ ====================================================================
slack            setup -5.2 ps (-0.005163 ns) at SS in ``func`` and ``bist`` on 1 of
                 27,283 endpoints, ``u_bank3.entry_valid[1]`` to
                 ``u_bank3.release_pipe_slot[2]``, open under the setup row;
                 hold met at every corner, +4.7 ps at FF
clocks           ``u_bank0.entry_store[14]`` at 62.2 ps at TT in every mode,
                 open under the TT row; the other 21 items pass
rebuilt          5 of 5: the committed views are the ones built
record           not compared: ``--record`` wrote the 15 figures to
                 ``runs/signoff.csv``, and the file came out unchanged, so
                 every figure equals run 22's
================ ====================================================================

Every other check passed: lock, placement, size, structure, design, grid,
coverage, bench, equivalence, crossings, macros, LVS, parasitics,
electrical, corners, gate-level simulation, power (97.881 mW), mutants, DRC,
RTL, IR drop, routing, exceptions, constrained, sdc and goals.

3. Project checks
=================

=================== ======= ======================================================
Check               Result  Figure
=================== ======= ======================================================
check-clock-tree    FAIL    insertion 392.8 ps (350), skew 90.6 ps (80), at SS
check-macro-slack   PASS    57.0 ps in ``func``, 62.4 ps in ``bist`` (40)
check-slvt          PASS    1.87%, 2,014 of 107,479 cells (25%)
check-clock-slew    FAIL    17 pins at SS and 5 at FF in each mode over 60 ps,
                            worst 77.3 ps at ``clk_leaf_288/A``
check-reset-x       PASS    control outputs known after reset, RTL and final
                            netlist
check-floorplan     PASS    pins, macro columns, halos and outline
check-scan-shift    PASS    16 chains, 12,397 flops
=================== ======= ======================================================

``make signoff`` therefore ends with exit status 2 on the two failing
checks, which stand in ``signoff/pending`` as the project's own rows.

4. The macro-slack check
========================

Run 22's macro-slack check read 38.9 ps at
``u_cq2.u_rf_payload.u_macro/wdata_in[44]`` (from ``cl2_req_payload[4]``),
where an STA session of the same database read 57.0 ps. The port budgets
count from the register whose clock arrival lies nearest the mean, which
``at_mean_arrival`` chooses as the constraints are read. The check read the
constraints before the SPEF, so it chose that register from arrivals
without the wires: ``u_bank2.entry_owner[41]``, clocked at 367.7 ps at SS.
Sign-off reads the SPEF first, and its effective constraints of run 22 name
``u_cq2.rsp_data[89]`` (4,738 input delays) and, for ``axi_clk``,
``u_csr.write_toggle`` (220). Commit 6274202 makes the check read the
parasitics first and print the registers that it chose. On run 22's final
database it then named the same two registers as sign-off and read 57.0 ps
in ``func`` and 62.4 ps in ``bist``; with one replay register file ten times
slower it still failed in both modes, on 64 pins. Run 24 reads the same
figures. The check's limit and pins are unchanged.

5. Readings made during the run
===============================

On run 22's final database, which run 24 repeats:

- The failing setup path's largest step is on net ``net23867``. Its driver,
  ``wire23868`` (BUFx16f, fanout 30), stands at (149.9, 33.6) um, and its 30
  sinks lie at x 127 to 140 and y 58 to 68 um, about 30 um away. At the sink
  ``_127026_/B`` the final routing gives 153.8 ps of slew and 50.9 ps of
  wire delay, against 89.3 and 27.6 ps on the routed database before the
  ECO, where the path had +4.0 ps. The ECO swapped the driver from RVT to
  LVT and routed every net again; the OA211x2 behind the slow edge then
  takes 104.7 ps in place of 83.2 ps.
- The TT clock pin: the gate ``_180266__split6`` stands at (27.75, 46.84)
  um, and its two slow flops lie 26.5 and 14.6 um from it, the other five
  within 10.2 um. Run 25 tried a smaller split at global route.

6. Not done
===========

- No flow change was made for the open rows in this run; it repeats run 22
  to show that the committed flow rebuilds the same block from a clean
  checkout.
- The ECO's reroute still moves setup by about 29 ps; no second
  extraction and repair follows it.
- Run 25's gate split was not taken into a full run.
