.. ===========================================================================
.. 28_eco_patches.rst : why the ECO's router stopped at untouched pins
.. ===========================================================================

=====================================================================
Run 28: the ECO's router and the short patches of kept wires
=====================================================================

Run 27's ECO routed only the nets that its repairs changed, and the router
stopped in its first pass with DRT-1231 ("Pin ... does not have access
point") at ``u_bank2.entry_owner[37]/SE``, a pin of a net that no repair had
touched, and, once that net and its neighbours had lost their wires, at
``u_bank0.be[186]/D``. This run looked for the cause on run 27's databases
(``5_3_fillcell.odb``, the routed block, and ``5_4_eco_grt_r1.odb``, the
first round's repairs with their global routes), on 2026-12-27, on eight
threads.

1. What was ruled out
=====================

- The cells: both stopping cells and every cell within 1 um of them have
  the same master, place and orientation in both databases.
- The access points: both pins keep one preferred access point each in
  ``5_4_eco_grt_r1.odb`` (on M1). ``detailed_route -no_pin_access``, which
  takes the access points stored in the database and searches none, stopped
  at the same pin at the same point of its first pass (40%). The search of
  the access points is therefore not the cause.

2. What the two pins share
==========================

Both databases were written as DEF and the wires of every net read. Both
nets end at their pin on M2 with a patch of 3 and 9 nm length and an
extension of its own, in place of a wire to the access point::

    net21054  NEW M2 ( 139437 84465 ) ( 139650 * 0 )
              NEW M2 ( 139650 84465 ) ( 139653 * 0 )
    net17144  NEW M2 ( 23877 79227 ) ( 23940 * 0 )
              NEW M2 ( 23940 79227 ) ( 23949 * 0 )

Reaching a pin on M2 away from its preferred access point is common and is
not the sign: 31,899 of the 36,903 pins with M2 shapes that a wire reaches
on M2 are reached so. A segment shorter than 36 nm with its own extension
is rare: ``flow/eco.tcl`` (``patch_nets``) finds 50 nets with one in
``5_3_fillcell.odb`` (21 on M2 and 11 on M4 among the 32 that a reading of
the DEF finds), both stopping nets among them, and one clock tap net
(``clk_tap_5_6_1_net``).

3. Trial
========

On ``5_4_eco_grt_r1.odb`` the wires of the 49 such nets that it holds were
taken up as well, and ``detailed_route -no_pin_access -droute_end_iter 8``
was run. The router passed the point where it had stopped twice in run 27,
and routed clean in five passes and 44.3 minutes. From 09:47 the first
ten threads of run 29 shared the machine, which slowed the second pass.

=========== ======================== ==================================
Pass        This trial (2,177 nets   Run 27's routing stage (every net)
            without wires)
=========== ======================== ==================================
0           12,323 violations,       36,584, 20.5 min
            19.5 min
1           659, 19.2 min            5,142, 29.3 min
2           307, 3.9 min             3,747, 22.8 min
3           1, 1.6 min               83, 12.2 min
4           0                        later passes to 0
total       44.3 min                 94 min
=========== ======================== ==================================

Both databases were written as DEF again and each net's routing compared:
of the 106,359 nets that kept their wires into the route, 106,082 came out
unchanged and 277 were changed by the router around the new wires. The
routed database was not extracted or timed.

4. Change
=========

- ``flow/eco.tcl`` routes the nets with such a patch again with the
  changes. A round that changes no cell still leaves the database as it
  is.
- ``flow/eco_route.tcl`` routes the changed nets with the access points that
  ``flow/eco.tcl`` found and stored after its legalization
  (``-no_pin_access``), and keeps its two retries around a stopping pin and
  its fallback to every net.
- ``flow/flow.mk`` repairs in a second round only after a first round that
  routed every net again. The first pass alone takes as long as a full
  route's, so a second repair for a few ps would not fit the run's time.

Run 29 is the first full run with these changes.
