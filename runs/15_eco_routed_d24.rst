.. ===========================================================================
.. 15_eco_routed_d24.rst : ECO on the routed database of run 12
.. ===========================================================================

===========================================
Run 15: ECO on the routed database
===========================================

The misses of run 12 (setup -25.8 ps, clock-pin slew 149.4 ps at the typical
corner, 42 data slews, macro paths under 40 ps) were taken up by a scripted
ECO on its routed database, ``make eco FLOW_VARIANT=signoff FLOW_THREADS=6``
in a copy of run 12's build, on the flow of commit 5b9d975 with the ECO
scripts added. ``flow/eco.tcl`` extracts the routed design, splits slow clock
leaves, repairs slew, setup with a 40 ps margin on every macro path, and
hold, legalizes the changed cells with the others locked, and removes the
wires of every net whose pins changed. ``flow/eco_route.tcl`` routes those
nets in detail. The repairs reached their targets. Detailed routing did not:
the router's first pass failed on the repaired database, so the ECO is not a
stage of ``make signoff`` and run 12 stays the latest sign-off attempt.

1. Repairs
==========

The slow corner reads clock pins 1.04 to 1.39 times slower than the typical
corner on this layout, so leaves with a clock pin over 62 ps at the slow
corner were split, which covers every pin over 52 ps at the typical corner.
The ECO report (``5_4_eco.rpt``) gives, with extracted parasitics on
unchanged nets and placement estimates on changed ones::

    step                                setup ps     TNS ps   hold ps  slews   caps
    routed, extracted                      -25.8     -685.9       4.5     42      0
    Clock leaves over 62.0 ps at the slow corner: 22
    Clock buffers added: 97
    clock leaves split                     -47.7    -1510.8     -15.7     42      0
    slew and capacitance repaired          -47.7    -1506.5     -15.7      2      0
    macro paths short by 40 ps             -87.7    -7542.7     -15.7      2      0
    setup repaired, macro margin in          4.7        0.0     -15.7      2      0
    hold repaired                           -2.8       -2.8       8.0      2      0
    Cells new, moved or resized: 780
    Nets rerouted: 1756 (1424 had wires)

The worst leaves were two gated leaves of ``u_bank0`` and ``u_bank1`` (156.0
and 155.3 ps at the slow corner) and the trunk net that feeds four macro clock
gates of ``u_cq0`` (119.2 ps). The 40 ps macro margin was given to the repair
as a path delay of 1,071 ps on every path into or out of a macro, which was
seen to lower the slack of the worst macro path by exactly 40 ps. Hold repair
left one setup path at -2.8 ps. Global routing of the changed nets took
34,131 um with no overflow.

2. Detailed routing
===================

Every attempt stopped in the router's first pass, which covers the whole die
even for a few nets. The first two fifths of the die came through clean, and
then the count jumped::

    Completing 20% with 0 violations.
    elapsed time = 00:08:15, memory = 34199.24 (MB).
    Completing 30% with 1932767 violations.
    elapsed time = 00:10:54, memory = 40742.24 (MB).

Each run was stopped there, before the machine's 47 GB ran out. The table
lists the attempts and what each changed.

=== ============================================== ===========================
No. Change                                         First pass at 30%
=== ============================================== ===========================
1   ECO and routing in one session                 1,962,659 violations,
                                                   46 GB, stopped
2   routing in a session of its own; the repairs   1,937,458 violations,
    used wire-load estimates (EST-0027)            41 GB, stopped
3   placement estimates for changed nets           not reached: repair_timing
                                                   stopped with GRT-0703 while
                                                   incremental global routing
                                                   was active
4   global routing after the repairs; guides of    1,932,763 violations
    routed nets cleared, so that only the 1,756
    changed nets are routed
5   supply pins of the 1,507 added cells           1,932,767 violations
    connected (3,014 were open)
=== ============================================== ===========================

Attempt 5 assigned tracks to 21,737 wires against 945,319 in attempt 1, so
the router did take only the changed nets, and still reported the same count.
The violations therefore come from the existing wiring as the router reads it
back, not from the changed nets. A probe then routed a copy of run 12's
routed database with one net's wire removed, the guides of the other nets
cleared and no extraction, and its first pass reached 30% with 370
violations. Every ECO attempt had extracted the parasitics in the session
that wrote the database for the router, and extraction rewrites each net's
wire in its own order. Extraction now runs in a session of its own
(``flow/eco_extract.tcl``) that writes only the SPEF, and the next attempts
read back the wiring cleanly.

=== ============================================== ===========================
No. Change                                         First pass
=== ============================================== ===========================
6   extraction in a session of its own             2,879 violations at 30%;
                                                   stopped at 50% by DRT-1231
                                                   on two pins of untouched
                                                   nets
7   the nets of those two pins routed again        2,894 at 30%, 7,162 at 80%;
                                                   stopped at 90% by DRT-1231
                                                   on a third pin
8   the nets of all three pins routed again        completed with 9,321
                                                   violations (run 12's full
                                                   route: 42,487); the second
                                                   pass left 1,487, and the
                                                   third was at 1,359 at 70%
                                                   when this record was
                                                   written
=== ============================================== ===========================

The pins without access point were scan-enable and scan-input pins of
untouched flops in ``u_bank1`` and ``u_bank3``::

    [ERROR DRT-1231] Pin u_bank3.entry_tag\[82\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bank1.be\[301\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bank1.be\[299\]$_DFF_P_/SI does not have access point

None of the three flops lies within 1 um of a cell that the ECO added, moved
or resized (8,718 cells do). Their nets kept their wires, so the router's pin
access, which runs afresh in the routing session, apparently gave their pins
no access point, and the router stopped once a repair in the first pass
ripped such a net up. ``make eco`` now lists each such pin from the log and
routes its net again, from its first guides, on the next attempt, up to four
attempts. Each attempt takes 5 minutes of pin access and about 40 minutes for
the first pass on six threads.

The scripts keep the guide clearing and the supply connection, which are
needed in any case.

3. Not run
==========

Attempt 8 had not finished its repair passes when this record was written.
The finishing stage, extraction and ``signoff run`` on the ECO were not
reached, so the figures above are the ECO's own estimates and nothing of it
is signed off. ``make eco`` writes its result to ``5_4_eco.odb`` and leaves
``5_route.odb`` untouched.
