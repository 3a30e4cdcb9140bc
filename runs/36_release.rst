.. ===========================================================================
.. 36_release.rst : release 1.1, make signoff runs 36 and 37
.. ===========================================================================

====================================================================
Runs 36 and 37: release 1.1, ``make signoff`` of 9cef590 and bac9c0f
====================================================================

Run 36 was one ``make signoff`` from a clean clone of commit 9cef590, with an
empty build folder, on fourteen threads (``SIGNOFF_THREADS=14``), from 23:52
UTC on 2026-12-27. It carried the tree of run 32's variant F (commit
b362098), the ECO of runs 34 and 35 with a second round after any round that
still fails, and a new slew repair in the ECO (commit 9cef590, section 1).
Its sign-off missed hold at FF by 1.1 ps on four register-file inputs, a
constraint fault of the flow (section 3). Commit 9fee1bb mends it in the
ECO, and run 37, ``make signoff`` of bac9c0f on run 36's build folder,
redid the ECO and every step after it.

1. Trial on run 34's routed database
====================================

Before run 36, the ECO of commit 9cef590 ran in a session on a copy of run
34's routed and filled database (``5_3_fillcell.odb``) with run 34's
extraction of it, on fourteen threads, round by round as ``make eco`` runs
them. Run 36 later rebuilt that database byte for byte (section 2), so the
trial ran run 36's ECO ahead of it: run 36's ECO report equals the
trial's line for line, but for a timing-only pass that the trial ran
between its first and second rounds.

Commit 9cef590 changes the ECO's slew repair. A net that ``repair_design``
leaves over the limit on its extracted wire is sized up in place only where
a size passes every pin of the net 10% under the limit (288 ps); otherwise
a buffer goes halfway between the driver and the centre of the failing
loads and takes every load farther from the driver than itself. Sizing
alone (commit 75b1908) had fixed ``net16594`` on its old wire, but once
rerouted the net read 330.6 ps on five pins (run 35's second round,
``runs/33_release.rst``): its 46 fF of wire, with loads from 91 to 196 um
along x and the driver at the east end, sets the slew, and the largest
driver took it only from 378.4 to 330.6 ps.

=================================== ========= ========== ========= ======
Step                                Setup ps  TNS ps     Hold ps   Slews
=================================== ========= ========== ========= ======
round 1, routed, extracted          -12.9     -41.9      +5.4      155
round 1, slew and capacitance       -12.9     -41.9      +5.4      0
round 1, setup and hold repaired    +8.1      0.0        +5.4      0
round 2, routed, extracted          +2.4      0.0        +5.5      2
round 2, slew sized, repaired       +7.5      0.0        +5.5      0
round 3, routed, extracted          +7.5      0.0        +5.5      0
=================================== ========= ========== ========= ======

Round 1 put one buffer on ``net16594`` at (150.0, 104.0) um, taking 6 of its
8 loads, sized that buffer to BUFx6f and one inverter to INVx3, and changed
45 cells in all (5 of them swapped in place), with 1,841 nets routed again,
64 of them planned by the global router. The router was clean after four
passes (8,811, 392, 178 and 0 violations) in 24 minutes, on a machine
shared with run 36's placement.

Routed and extracted, ``net16594`` was within the limit (12.5 fF of wire to
the buffer, 15.6 fF after it), and two other pins were over it:
``output3152/A`` at 339.0 ps on ``net3151`` and ``_123086_/B`` at 323.2 ps
on ``net15470``. ``repair_design`` had sized both drivers in round 1
(INVx1 to INVx2, BUFx2 to BUFx3) on its own estimate of a wire that, routed,
is much longer than its pins' spread: 190.3 um for 40 um (``net3151``,
100.2 um of it on M7) and 194.6 um for 88 um (``net15470``). The ECO's slew
step reads the nets that ``repair_design`` changed on that same estimate,
so it passed them; the next round's extraction catches them, and a miss
left so by the last round would stand. Run 34's first round had left the
same two pins, at 338.2 and 322.1 ps.

