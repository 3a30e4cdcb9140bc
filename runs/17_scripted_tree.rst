.. ===========================================================================
.. 17_scripted_tree.rst : scripted clock tree and full run of the frozen RTL
.. ===========================================================================

============================================================
Run 17: scripted clock tree and full run of the frozen RTL
============================================================

The RTL frozen at commit 378e826 was taken from synthesis to sign-off with
``make signoff`` (variant ``signoff``, ten threads) in a clone. Its stage
inputs equal commit 8c97e67: synthesis to routing ran on those of commit
d7d199d, which later commits do not change, and the ECO stage was run again
once the ECO scripts of commits 58dd05c and 8c97e67 were in. The clone kept
the ``flow/check_place.tcl`` and ``flow/stage_stamp.sh`` of commit 59fe698,
which no stage reads. Before the run, the margins were measured on run 12,
and the clock tree was designed and tried on the placement of run 16.

1. Margins from run 12
======================

The routed database of run 12 was timed twice in ``func`` at SS and FF, once
with its extracted SPEF and once with the placement estimate of the flow
(the platform's layer values), on the same netlist.

================================== ============ ========= =========
Gap, estimate against extraction   Population   p90       p99
================================== ============ ========= =========
hold slack, FF, ``func`` (ps)      519 under 20 4.1       12.4
hold slack, FF, ``shift`` (ps)     66 under 20  4.1       15.6
slew ratio, SS                     543 over 200 1.16      1.44
================================== ============ ========= =========

The hold margin was set to 12 ps (was 20) and the slew margin to 30%. The 42
slew misses of run 12 were estimated at 150 to 230 ps, on nets of 50 to 115
um driven by BUFx2 to BUFx5, INVx1 and INVx2, OR3x1, AND5x1 and flops. No
uniform margin below 53% catches them, so they are left to the ECO.

Run 12's database held 11,214 hold buffers (6,989 placed at the clock
stage). Following each chain to its end: 7,324 end on a scan input (shift
paths), 4,234 in logic, 371 on a data pin, 45 on a macro input and 3 on a
scan enable.

2. Flow constraints
===================

``scan_enable`` and ``mbist_mode`` start no timed path in the flow
constraints, since every sign-off mode holds them constant. The worst group
of run 16 (``mbist_mode``) is gone from the placement report.

The 40 ps macro margin was first given as a path delay both ways. At the
placement, with ideal clocks, it looked right. After the tree the stock
report read -375.7 ps, on paths into the macros::

    Endpoint: u_replay.u_rf_record1.u_macro/wmask_in[63] (internal path endpoint)
    1071.0 1071.0   max_delay
    ...    1233.4   data arrival time

A path delay to a macro input is checked as an internal endpoint, without the
capture clock's latency. Paths out of a macro were checked correctly (both
latencies and the uncertainty). The margin into the macros is now setup
uncertainty on the macro clock pins (73 ps, the 33 ps of the constraints and
the margin), and the run was started again from synthesis.

3. Clock tree
=============

3.1 The tree of run 12
----------------------

``make clock-stages`` on run 12's routed database with its SPEF, at SS,
gave the levels below (arrival at the output, worst of the level).

===== ============================== ======= ========= ======== =========
Level Cells                          Count   Delay     Slew max Arrival
===== ============================== ======= ========= ======== =========
1-3   trunk BUFx16f (LVT)            3       26 to 29  22.3     114.8
4-8   builder buffers BUFx12         45      27 to 35  47.4     315.8
8-11  register clock gates ICGx3     132     22 to 31  52.2     404.6
9-10  macro gates ICGx5              36      59 to 61  73.1     409.4
11-13 builder buffers behind gates   835     33 to 38  62.0     483.1
===== ============================== ======= ========= ======== =========

The nets of levels 11 and 12 drive 10 to 19 loads over up to 98 um, with
slews up to 156 ps at the pins. Registers sit 9 to 13 stages from the pin.

3.2 Trials on run 16's placement
--------------------------------

