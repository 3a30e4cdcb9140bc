.. ===========================================================================
.. 01_synth_size.rst : cell and flop counts against BANK_DEPTH
.. ===========================================================================

=====================================
Run 01: synthesis size by bank depth
=====================================

The full RTL was synthesized by ``make synth`` with ``BANK_DEPTH`` 32, 28, 24
and 20, each in its own flow variant, from commit 42efb11 with the RTL units
and the flow files as they stood in the working tree, not yet committed. Synthesis maps at the slow corner with LVT and RVT cells,
no adder map and the flow's speed script for ABC. The counts come from the
synthesis count step and from yosys's own statistics.

The table gives the counts. Cells exclude the 18 macros, area includes them.

========== ======== =========== ============ ==========
BANK_DEPTH Cells    ``clk``     ``axi_clk``  Area (um2)
                    flops       flops
========== ======== =========== ============ ==========
32         141,738  14,347      63           18,762
28         130,083  13,147      63           17,341
24         116,161  11,947      63           15,689
20         102,881  10,747      63           14,124
========== ======== =========== ============ ==========

Every value misses the planned 50,000 cells. The nearest is 20, which is the
lowest the specification accepts, at twice the plan. The flops follow the
plan (14,347 ``clk`` flops at 32, within the budget of 14,700), so the excess
is combinational logic. A second run at 32 with ABC's area script gave 147,014
cells and 18,649 um2, no better.

A hierarchical synthesis at 32 (plain ABC mapping, 120,589 cells in all)
shows where the logic sits. The table compares each unit with the plan.

================== ====== ============ ===========
Unit               Copies Cells each   Plan each
================== ====== ============ ===========
``mob_bank``       4      18,424       6,500
``mob_cq``         4      5,762-5,912  3,000
``mob_data_xbar``  1      5,933        1,500
``mob_drain``      1      5,690        1,500
``mob_replay``     1      5,639        1,500
``mob_csr``        1      1,036        1,500
``mob_addr_xbar``  1      823          1,500
================== ====== ============ ===========

The four match banks hold 74,000 of the 120,600 cells. The stock speed script
adds about 20,000 cells (mostly ``BUFx2`` and inverters) to what plain ABC
mapping gives.

With clock gating on (run 03), the counts fall by 11 to 13%. These were
synthesized about an hour later, while the unit drafts were still changing,
so they differ from the table above by RTL edits as well.

========== ======== =========== ============ ==========
BANK_DEPTH Cells    ``clk``     ``axi_clk``  Area (um2)
                    flops       flops
========== ======== =========== ============ ==========
32         122,734  14,347      63           17,002
28         111,825  13,147      63           15,581
24         100,208  11,947      63           14,163
20         89,289   10,747      63           12,783
========== ======== =========== ============ ==========

Decision: ``BANK_DEPTH`` 20 is reported as the value nearest 50,000. The flow
leaves the parameter at the RTL's default unless ``BANK_DEPTH`` is given, so
the value is set in the RTL. The bank logic must shrink for the block to
approach the planned size.