Round 2 sized those two drivers on their extracted wires (BUFx4, INVx3),
changed 2 cells, routed 154 nets again (1 planned) clean in four passes
(663, 63, 37 and 0 violations) in 20 minutes, and, routed and extracted,
the database met every target of the ECO: setup +7.5 ps, hold +5.5 ps, no
slew or capacitance miss.

2. Run 36
=========

Times are those of the stage logs. The trial of section 1 shared the
machine on fourteen more threads until 00:56. Its second round's router ran
from 00:33 to 00:54, and run 36 was held (SIGSTOP) from 00:46 to 00:53 at
the start of its detailed route, so that the two routers never shared the
memory.

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
synthesis           4           98,897 cells
floorplan           3           222.48 x 139.05 um
placement           15          byte for byte run 33's ``3_place.odb``
clock tree          6           byte for byte run 34's ``4_cts.odb``
global route        27          no overflow; setup +5.8 ps after repair in
                                the report, insertion 337.0 ps, skew
                                57.1 ps, no tree pin over 60 ps, as run 34
detailed route      53          7 held; byte for byte run 34's
                                ``5_2_route.odb``, clean after 7 passes
                                (38,113, 5,287, 3,899, 95, 6, 6, 0)
ECO                 57          two rounds and a timing round, as the trial
finishing           12          worst setup slack +7.53 ps in the flow's
                                final report
views               7           every view built and read back
``signoff run``     26          SIGNOFF FAIL, see below
=================== =========== ==============================================

``signoff run`` ended::

    SIGNOFF FAIL cobar_mob (not signed off): 26 passed; failed: slack, clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

================ ====================================================================
Check            Finding
================ ====================================================================
slack            hold -1.07 ps at FF in ``func`` and ``shift``, 4 of 27,665
                 endpoints, ``cl1_req_data[90]`` and three more inputs into
                 ``u_cq1.u_rf_data1.u_macro/wdata_in``, 2.979 ps in all;
                 setup +7.5 ps at SS, so the setup row of
                 ``signoff/pending`` failed as stale
clocks           every clock pin within 60 ps; the TT slew row failed as stale
rebuilt          2 of 5: the committed Liberty views were run 24's
================ ====================================================================

Every other check passed, among them routing, DRC, LVS, IR drop (2.17%),
power (99.71 mW), electrical and the SDC checks. The project's checks were
stopped when the hold miss had been read; run 37 ran them.

The project's clock-tree check with the TT and FF Liberty, and ``make
clock-stages`` at SS, were run on run 36's final database in sessions of
their own; their figures stand in the specification, section 11.7, and the
integration notes, section 4.

3. Hold into the register files
===============================

The ECO had read the same path at +7.0 ps. Timed in the ECO's own setting on
run 36's final database, the path has the same data arrival as at sign-off
(250.72 against 250.6 ps) and the same clock arrival at the macro's write
clock (193.70 ps), but no clock uncertainty, where sign-off adds the clocks'
8 ps. The flow constraints give the register files' clock pins their 40 ps
setup margin as a setup uncertainty on the pins (``set_clock_uncertainty
-setup`` on ``$macro_clock_pins``). OpenSTA then takes the pins' own
uncertainty for hold as well, which the constraints leave at zero, so every
repair before sign-off timed hold into a register file 8 ps short. Run 18's
record notes a macro input at +4.4 ps in the ECO and -2.9 ps at sign-off,
the same gap.

Commit 9fee1bb restores the 8 ps of hold uncertainty on those pins in the
ECO after it reads the constraints. Timed so, run 36's final database reads
the same four endpoints at -0.98, -0.89, -0.38 and -0.36 ps (sign-off:
-1.07 to -0.4 ps, 2.979 ps in all). The constraints themselves are a
synthesis input, so mending them there redoes every stage; they are left
as they stand and the stages before the ECO still repair those paths 8 ps
short, which the ECO makes up.