Each trial ran the pre-tree hook on run 16's placed database in a scratch
session, the stock builder on ``axi_clk`` only, and ``check-clock-tree``
with placement estimates at SS (before the macro gates and timing repair).

===== =================================================== ====== ====== ====== =====
Trial Change                                              Min    Mean   Max    Skew
===== =================================================== ====== ====== ====== =====
A     4-ary H-tree, 3 levels, 90 taps of 24, gates of 14  334.7  367.4  400.6  65.9
B     root split in halves, then quarters; taps of 16,    324.6  354.9  382.0  57.4
      gates of 12 within 25 um
C     B with BUFx24 trunk and nodes, BUFx12 taps          \-     \-     414.6  \-
D     B, last node doubled above six taps                 \-     \-     389.9  \-
E     B, last node doubled above twelve taps              324.6  355.6  385.0  60.4
===== =================================================== ====== ====== ====== =====

In A the root drove 245 um of wire and reached 154 ps of slew. BUFx24 has
the input capacitance of BUFx16f but a slower stage (30 against 25 ps).
Doubling the last node moved its load up a level. E was kept. A first full
tree stage with the macro gates hung by the old search on the nearest tree
nets put 28 of them on the two half nodes, whose nets then reached 251 ps of
slew and moved every register 50 ps later. The macro gates now hang on taps
of their own below the quadrant nodes, as ICGx8DC (ICGx5 reached 73 ps of
slew on the 25 fF pins).

3.3 The tree of run 17
----------------------

In the run, the pre-tree hook split the 132 register clock gates into 1,248
copies, gave 4,606 free-running flops 513 leaf buffers and the 36 macro gates
9 macro taps, and built 145 taps for 1,761 sinks::

    [INFO FLW-0973] 36 macro clock pins lead their drivers by 18.4 to 38.5 ps
    [INFO FLW-0975] axi_clk delayed by 202.6 ps with 11 buffers to 306.7 ps against clk 299.5 ps
    [INFO RSZ-0032] Inserted 2527 hold buffers.

Timing repair after the tree met setup (WNS +0.08 ps from 515 violating
endpoints) and hold with the 12 ps margin. ``check-clock-tree`` on the
database of the tree stage (placement estimate, SS) gave the figures below.

================================ ============= ============= =============
Figure (ps)                      Run 12 routed Run 13 trial  Run 17 tree
================================ ============= ============= =============
``clk`` flops, min               374.2         379.4         336.1
``clk`` flops, mean              424.1         441.0         362.4
``clk`` flops, max (insertion)   483.1         494.7         398.7
macro pins, min to max           371.5 - 412.0 353.2 - 478.5 312.6 - 342.4
skew, macro pins included        111.6         141.4         86.1
hold buffers at the tree stage   6,989         594           2,527
================================ ============= ============= =============

Insertion is 48.7 ps and skew 6.1 ps over their limits. Repair added about
13 ps to the latest register over the scratch trial E (385.0 ps).

4. Global route
===============

The layer capacities of ``flow/global_route.tcl`` were changed before the
run, from 0.40, 0.30 and 0.25 on M2, M3 and M4 to M7, to 0.55, 0.45, 0.35,
0.20, 0.20 and 0.10 on M2 to M7. The global route had no overflow.

======= ============= ============= =============
Layer   Run 12 demand Run 17 demand Run 17 usage
======= ============= ============= =============
M2      361,642       267,862       66.6%
M3      494,235       384,592       56.9%
M4      400,073       384,417       62.8%
M5      215,165       293,147       38.5%
M6      197,080       316,707       55.5%
M7      14,215        94,573        13.6%
======= ============= ============= =============

Repair after the global route met setup (+0.03 ps from 754 endpoints) and
left one hold endpoint at -18.8 ps, a scan input
(``u_bank2.entry_owner[20]$_DFF_P_/SI``), after 22 hold buffers. The stock
report then read WNS -13.3 ps and TNS -23.2 ps.

5. Detailed route
=================

The detailed router ran on ten threads with a violation report after every
pass. The table compares it with run 12 (six threads).

