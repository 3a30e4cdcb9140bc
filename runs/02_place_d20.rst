.. ===========================================================================
.. 02_place_d20.rst : first placement of the full design
.. ===========================================================================

===================================
Run 02: placement at BANK_DEPTH 20
===================================

The synthesized netlist of run 01 at ``BANK_DEPTH`` 20 was taken through
floorplan, macro placement, tap cells, the power grid, the scan swap, global
placement, repair of slew and capacitance, and detailed placement
(``make place BANK_DEPTH=20``, eight threads). No timing repair runs at this
stage. Timing is read at the slow corner for setup and the fast corner for
hold, with ideal clocks, the 33 ps and 8 ps uncertainties, the 5% derates and
10% on the macros, and parasitics estimated from placement.

1. Result
=========

The core came out at 216.432 x 135.270 um (501 rows), exactly 1.6:1, sized at
52.0% from 13,135 um2 of cells with their scan twins and 2,102 um2 of macros.
All 10,810 flops were swapped to ``SDFH`` scan flops. The table gives the
figures after detailed placement.

====================================== ===================
Figure                                 Value
====================================== ===================
Setup WNS, slow corner                 -923.8 ps
Setup TNS, slow corner                 -2,969,471 ps
Hold WNS, fast corner, ideal clocks    -15.9 ps
Standard cells placed                  120,861
Area, cells and macros                 16,549 um2
Utilization, start and placed          52.0%, 56.5%
Placement overflow (RUDY tiles)        1.97%
Global route estimate: overflow, use   0, 33.8% (M7 2.0%)
SLVT share                             0%
Run time, synthesis to placement       about 35 minutes
====================================== ===================

The global route estimate was run separately on the placed database with the
platform's 0.25 layer adjustment. ``check-place`` and ``check-floorplan``
passed on both the global and the detailed placement, and ``signoff run
--early`` on the global placement gave SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing.

2. Long paths
=============

The setup misses are the RTL's. Each group below is the worst path into a
set of registers, from ``3_place_paths.rpt``.

::

    slack ps  ends   levels  start                     end group
      -923.8      5     41  u_seq_if.oldest[*]        u_bank2.drain_slot[*]
      -859.6     64     41  u_seq_if.oldest[*]        u_replay.u_rf_record0.u_macro/wmask_in[*]
      -822.5      6     26  dc3_ready                 u_cq1.undrained[*]
      -801.2     24     41  u_seq_if.oldest[*]        u_bank2.e3_candidate_bundle[*]
      -685.5      2     38  u_seq_if.flush_age[*]     u_bank1.result_owner[*]
      -451.5      1     16  u_seq_if.commit_bundle[*] cl2_req_ready
      -424.4    520     20  u_seq_if.commit_bundle[*] u_bank1.entry_tag[*]
      -401.5      1      4  rst_n                     dc1_valid

The table groups them by cause, with the fix that the RTL needs.

====================================== ===== ======== ===========================================
Start and end                          Worst Levels   Needed in the RTL
====================================== ===== ======== ===========================================
``u_seq_if.oldest`` to the banks       -924  37-44    The drain pick, the e3 age pick, the bank
                                                      results, the replay macro inputs and the
                                                      queue counts all take ages from it in the
                                                      same cycle. Ages from a registered copy in
                                                      each bank (or kept per entry), and the
                                                      drain pick split over two cycles.
``u_seq_if.flush_age`` to the banks    -686  36-38    The flush compare masks the e4 results and
                                                      the e7 forward data. Register it in the
                                                      bank first.
``u_seq_if.commit_bundle`` to entries  -452  20-28    The reserve test (next bundle to commit)
                                                      drives entry allocation and
                                                      ``cl*_req_ready``. Register it.
``dc*_ready`` to ``u_cq*.undrained``   -822  23-26    Register ``dc*_ready`` at the port before
                                                      the drain count.
``rst_n`` to output ports              -402  3-5      ``dc*_valid``, ``sq_replay_valid`` and
                                                      ``sq_flush_done`` are gated by the reset
                                                      port in the same cycle, which leaves 23 ps
                                                      after both budgets. A registered reset, or
                                                      a change of the specification.
====================================== ===== ======== ===========================================

About 9,000 endpoints fail at the slow corner, 1,800 of them behind
``u_seq_if.oldest``. Without these RTL changes no setting of the flow comes
near the target of about -55 ps at placement, so no timing repair was tried.

3. Floorplan
============

The macros, pins and grid came out as planned. The four banks are spread from
west to east below the drain registers on the north edge, but bank 0 was pulled
into the southwest beside cluster 1 rather than under the ``dc0`` pins. Run
04 moves the cache pins to correct this.

4. Not run or not checked
=========================

Paths into and out of the register files rest on their typical-only view
with a 10% derate, so their slack is an estimate. Scan chains are not
stitched, so their lengths are not checked. There is no
clock tree, so hold is only indicative. The derate of the register files is
read again from the source constraints for the report, because write_sdc keeps
only instance derates.