The rerun also found a fault of the stage stamps: the routing stage's
exclusion of the ECO's ``5_4`` files applied to the eco stage as well, so a
changed ECO hook left the old ``5_4_eco.odb``, the next record stamped it
with the new key, and the eco stage was kept. The first ``make signoff`` of
9fee1bb on run 36's folder kept the old ECO in this way and was stopped;
commit bac9c0f fixes the stamps.

4. Run 37
=========

Run 37 was ``make signoff`` of a clone of commit bac9c0f on run 36's build
folder, on fourteen threads, from 03:24 UTC on 2026-12-28. Commits 9fee1bb
and bac9c0f change only the ECO and the stamps, so the stamps kept
synthesis, floorplan, placement, tree and routing from run 36, which had
built them from an empty folder, and the run redid the ECO and every step
after it. It is therefore not itself a run from an empty build folder.

=================== =========== ==============================================
Stage               Time (min)  Result
=================== =========== ==============================================
synthesis to route  0           kept from run 36
ECO                 59          see below
finishing           10          GDS and final report
views               10          every view built and read back
``signoff run``     26          SIGNOFF FAIL, see below
project checks      11          all seven pass
=================== =========== ==============================================

=================================== ========= ========== ========= ======
Step                                Setup ps  TNS ps     Hold ps   Slews
=================================== ========= ========== ========= ======
round 1, routed, extracted          -12.9     -41.9      -1.0      155
round 1, slew and capacitance       -12.9     -41.9      -1.0      0
round 1, setup repaired             +8.1      0.0        -1.0      0
round 1, hold repaired              +8.1      0.0        +3.1      0
round 2, routed, extracted          -3.4      -3.4       +3.1      2
round 2, slew and capacitance       +7.6      0.0        +3.1      0
round 2, setup and hold repaired    +7.6      0.0        +3.1      0
round 3, routed, extracted          -8.9      -8.9       +3.2      0
=================================== ========= ========== ========= ======

With the register files' hold uncertainty restored, round 1 read hold at
-1.0 ps and put 22 hold buffers on its 22 failing endpoints, beside the
slew repair of the trial (one buffer on ``net16594``, two drivers sized)
and 30 buffers of ``repair_design``. It changed 67 cells (5 swapped in place) and routed
2,209 nets again, 108 of them planned, clean after five passes (8,875, 393,
201, 1 and 0 violations) in 22 minutes. Routed and extracted, one endpoint
missed setup by 3.4 ps, ``u_drain.dc_addr[94]``, at the end of the fan-out
tree of ``u_drain.discard_entry[16]`` (BUFx6f, BUFx5, BUFx5, BUFx16f,
BUFx6f with 74 loads, BUFx12f with 70 loads), and the same two slew pins as
in the trial stood over the limit.

Round 2 sized those two drivers, and ``repair_design`` split the 74-load
net with a BUFx24 (``load_slew25586``, 45 of the loads). On the round's
estimate, in which the two nets of that buffer are estimated from placement,
setup read +7.6 ps. It changed 4 cells and routed 225 nets (4 planned) clean
after four passes in 20 minutes. Routed and extracted, the same endpoint
reads -8.9 ps: from ``load_slew24236`` to ``place19804`` the path takes
217.2 ps against 211.8 ps after round 1, and 5.6 ps more in all, where the
round's estimate had it 11.0 ps faster. That round is the ECO's last
repair round (``ECO_ROUNDS = 2``), so its result stands.

``signoff run`` of ``make signoff`` ended::

    SIGNOFF FAIL cobar_mob (not signed off): 26 passed; failed: clocks, rebuilt; open: slack; not applicable: frozen, antenna, levels, faults, record

================ ====================================================================
Check            Finding
================ ====================================================================
slack            open: setup -8.9 ps (-0.008907 ns) at SS in ``func`` and ``bist``
                 on 1 of 27,665 endpoints, ``u_drain.discard_entry[16]`` to
                 ``u_drain.dc_addr[94]``, as the ECO's last timing round read
                 it; hold met at every corner, +3.1 ps at FF
clocks           every clock pin within 60 ps; the TT slew row of run 24 failed
                 as stale