==================== ================ =====================
Pass                 Run 12           Run 17
==================== ================ =====================
0                    42,487, 44 min   36,432, 12.6 min
1                    7,717, 67 min    4,972, 15.0 min
2                    6,388, 60 min    3,447, 10.6 min
3                    171, 33 min      63, 4.7 min
last                 5 (none left)    0
whole route          217 min          44.6 min
peak memory          37.4 GB          36.4 GB
==================== ================ =====================

In the first pass, 46% of the violations were on M2 and M3 (rechecks 6,155
and 4,431, M2 shorts 1,824, M2 end-of-line 1,774). After pass 1, 47% were
end-of-line keep-outs on M2 (2,367 with spacing end-of-line), 12% spacing on
M3. They lay spread over the centre of the core, where the banks sit: the
busiest regions of 27 x 17 um held 134 to 188 each. Only 451 of 4,972 lay
within 5 um of a macro, against about 23% of the core area there.

6. ECO stage
============

The ECO read the routed database with its own extraction and repaired it:

.. code-block:: text

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -40.8     -380.1     -13.4     79      0
    slew and capacitance repaired          -40.8     -380.1     -13.4     21      0
    setup repaired                           5.4        0.0     -13.4     13      0
    hold repaired                            5.4        0.0       8.0     13      0

    Cells new, moved or resized: 102
    Nets rerouted: 261 (201 had wires)

Setup counts the 40 ps macro margin of the flow constraints. The 13 slews
left are on clock nets, which the ECO leaves alone. The first ECO routed the
261 nets incrementally around the kept wiring. Its first pass left 1,648
violations, the next 151, and from the fifth pass on it stayed at 75 (47
spacing on M1, 16 spacing and 9 shorts on M2, 2 shorts on M6), at about a
minute a pass, so it was stopped after seven passes with 57 left to run.
Run 15 had stalled the same way. The ECO now removes every signal wire and
routes the block again from its guides (commit 8c97e67): 36,257 violations
after the first pass, 5,044 and 3,824 after the next two, none after the
eighth, in 39.2 minutes, with no antenna repair needed.

The final report of the flow, with the extracted SPEF read for each corner
and the flow constraints (macro margin included), gave:

.. code-block:: text

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        -18.5      -80.9       10.6        0.0
    fast        215.9        0.0        7.2        0.0

The full reroute thus moved the worst setup path by 23.9 ps from the ECO's
own figure on the old wiring. A repair margin of 5 ps does not cover that.

7. The routed tree
==================

``check-clock-tree`` and ``make clock-stages`` on the final database with
its SPEF, at SS:

.. code-block:: text

    flops         12334    325.8    364.1    430.4   u_bank2.e3_candidate_cover[1]$_DFF_P_/CLK
    macro pins       36    312.3    327.0    343.1   u_cq2.u_rf_data2.u_macro/wclk
    clock gates    1284    281.8    341.0    387.5   _180308__split3/CLK
    FAIL  clk insertion 430.4 ps at u_bank2.e3_candidate_cover[1]$_DFF_P_/CLK is over 350 ps
    FAIL  clk skew 118.1 ps is over 80 ps
    FAIL  offset 110.8 ps from axi_clk to clk, u_csr.drain_hwm[1]$_SDFFCE_PN0P_/CLK to u_drain.issue_entry[10]$_DFFE_PP_/CLK, is over 80 ps

The nets of the tree compare with the placement estimate of trial B as
follows (wire delay and slew at the worst load).

=============================== ========= ==================== ====================
Net level                       HPWL (um) Estimate               Routed
=============================== ========= ==================== ====================
trunk, three nets               58        15 ps, 49 ps         6 to 10 ps, 35 ps
root to the halves              109       15 ps, 52 ps         46 ps, 140 ps
halves to the quarters          69        8 ps, 31 ps          4 ps, 28 ps
quarters to the regions (H)     108       18 ps, 61 ps         46 ps, 148 ps
regions to the taps             34        21 ps, 79 ps         21 ps, 84 ps
gate to flops                   13        1 ps, 57 ps          4 ps, 88 ps
=============================== ========= ==================== ====================

