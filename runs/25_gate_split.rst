.. ===========================================================================
.. 25_gate_split.rst : register-gate split trials at global route
.. ===========================================================================

=======================================================
Run 25: register-gate split trials at global route
=======================================================

While run 24 rebuilt commit 6274202, two variants of the register-gate split
in ``flow/clock_prepare.tcl`` were built through the tree stage and global
routing of the flow, in clones of that commit, on run 22's placed database
(byte for byte the placement of runs 18, 19, 22 and 24), on three threads
each: A and B from 22:01 to 22:46 UTC on 2026-12-26, C, which followed from
A's figures, from 23:06 to 00:01, and D, which followed from C's, from 00:10
to 01:05 on 2026-12-27. None is in the flow. The
hooks are in ``runs/25_gate_split.patch``.

1. Cause
========

Run 22's one clock pin over 60 ps at TT, ``u_bank0.entry_store[14]``
(62.2 ps), and its neighbour ``u_bank0.bundle[86]`` (59.5 ps) are two of the
seven flops on the register gate ``_180266__split6``. Read from run 22's
final database, the gate stands at (27.75, 46.84) um, and those two flops
lie 26.5 and 14.6 um from it (Manhattan), the other five within 10.2 um,
where they see 31.3 to 32.3 ps. The split clones each register gate until
every copy drives at most 12 flops within 25 um across and puts the copy in
the middle of its flops, which allows a flop 25 um or more from its gate.
The same two flops are the worst clock pins at SS in the project's
clock-slew check (71.0 and 68.6 ps), beside tap and leaf-buffer inputs.

2. Variants
===========

========= ===================================================================
Variant   Change
========= ===================================================================
22        the flow as committed (run 22's tree stage and global route)
A         each gate copy's flops within 15 um across, in place of 25
B         A, and at most 8 sinks on each register tap, in place of 16
C         A, and at most 4 taps on each last region node, in place of 6
D         A, and each last region node in the middle of its own taps, in
          place of the middle of its 2 x 2 block of tap regions
========= ===================================================================

3. Figures
==========

All at SS from the global routes. Insertion and skew are from the flow's
``5_1_clock_routes.rpt``; the slews, setup and hold from
``scripts/grt_clock_slews.tcl`` (committed with this record) on each
variant's ``5_1_grt.odb``. No variant overflowed.

=================================== ============ ============ ============ ============ ============
Figure                              22           A            B            C            D
=================================== ============ ============ ============ ============ ============
register gates after the split      1,250        1,603        1,603        1,603        1,603
leaf buffers                        512          548          548          548          548
register taps                       145          192          355          192          192
hold buffers at the tree stage      2,170        2,193        2,540        2,351        2,408
hold buffers at global route        2            514          3            276          2
``clk`` insertion                   395.4 ps     378.1 ps     403.5 ps     395.1 ps     388.6 ps
``clk`` skew (macros included)      88.4 ps      59.5 ps      91.1 ps      87.1 ps      84.0 ps
tree buffer inputs over 60 ps       6 (71.1)     3 (64.8)     27 (98.8)    13 (121.6)   5 (79.8)
gate clock pins over 60 ps          3 (61.9)     0 (56.4)     0 (30.3)     0 (59.6)     6 (62.9)
flop clock pins over 60 ps          7 (85.5)     0 (56.2)     0 (56.2)     0 (56.2)     0 (56.2)
worst setup slack                   -16.8 ps     -24.9 ps     -4.3 ps      -18.6 ps     -19.6 ps
setup TNS                           -58.2 ps     -353.1 ps    -23.3 ps     -44.6 ps     -149.0 ps
worst hold slack                    +10.3 ps     +11.7 ps     +5.1 ps      +11.8 ps     +4.1 ps
=================================== ============ ============ ============ ============ ============

Worst pins are given in brackets. Variant 22's figures equal run 22's stage
report (395.4 and 88.4 ps, 9 tree and gate pins over 60 ps).

4. Reading
==========

- A removes every flop and gate clock pin over 60 ps at SS, the two of the
  TT row among them, and takes skew from 88.4 to 59.5 ps, within the 80 ps
  limit. Insertion falls by 17.3 ps, to 378.1 ps, still over 350 ps. Three
  tap inputs stay over 60 ps (64.8, 64.4 and 60.3 ps).
- A costs setup at global route: -24.9 ps and -353.1 ps of TNS, against
  -16.8 and -58.2 ps. The 15 worst endpoints are all registers of
  ``u_bank1`` (``e3_candidate_bundle``, ``e3_candidate_owner``,
  ``e3_found``). At the worst, ``e3_candidate_bundle[18]`` (-24.9 ps in A,
  +27.8 ps in variant 22), the launch clock of ``u_bank1.origin[0]`` comes
  15.4 ps later and the capture clock 6.2 ps later, so the tree costs 9.2
  ps; the data path is 44.5 ps longer and runs another way, through three
  long-wire buffers (``wire23948`` to ``wire23950``, 129.5 ps) that the
  same endpoint's worst path in variant 22 does not have. The loss is
  mostly in the repair's placement of data buffers, not in the tree. The
  global-route repair of A also placed 514 hold buffers at its end, against
  2, the last on a scan input (``u_bank0.be[100]``/SI).
- B doubles the register taps, and the region nodes then drive up to six
  taps each over the same distances with twice the taps: 27 tap inputs
  exceed 60 ps, up to 98.8 ps, and insertion and skew are worse than in
  variant 22. Its setup at global route is the best of the three.

5. Decision
===========

Neither variant is adopted in this session: a full run takes about four
hours, and run 24 was already rebuilding the committed flow. A is the next
attempt for the clock-tree, clock-slew and TT clock-pin items, judged at
global route first with the setup loss in ``u_bank1`` read and its figures
built a second time; B's, C's and D's tap and node inputs show that the
last node level is where the tree's slew is lost.
