.. ===========================================================================
.. 04_cache_pins.rst : cache pins moved between the macro groups
.. ===========================================================================

====================================
Run 04: cache pins in the middle
====================================

In runs 02 and 03 the ``dc*`` pins took a quarter of the north edge each. The
two outer quarters lie above the cluster macro groups, and bank 0 settled in
the southwest beside cluster 1 instead of under its cache pins. The pins now
take the middle 60% of the north edge, 15% for each bank, so that every bank
has room under its own pins between the macro groups.

The run used ``BANK_DEPTH`` 20 with clock gating, in flow variant ``d20p``.
The unit drafts had changed since run 03 (89,289 cells after synthesis against
89,814), so the timing of the two runs is not a clean comparison of the pin
change.

=============================== ============ ============
Figure                          Run 03       Run 04
=============================== ============ ============
Core (um)                       207.4x129.6  206.9x129.3
Standard cells placed           108,729      108,061
Area, cells and macros (um2)    15,328       15,227
Utilization placed              57.0%        56.9%
Setup WNS, slow (ps)            -849.8       -981.9
Setup TNS, slow (ps)            -1,878,204   -3,221,261
Failing endpoints               7,741        8,895
Hold WNS, fast, ideal (ps)      -13.0        -11.2
Placement overflow (tiles)      2.06%        2.06%
Global route estimate, use                   34.0%
=============================== ============ ============

The global route estimate (platform adjustment 0.25, M2 to M7) found no
overflow. Its usage by layer was M2 55%, M3 43%, M4 41%, M5 18%, M6 33% and
M7 1.5%, so the upper layers have room for the long cluster-to-bank wires.

The banks now lie west to east in bank order across the middle of the block,
with the drain registers along the north edge between the macro groups, as
the floorplan intends. The worst paths are still those of run 02::

    slack ps  ends   levels  start                     end group
      -981.9      5     41  u_seq_if.oldest[*]        u_bank3.drain_slot[*]
      -937.5     64     40  u_seq_if.oldest[*]        u_replay.u_rf_record1.u_macro/wmask_in[*]
      -793.6      4     40  u_seq_if.flush_age[*]     u_bank0.e3_committed[*]
      -707.9      6     22  dc3_ready                 u_cq0.undrained[*]
      -634.3      1     20  u_seq_if.commit_bundle[*] cl0_req_ready
      -448.4      1      6  rst_n                     cl0_rsp_valid

The growth in failing endpoints behind ``u_seq_if.flush_age`` and
``commit_bundle`` follows the RTL edits rather than the pins, since both start
and end far from the north edge.

Decision: the cache pins stay in the middle of the edge. ``check-place``,
``check-floorplan`` and ``signoff run --early`` passed on the global
placement (SIGNOFF PARTIAL, five checks passed). The placement picture
``doc/images/placement.png`` is taken from this run.
