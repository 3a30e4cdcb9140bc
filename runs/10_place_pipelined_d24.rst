.. ===========================================================================
.. 10_place_pipelined_d24.rst : placement after the RTL pipelining
.. ===========================================================================

=================================================
Run 10: placement of the pipelined RTL, depth 24
=================================================

The RTL after the first pipelining pass (registered copies of the oldest held
bundle, the next bundle to commit and the flush in each unit, a cheaper age
compare, and the drain pick over two cycles) was taken through the same flow
as run 04 with ``make place FLOW_VARIANT=i24 BANK_DEPTH=24 FLOW_THREADS=8``,
from a copy of the working tree of commit b6c5bd3 with the pipelining in
progress. Synthesis to detailed placement took 24.5 minutes. No timing repair
runs at this stage.

1. Result
=========

The table compares the run with run 04, which used the RTL before pipelining.

================================ ============== ==============
Figure                           Run 04 (d20)   Run 10 (d24)
================================ ============== ==============
Setup WNS, slow corner           -981.9 ps      -179.0 ps
Setup TNS, slow corner           -3,221 ns      -29.3 ns
Hold WNS, fast, ideal clocks     -11.2 ps       -11.0 ps
Cells after synthesis            89,289         98,017
``clk`` flops                    10,747         12,158
================================ ============== ==============

The deep paths from the oldest held bundle, the flush and the commit are gone.
What is left is mostly port logic, from the synthesis report
``3_place_paths.rpt``::

    slack ps  ends   levels  start              end group
      -179.0      1     14  cl0_rsp_ready      u_cq0.out_flushed
      -148.3     44      8  cl0_rsp_ready      u_cq0.rsp_payload[*]
      -126.6      1     10  (poison parity)    dc3_poison
       -74.9      1     11  sq_flush_bundle[*] u_bank3.e4_flushed
       -68.8      3      6  mbist_mode         u_cq2.u_rf_data1.u_macro/raddr_in[*]
       -32.3      2     16  u_cq1.origin[*]    u_bank1.result_status[*]
       -29.1      2      4  rst_n              sq_ack[*]

2. Diagnosis
============

``cl*_rsp_ready`` arrives 445 ps into the cycle and decides in the same cycle
whether a new response is dropped, which feeds the output register, the slot
state and the acknowledgement. ``sq_flush_bundle`` reaches the e4 and e7 flush
marks through an age compare. ``dc*_poison`` is an output computed from the
parity tree after the write register. The ``mbist_mode`` paths appear only in
the flow's own constraints, which leave the test pins free; the ``func`` and
``bist`` modes hold them. The next RTL step registers the response-port
decision and the poison bit, and the flow step after it is timing repair at
placement.

3. Not run
==========

No timing repair, clock tree or routing. Hold is with ideal clocks.
