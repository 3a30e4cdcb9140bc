.. ===========================================================================
.. 03_clock_gating.rst : clock gates on register enables in synthesis
.. ===========================================================================

===================================
Run 03: clock gating in synthesis
===================================

Most of the block's flops load only with an enable (queue slots, bank entries,
pipeline stages), which synthesis builds as a multiplexer in front of every
flop. Yosys's ``clockgate`` pass turns each enable shared by four or more flops
of one module into an ``ICGx1_ASAP7_75t_R``. It runs before synthesis from
``flow/synth_gating.tcl`` when ``COBAR_CLOCK_GATING`` is 1. The gates' test
pins are tied low there and joined to ``scan_enable`` by the scan swap.

The run repeated run 02 (``BANK_DEPTH`` 20, same pins and floorplan settings)
with gating on, in flow variant ``d20g``. The scan swap reported::

    [INFO FLW-0932] swapped 10810 flops to scan flops, joined 116 clock gates to scan_enable;
                    per clock: clk 10747 axi_clk 63

The table compares the two runs after detailed placement.

=============================== ============ ============
Figure                          Gating off   Gating on
=============================== ============ ============
Cells after synthesis           102,881      89,814
Clock gates (wrappers + added)  36           152
Core (um)                       216.4x135.3  207.4x129.6
Standard cells placed           120,861      108,729
Area, cells and macros (um2)    16,549       15,328
Utilization placed              56.5%        57.0%
Setup WNS, slow (ps)            -923.8       -849.8
Setup TNS, slow (ps)            -2,969,471   -1,878,204
Failing endpoints               9,521        7,741
Hold WNS, fast, ideal (ps)      -15.9        -13.0
Placement overflow (tiles)      1.97%        2.06%
=============================== ============ ============

The unit drafts in the working tree may have changed between the two runs.
A separate yosys mapping of one RTL snapshot, with and without the pass and
otherwise alike, gave 83,233 and 68,394 cells (12,375 and 11,008 um2), so the
pass alone accounts for the saving.

Gating removes 13,000 cells and 7% of the area, and every gated flop stops
its clock while its enable is low, which lowers clock power. The worst paths
are the same RTL paths as in run 02.

Decision: clock gating is on by default. The risk moves to the clock tree,
which must balance 116 more gated branches against the free ones within the
80 ps skew limit. That is not judged at placement and must be watched at
clock tree synthesis.
