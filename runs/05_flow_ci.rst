.. ===========================================================================
.. 05_flow_ci.rst : continuous-integration target at the RTL's bank depth
.. ===========================================================================

=====================================
Run 05: ``make flow-ci`` at depth 32
=====================================

``make flow-ci`` was run from the working tree with the RTL's own
``BANK_DEPTH`` of 32 and clock gating on. It synthesizes, builds the floorplan
and runs global placement, then ``check-place`` and ``check-floorplan`` on the
globally placed database. Both checks passed, and ``signoff run --early`` on
the same database gave SIGNOFF PARTIAL with its five checks passing::

    [INFO FLW-0902] core 239.328 x 149.580 um (554 rows) at 52.0%, die 0 0 243.648 152.280
    [INFO FLW-0932] swapped 14550 flops to scan flops, joined 164 clock gates to scan_enable;
                    per clock: clk 14487 axi_clk 63
    PASS  every flop is a scan flop: 14487 on clk (at most 14700), 63 on axi_clk
    CHECK PASS: build/flow/results/asap7/cobar_mob/base/3_3_place_gp.odb

The synthesized netlist had 124,653 cells and 17,245 um2 with the macros, and
the global placement 145,234 cells with the buffers and taps. The
``clk`` flops stand 213 under their budget of 14,700. The table gives the
time of each step on eight threads, with other work on the machine.

=========================== ========
Step                        Time
=========================== ========
Synthesis                   5:34
Floorplan                   3:53
Macros, taps, power grid    0:36
Pins kept, placement prep   0:21
Global placement            13:42
Checks                      about 1:30
Total                       27:14
=========================== ========

The target overruns the 20 minutes that CI aims at. Global placement and the
floorplan's timing repair take most of it, and both grow with the cell count:
at ``BANK_DEPTH`` 20 the same steps took about 20 minutes in run 02. The
timing-driven estimate of global placement put the worst slack at -1.18 ns.
