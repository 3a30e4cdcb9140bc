.. ===========================================================================
.. 14_place_pipelining_patch.rst : placement of the post-freeze pipelining
.. ===========================================================================

==================================================
Run 14: placement of the pipelining after freeze
==================================================

Further pipelining of the bank entry, the oldest-held pointer, the flush
acknowledgement and the replay record was written after the RTL that is now
frozen, and was never landed. This run placed it once to learn whether it
reaches the placement aim of about -55 ps, so that a later RTL change can be
judged. The RTL was the frozen RTL with that change applied, in a clone of
commit e5856d9, placed by ``make place FLOW_VARIANT=p14 FLOW_THREADS=6``. The
change is kept as ``runs/14_place_pipelining_patch.patch`` and is not in the
RTL, because it alters internal timing that the
specification states (bank entry at e2, one more cycle on
``sq_oldest_bundle``, replay records a cycle later) and has not been through
mutants.

1. Result
=========

The twelve bench runs passed on it, and ``make probe`` failed on F2 and F3
exactly as on the frozen RTL. The table compares the placement with run 11.

=============================== ============ ============
Figure                          Run 11       Run 14
=============================== ============ ============
Cells after synthesis           95,786       97,976
``clk`` flops                   12,276       12,289
Instances after placement       106,318      105,345
Setup WNS, slow (ps)            -129.0       -75.5
Setup TNS, slow (ns)            -40.6        -17.1
Hold WNS, fast, ideal (ps)      -11.1        -11.0
=============================== ============ ============

2. Worst paths
==============

The path summary of the placement (``3_place_paths.rpt``) starts with the
reset and the BIST mode pin, no longer with the commit strobe::

    slack ps  ends   levels  start         end group
       -75.5     12     10  rst_n         u_bank0.drain_state[*]
       -68.1     24      9  rst_n         u_bank0.entry_wait[*]
       -49.1     46      6  mbist_mode    u_cq1.u_rf_data1.u_macro/wdata_in[*]
       -49.1      1     14  _178563_      cl2_req_ready
       -42.4      1     11  u_cq0.next_commit[*]  cl0_rsp_valid

``rst_n`` reaches every ``clk`` register through a buffer tree within the
150 ps that the constraints leave after its input delay, and ``mbist_mode``
is timed in the flow constraints as an input, although each sign-off mode
holds it constant. Both are causes of the flow's own constraints and of the
reset's fanout, not of the pipelined logic.

3. Next
=======

The aim of -55 ps is still missed by 20 ps. A registered copy of the reset
inside the block (one flop stage per unit, with the reset length of the
specification raised by one cycle) and case analysis on ``mbist_mode`` in the
flow constraints would remove the four worst groups. The port paths of
``cl*_req_ready`` (14 levels) remain.
