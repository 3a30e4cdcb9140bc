.. ===========================================================================
.. 16_place_rtl_revision.rst : placement of the revised RTL
.. ===========================================================================

==========================================
Run 16: placement of the revised RTL
==========================================

The RTL revision of commit 378e826 (specification, section 12) was placed
twice in a clone, with ``make place FLOW_VARIANT=rtl15 FLOW_THREADS=4``: once
after its first round (run 14's pipelining, a registered copy of ``rst_n`` in
each unit and the F2 and F3 fixes), and once as landed, with the F7 fix and
``dc*_valid`` driven from registers. Both were placed on the flow of commit
5b9d975, which the revision does not change.

1. Result
=========

The table compares the placements with the frozen RTL (run 11) and with run
14's pipelining alone.

=============================== ========== ========== ============ ============
Figure                          Run 11     Run 14     First round  Landed
=============================== ========== ========== ============ ============
Cells after synthesis           95,786     97,976     98,701       98,897
``clk`` flops                   12,276     12,289     12,318       12,334
Instances after placement       106,318    105,345    not kept     106,056
Setup WNS, slow (ps)            -129.0     -75.5      -69.7        -45.6
Setup TNS, slow (ns)            -40.6      -17.1      -2.4         -8.0
Hold WNS, fast, ideal (ps)      -11.1      -11.0      not kept     -10.9
=============================== ========== ========== ============ ============

The placement is within the aim of 5% of the period (-55 ps). Utilization
after placement is 53.3%.

2. Worst paths
==============

After the first round the reset no longer reached every register, and the
worst paths were the two port-to-port paths from ``rst_n`` to ``dc2_valid``
and ``dc3_valid`` (-69.7 and -52.7 ps). They crossed the die from the
southwest corner to the cache pins within the 373 ps that the reset and cache
budgets leave, through buffers that placement sizes for slew only. With
``dc*_valid`` from registers these paths are gone. The path summary of the
landed RTL (``3_place_paths.rpt``)::

    slack ps  ends   levels  start               end group
       -45.6     46      6  mbist_mode          u_cq0.u_rf_payload.u_macro/wdata_in[*]
       -40.2     46      5  mbist_mode          u_cq1.u_rf_data1.u_macro/wdata_in[*]
       -38.6      8      6  mbist_mode          u_cq0.u_rf_data2.u_macro/wdata_in[*]
       -38.6      1     11  _180360_            cl0_req_ready
       -37.4      1     12  u_cq2.flush_key[*]  cl2_rsp_valid
       -36.0    127      8  cl2_rsp_ready       u_cq2.rsp_data[*]

The worst group is ``mbist_mode``, which the flow constraints time as an
input with the 500 ps test budget, although every sign-off mode holds it
constant. The logic paths start at -38.6 ps.

3. Not run
==========

No clock tree or routing was run on the revised RTL. The layout figures of
the README still come from the frozen RTL (runs 12 and 15).
