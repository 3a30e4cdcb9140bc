.. ===========================================================================
.. 11_place_landed_d24.rst : placement of the landed RTL
.. ===========================================================================

=======================================
Run 11: placement of commit bf98bf2
=======================================

A clean clone of commit bf98bf2 was placed with ``make place FLOW_VARIANT=p24
FLOW_THREADS=6`` at the RTL's ``BANK_DEPTH`` of 24, in 23.7 minutes. It repeats
run 10 on the RTL as landed, whose pipelining went further than run 10's copy.

The table compares the two runs.

================================ ============== ==============
Figure                           Run 10         Run 11
================================ ============== ==============
Setup WNS, slow corner           -179.0 ps      -129.0 ps
Setup TNS, slow corner           -29.3 ns       -40.6 ns
Hold WNS, fast, ideal clocks     -11.0 ps       -11.1 ps
Cells after synthesis            98,017         95,786
``clk`` flops                    12,158         12,276
Cell area, utilization           15,714 um2,    15,746 um2,
                                 53%            54%
================================ ============== ==============

The response-port paths improved, and the worst paths are now the registered
commit strobe fanning out to the free-entry counts of every bank, from
``3_place_paths.rpt``::

    slack ps  ends   levels  start                  end group
      -129.0      6     22  u_seq_if.commit_apply  u_bank3.free_count[*]
      -122.7      1     23  u_seq_if.commit_apply  u_bank2.free_any
       -88.3      7     20  u_seq_if.commit_apply  u_bank3.drain_bundle[*]
       -81.7     44      7  cl0_rsp_ready          u_cq0.rsp_payload[*]
       -81.3     94     21  u_seq_if.commit_apply  u_replay.written[*]

The free count is recounted in the commit cycle through 22 levels. Counting
the loads that a commit frees one cycle later, or keeping the count per
entry group, is the next RTL step. No timing repair, clock tree or routing
was run. The picture ``doc/images/placement.png`` is of this run.