rebuilt          2 of 5: the committed Liberty views were run 24's
record           not compared: ``--record`` wrote the 15 figures to
                 ``runs/signoff.csv``
================ ====================================================================

Every other check passed: lock, placement, size, structure, grid, coverage,
bench, design, equivalence, crossings, mutants, LVS, macros, gate-level
simulation, parasitics, electrical, corners, power (99.71 mW), RTL, DRC (65
of 322 windows), IR drop (2.17%), exceptions, constrained, SDC, routing and
goals.

The project's checks after it, on the final database and netlist:

=================== ======= ======================================================
Check               Result  Figure
=================== ======= ======================================================
check-clock-tree    PASS    insertion 311.0 ps (350), skew 56.6 ps (80), at SS;
                            ``axi_clk`` 302.8 ps; crossing offsets -26.4 to
                            33.0 ps
check-macro-slack   PASS    worst 51.3 ps in ``func`` and ``bist`` (40)
check-slvt          PASS    2.34%, 2,514 of 107,263 cells (25%)
check-clock-slew    PASS    no clock pin over 60 ps in any mode; worst 48.3 ps at
                            SS and 44.2 ps at FF
check-reset-x       PASS    33 control outputs known 64 cycles after reset
check-floorplan     PASS    pins, macros and halos as planned
check-scan-shift    PASS    16 chains, 12,397 flops, shifted through the final
                            netlist
=================== ======= ======================================================

After the run, its views and ``runs/signoff.csv`` were committed, and
``signoff/pending`` reduced to the setup row with run 37's figure (commits
69d387e and 2c38fe3).

``signoff run --release`` of a clone of 2c38fe3 on run 37's results, with
its own output folder and fourteen jobs, 26 minutes beside a CI dry run,
ended::

    SIGNOFF FAIL cobar_mob (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, faults

With the views and rows of run 37 committed, rebuilt passed 5 of 5, record
17 of 17 against ``runs/signoff.csv`` as run 37 wrote it, and clocks 25 of
25. Slack failed on the setup row alone, at the same -8.9 ps in ``func``
and ``bist``: the release bars allow no open row.

5. Against run 24
=================

=================================== ===================== =====================
Figure                              Run 24 (6274202)      Run 37 (bac9c0f)
=================================== ===================== =====================
setup at SS                         -5.2 ps, 1 endpoint   -8.9 ps, 1 endpoint
hold at FF                          +4.7 ps               +3.1 ps
clock insertion, skew at SS         392.8 ps, 90.6 ps     311.0 ps, 56.6 ps
clock pins over 60 ps               1 at TT (62.2 ps);    none
                                    17 tree pins at SS
port skew                           30.5 ps               25.9 ps
ECO cells changed                   1,402                 67 and 4
ECO nets routed again               every net             2,209 and 225
``make signoff`` from an empty      4 h 27 min with the   3 h 29 min to the end
build folder                        checks, 10 threads    of ``signoff run``,
                                                          7 min of it held, no
                                                          checks (run 36, 14
                                                          threads)
power at TT in ``func``             97.88 mW              99.71 mW
cell area                           14,581.7 um2          14,740.3 um2
SLVT cells                          2,014 (1.87%)         2,514 (2.34%)
macro-path setup margin             57.0 ps               51.3 ps
IR drop                             2.17%                 2.17%
=================================== ===================== =====================

6. Not run
==========

- No ``make signoff`` from an empty build folder ran the release commit:
  run 36 did so for 9cef590, whose ECO timed hold into the register files
  8 ps short, and run 37 redid the ECO and later steps on run 36's
  databases.
- The flow constraints still leave the register files' clock pins without
  hold uncertainty; every stage before the ECO repairs those paths 8 ps
  short.
- No third ECO repair round (``ECO_ROUNDS = 2``): it would repair the
  -8.9 ps, but its own routed result would again be timed with no repair
  after it.
- The routed tree's length by layer and the tree cells' displacement from
  their planned places (review findings CX-6 and CX-8) were not read.