The trunk came out faster than its estimate, but the two long H-tree nets,
the root's 109 um and the quarters' 108 um, each lost about 30 ps and reached
140 to 148 ps of slew, which the next levels carry on. These two nets need a
repeater at each branch end, or a wide rule, before the tree can meet its
budget. The worst gate net (87.7 ps) drives 12 flops over 48 um.

The first finishing stage of run 17 left 696 tree nets named like their
buffers (``clk_leaf_0`` the buffer, ``clk_leaf_0`` its net). Sign-off's
gate-level simulation then stopped on the netlist, and it found no
parasitics for those nets. The ECO's own extraction and SPEF read had the
same fault, so the ECO repaired setup and hold with the tree nets unloaded.
With the nets renamed in the finishing stage (commit 625659d), the final
report read:

.. code-block:: text

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        -23.6     -283.2       24.1        0.0
    fast        215.9        0.0      -14.6      -29.3

8. Sign-off
===========

``signoff run`` of ``make signoff`` (``--record``, ten jobs) ended::

    SIGNOFF FAIL cobar_mob (not signed off): 24 passed; failed: ir, slack, rebuilt; open: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The failures and open items, in every mode they touch:

================ ====================================================================
Check            Finding
================ ====================================================================
slack            setup -25.6 ps at SS (func and bist), ``dc0_ready`` to
                 ``u_bank0.drain_state[6]``, 59 endpoints, -334 ps in all; hold
                 -14.6 ps at FF (func, bist, shift), a scan input of
                 ``u_bank2.entry_owner[20]``; output ``cl2_req_ready`` -6.2 ps
ir               3.87% on VDD (27.1 mV at ``u_cq2.u_rf_payload``), 3.18% on VSS
electrical       14 pins over 320 ps at SS, worst 366.7 ps at ``_125177_/A1``
clocks           clock-pin slew 63.5 ps at TT on 11 of 12,397 pins (149.4 ps on
                 102 pins in run 12)
rebuilt          the committed timing models were those of the first finishing
                 stage; with the models of this one committed,
                 ``signoff run --only rebuilt`` passed 5 of 5
================ ====================================================================

Gate-level simulation, parasitics, equivalence, crossings, LVS, DRC (65 of
322 windows), power, the SDC checks and the goals passed. The first
``signoff run``, on the database with the net-name clash, had stopped in
gate-level simulation and found 696 nets without parasitics.

The project's own checks after it: the macro slack check passed (worst 42.7
ps in ``func`` and 43.7 ps in ``bist`` against 40), the SLVT check passed
(1.84%, 1,980 of 107,489 cells), the four-state reset check passed on the RTL
and on the final netlist, the floorplan check and the scan shift simulation
through all 16 chains of the final netlist passed, and the clock-tree check
failed (section 7). The
clock-slew check failed on 201 pins at SS and 57 at FF in each mode, worst
148.4 ps at the inputs of the nodes fed by the two long H-tree nets, then the
macro taps (up to 99.8 ps).

9. Not done
===========

- The clock tree misses insertion, skew and clock slew. The fix found here
  (repeaters or a wide rule on the two long H-tree nets) was not built.
- The ECO repaired setup and hold on an extraction without the tree nets, and
  its 5 ps setup margin did not cover the full reroute. Neither was run again.
- The IR drop rose from 2.67% (run 12) to 3.87%, and its cause was not read.
- The output paths of ``cl*_req_ready`` and ``cl*_rsp_valid`` (11 and 12
  levels) were not changed, since their fix at the cause is an RTL change
  after freeze.
- TT and FF insertion, and the port means of run 17 at TT and FF, were not
  read for the integration notes.
- Run 17 is not a clean-checkout run: synthesis to the tree stage were run by
  ``make place`` and ``make cts`` in the clone and kept by their stamps, and
  ``make signoff`` was started three times (stopped at the stalled ECO route,
  then after the net-name fault in the finishing stage). The release run
  (``--release``) was not made.
