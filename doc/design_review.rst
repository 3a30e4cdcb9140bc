.. ===========================================================================
.. design_review.rst : Cobar-MOB review findings and their covers
.. ===========================================================================

===========================
Cobar-MOB design review
===========================

1. Method
=========

The plan was reviewed before design work against the requirements alone. Each
fault was shown by a concrete case worked step by step through the plan, or by
a budget recomputed from the kit's data. Severity is high where a requirement,
sign-off or data integrity fails, and medium where rework or a likely miss
follows. Every fault below was fixed in the specification before RTL. A later
change to the architecture is reviewed the same way.

The cover names the testbench run, model or flow check that must show the
fault fixed. The state column says what has run, at which commit, and what
is still open.

2. Review of the plan
=====================

The first review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 14 30 6 30 18 6

   * - ID
     - Fault
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - DR-1
     - Committed stores waiting to drain look youngest
     - Store S of bundle 9 commits while ``dc0_ready`` is low, and the age
       origin moves to bundle 10. S then measures 63, so a load of bundle 11 to
       the same bytes misses it and reads the stale line, and a flush from
       bundle 12 removes S although it has committed.
     - high
     - Ages are measured from the oldest held bundle ``P``. A committed bit
       ranks every committed entry older, a flush removes only uncommitted
       entries, and ``P`` is reported so that the sequencer never runs 64
       bundles ahead.
     - ``test=directed_drain`` (cache bank held, younger loads, flush), ``model/mob_messages.m``
     - bench passes (commit aa23ce8); model run messages_pairs
   * - DR-2
     - Age taken against a moving pointer
     - A load of bundle 12 measures 2 at e1 with ``P`` at 10. Bundles 10 and 11
       commit on that edge, so at e2 a younger store of bundle 13 measures 1,
       is taken as older, and forwards.
     - high
     - The request and every entry are measured from one registered ``P`` in
       the same cycle.
     - ``test=directed_order`` (commit every cycle during forwarding), ``model/mob_bank.m``
     - bench passes (commit aa23ce8); model run bank_pairs
   * - DR-3
     - Same-bundle partial overlap replays for ever
     - In bundle 20, cluster 0 stores bytes 0 to 3 and cluster 1 loads bytes 0
       to 7 of one line. With cluster 0 counted older, the load replays, the
       flush removes the store too, and the reissued bundle meets the same
       overlap.
     - high
     - Operations of one bundle see memory as it was before the bundle, so
       only strictly older bundles count, and stores of one bundle drain in
       cluster order.
     - ``test=directed_order`` (same-bundle full and partial overlap), ``model/mob_messages.m`` with progress
     - bench passes (commit aa23ce8); model run messages_pairs
   * - DR-4
     - A load can commit before an older store has searched
     - Cluster 1's head waits for a busy bank with store S of bundle 10 behind
       it. A load of bundle 11 to the same bytes is answered no-match, and
       bundle 11 commits with stale data.
     - high
     - Every operation is acknowledged in order per cluster once it has
       compared and any violation is reported, and a bundle commits only when
       all of its operations are acknowledged.
     - ``test=directed_order`` (store held at its queue head), ``model/mob_messages.m``
     - bench passes (commit aa23ce8)
   * - DR-5
     - A drained store leaves before earlier loads have searched
     - The cache write of store S is visible from cycle T, and S leaves its
       bank at T. A load to the same bytes accepted at T - 1, or earlier and
       held behind a busy bank, compares after T and finds S neither in the
       bank nor in its cache read.
     - high
     - The cluster reads the cache in the acceptance cycle, a write is visible
       from the cycle after its handshake, and a drained store is retained
       until every load accepted by then has compared.
     - ``test=directed_drain`` (drain race with a held load), ``model/mob_bank.m``
     - bench passes (commit aa23ce8); model finding F2 fixed in the revised
       RTL (section 4)
   * - DR-6
     - A held response survives a flush
     - The response of a load of bundle 7 waits with ``rsp_ready`` low. A flush
       from bundle 5 reissues bundle 7 under the same number, and the cluster
       takes the stale response for the new one.
     - high
     - A flush withdraws the held response of a flushed bundle, an
       exception to the valid/ready rule.
     - ``test=directed_flush`` (flush against a held response)
     - bench passes (commit aa23ce8); model finding F3 fixed in the revised
       RTL (section 4)
   * - DR-7
     - A drain-read parity error has no action
     - A committed store fails parity on its drain read. Replay cannot help a
       committed bundle, and the cache link has no way to mark the data.
     - medium
     - A drain-side error is never replayed. The write carries the poison bit,
       and STATUS.DRAIN_POISON raises ``irq``. A forward-side error replays the
       load.
     - ``test=directed_drain`` (parity on a store data macro: replay on forward, poison on drain)
     - bench passes (commit aa23ce8)
   * - DR-8
     - Read-port conflicts cost the sustained rate
     - Two loads of one cycle forward from one cluster's macros, which have one
       read port, so one replays and its bundle is flushed. A cluster that
       stores every cycle also needs its read port every cycle for the drain.
     - medium
     - The drain takes a read port only in cycles without a forward read until
       DRAIN_HWM is passed. A lost forward still replays, because a delay path
       would need about 750 flops against a margin of about 300, and two
       forwards from one owner count as a bank conflict.
     - ``test=conflict`` prints ``conflict_ops_per_cycle``
     - 1.067 operations per cycle recorded (commit aa23ce8)
   * - DR-9
     - Clock insertion of 350 ps is likely missed
     - About 140 um of trunk and eight tree levels for 14,500 flops and 36
       macro clock pins give 410 to 470 ps at SS in RVT. A 25 fF macro pin on
       a small leaf buffer breaks the 60 ps clock slew target, and SLVT as the
       first Vt makes 29% of the cells SLVT.
     - high
     - About 80 ps of trunk and 240 ps of tree, LVT or SLVT clock buffers
       chosen by script, clock wires on M5 and above, macro clock pins on large
       buffers one level above the leaves, and LVT or RVT as the first Vt.
     - ``scripts/check_clock_tree.tcl``, ``scripts/check_slvt.tcl``
     - open: the routed tree of run 12 gives 483.1 ps of insertion, 111.6 ps of
       skew and 149.4 ps of clock-pin slew at TT; SLVT 0%; a split-gate tree
       (run 13) did not serve
   * - DR-10
     - Macro power for IR drop is below what sign-off uses
     - The macros' Liberty gives about 5 mW a macro with free-running clocks,
       89 mW for all 18, against the 29 mW of the stated figures, and sign-off
       adds the two.
     - medium
     - The wrappers gate the macro clocks with their enables, and the straps
       over each macro group are sized for at least 20 mW.
     - sign-off ``ir`` with the workload's activity
     - sign-off ``ir`` passes at 2.67% (18.7 mV) with the workload's activity
       and 65.3 mW of macro power (run 12, estimate)
   * - DR-11
     - The outline leaves out the scan flops
     - 50,000 cells at 0.15 um2 hold only for plain flops. The scan swap adds
       about 1,060 um2, so a 173 x 108 um core starts at 57%, not 52%.
     - medium
     - The core is sized from the netlist with scan flops, about
       181 x 113 um, and recomputed at the first synthesis.
     - ``scripts/check_floorplan.tcl`` in CI
     - passes; 52% start, 53% placed (run 10)
   * - DR-12
     - The macro pin channel is all halo
     - With both columns of a group facing the same way, the inner column's
       pins face a 4 um gap that two halos fill, while about 1,900 macro inputs
       need a BIST multiplexer and up to five hold buffers each.
     - medium
     - The two columns of a group face one shared channel (MY and R0) with at
       least 6 um of rows beyond the halos, the 32x46 write masks are tied
       high, and the macro clocks run 30 to 50 ps ahead of their driving
       registers to pay most of the hold.
     - placement runs with the channel and hold repair counts
     - channel of 14 um placed (runs 02, 04); hold repaired with 6,989
       buffers after the tree and 564 after global routing; worst hold at
       sign-off +4.9 ps at FF (run 12)
   * - DR-13
     - Flop budget checked against the wrong capacity
     - The ``axi_clk`` flops need a chain of their own, so the ``clk`` flops
       must fit 15 chains of 1,000, not 16. The unit table summed to 14,810
       flops, not 14,500, and missed the forward path's merge register.
     - medium
     - The ``clk`` flops are held to 14,700 and counted per clock at every
       synthesis, and the wide forward path has two register stages (e7 and
       e8) instead of three.
     - flop count per synthesis, scan chain script
     - 12,276 ``clk`` flops at depth 24; 15 chains of 818 or 819 ``clk`` flops
       and one of 63 ``axi_clk`` flops, each flushed by the shift simulation
       on the final netlist (run 12)

3. Second review
================

A second review worked the ordering cases through the plan as fixed above.
It found the faults below, each of which held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 14 30 6 30 18 6

   * - ID
     - Fault
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - R2-1
     - Loads acknowledged before their answer is final
     - A load is acknowledged once it has compared, and its bundle commits.
       Its response then meets a held output register and is dropped, or its
       forward read fails parity, and the replay arrives for a bundle that has
       already committed.
     - high
     - A load is acknowledged only once a forward or no-match response is in
       its output register, never for a replay or a dropped response.
     - ``test=directed_flush`` (dropped response not acknowledged)
     - bench passes (commit aa23ce8)
   * - R2-2
     - A drained store's data word is overwritten before a load reads it
     - Store S drains as a load to the same bytes is accepted, and retention
       keeps S in its bank. The load picks S at e4, but S's slot was released
       with its entry, and the cluster's next store writes that word before
       the load's macro read at e6.
     - high
     - A store's queue slot is released 5 cycles after its bank entry is
       freed.
     - ``test=directed_drain`` (slot reuse after a drain)
     - bench passes (commit aa23ce8)
   * - R2-3
     - The age origin omits drained stores and operations not yet received
     - Drained store 4 is retained while committed store 5 to the same bytes
       is in the bank. The origin has passed bundle 4, so store 4 measures 63
       and is picked as youngest. A late store of an older bundle is likewise
       measured from an origin that has moved past it.
     - high
     - ``P`` is the oldest of the next bundle to commit and each queue's
       oldest occupied slot, which outlives its bank entry.
     - ``test=directed_order`` (ages with drained and late stores), ``model/mob_bank.m``
     - bench passes (commit aa23ce8)
   * - R2-4
     - A full bank deadlocks on retention
     - A bank holds only drained stores, each retained for a load in a
       cluster's input register. That load waits for a free entry, which only
       the retained stores can release.
     - high
     - A load that finds no free entry enters without one and is answered
       replay, so no load waits for an entry and retention always ends.
     - ``test=directed_drain`` (full bank), ``model/mob_bank.m`` deadlock check
     - bench passes (commit aa23ce8); model run bank_queue
   * - R2-5
     - Acknowledgements in flight across a flush are ambiguous
     - A flush from bundle 8 arrives while an acknowledgement of cluster 1's
       bundle-9 load is in flight. Bundle 9 is reissued at once, and the
       sequencer cannot tell whether the pulse belongs to the old load or the
       new one, so it may commit bundle 9 before the new load has searched.
     - high
     - ``sq_flush_done`` pulses two cycles after the flush. Acknowledgements
       before it may be of flushed operations and are discarded beyond the
       count of survivors, and those from it on belong to surviving or
       reissued operations. The core sends no operation of a flushed bundle,
       and no second flush, until it.
     - ``test=directed_flush`` (acknowledgements around flush done), ``model/mob_messages.m``
     - bench passes (commit aa23ce8); model finding F4 passes on the RTL,
       its design text still proposed (section 4)

4. Later findings
=================

The derivation of the margins and the two ordering models found the faults
below after the second review. The ordering models document, section 8, gives
the text that closes each finding and where the specifications hold it. Each
model counterexample was then driven at the block's ports as a directed case
of the testbench (``make probe``, test ``probe_models``, one run for each
finding), outside the runs of the bench. On the first frozen RTL
(commit f57a7bf), F2 and F3 failed. F1, F4, F5 and F6 passed, and each of
those cases was seen to fail on a copy of the RTL with the fault planted. The
RTL revision of specification section 12 fixes F2 and F3, and F7, which was
found by working through the F2 fix, and all seven cases pass on it. The
specification states each rule that the fixes adopt (sections 3.6 and 3.8).

.. list-table::
   :header-rows: 1
   :widths: 6 20 34 7 33

   * - ID
     - Fault
     - Failing case
     - Severity
     - State
   * - M-1
     - Macros clocked after their driving registers lose hold
     - The plan clocks the macros 30 to 50 ps after the registers that drive
       them, which adds that skew to the 50 ps hold need instead of paying it.
     - medium
     - The specification now asks for the macros to be clocked 30 to 50 ps
       before their drivers. The clock tree hook aims each macro clock gate
       40 ps ahead of the mean arrival at its drivers, and in run 09 every
       gate landed within 25 ps of that aim.
   * - F1
     - A window of 64 bundles aliases
     - With 64 bundles held, bundle n+64 reuses the number of an undrained
       committed store of bundle n. Their drain keys tie, the younger store
       drains first and the cache keeps the older value.
     - high
     - RTL passes at a window of 63 (``make probe``, case F1), the window
       that the interface specification, section 4.2, allows
   * - F2
     - Drained stores must leave in drain order
     - Store S1 (bytes 0, 1) is retained for a waiting load of byte 1. The
       younger store S2 (byte 0) leaves after its settle cycle, and a later
       load of byte 0 forwards S1's older byte.
     - high
     - fixed in the revised RTL: every load to the same line sets a wait bit,
       whatever its bytes (specification, section 3.6). Case F2 failed at
       cycle 59 on the first frozen RTL, where a load of byte 0 forwarded S1's
       older byte, and passes now
   * - F3
     - A held response of a committed load is withdrawn
     - A load commits while its response is held. Once ``P`` passes its
       bundle the age wraps, and a later flush withdraws the response of the
       committed load.
     - high
     - fixed in the revised RTL: a held response whose load has committed is
       flagged and never withdrawn (specification, section 3.8). Case F3
       failed at cycle 34 on the first frozen RTL, where ``cl1_rsp_valid``
       fell for a committed load, and passes now
   * - F4
     - Acknowledgement on the flush-applying edge
     - An acknowledgement computed on the edge that applies a flush, for an
       operation the flush removes, is seen in the ``sq_flush_done`` cycle.
     - high
     - RTL passes (case F4): no acknowledgement from the ``sq_flush_done``
       cycle on, for flushes 1 to 12 cycles after acceptance. The rule is
       not in the specification
   * - F5
     - Drain read issued on the discard edge
     - A drain read returns to a busy write register and is discarded on the
       edge that issues the next younger store's read, which then reaches the
       cache first.
     - high
     - RTL passes (case F5): the read granted in the cycle of a discard is
       discarded with the reads in flight; write order, data and the final
       cache are checked at the ports over 1,280 ready patterns. The rule is
       in the design specification, section 3.6
   * - F6
     - A load that gives up its hold in the settle cycle
     - A load taken on the handshake edge of an overlapping store gives up its
       hold in the settle cycle, before it has a wait bit, and later answers
       no-match with the stale line.
     - high
     - RTL passes (case F6): a load taken on the handshake edge is
       answered replay with cause 6 (specification, section 3.6)
   * - F7
     - Retained stores freed out of drain order
     - With the F2 fix, an older store S1 and a younger store S2 of one line
       are both retained for one load and freed when it issues, lowest entry
       first. With S2 in the lower entry, a load taken right behind the
       waiting load compares against S1 alone and forwards its older byte.
     - high
     - fixed in the revised RTL: a retained store whose wait bits are clear
       leaves the compare, and a wait bit clears one edge after its load
       issues (specification, section 3.6). Case F7 failed at cycle 6400
       before the fix (12 of its 160 configurations) and passes now

5. Review of the scripted clock tree
====================================

The clock structure changed after the RTL revision (specification, section
9). The changed plan, sections 9 and 11.7, was reviewed against the
requirements alone, without the RTL or the run records. The findings are
listed below. The state column gives each finding at run 37, the release
run (``runs/36_release.rst``), whose tree is that of section 8 and was built
from an empty build folder by run 36. Each figure names the run that read
it.

.. list-table::
   :header-rows: 1
   :widths: 5 13 26 6 25 16 22

   * - ID
     - Fault
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - CT-1
     - The plan's own estimate breaks the 350 ps insertion limit
     - The estimate rows add up to 385 ps, 35 ps over the limit and 55 ps
       over the 330 ps budget, on placement-estimated wires that routing
       only lengthens. The farthest flop lies 354 um (Manhattan) from the
       southwest pin, and pin to centre to corner is 356 um, so no other
       layout of the tree shortens the wire.
     - high
     - Put the trunk and the upper H-tree levels on M6 and M7 at the lowest
       resistance the rules allow, and work out stages and spacing again
       from that wire. State whether the limit is read with the derate.
     - ``make clock-stages`` at SS, then ``check-clock-tree`` on the routed
       tree, both under 350 ps
     - Met: insertion is 311.0 ps at SS (``check-clock-tree``, run 37;
       392.8 ps in run 24), the trunk to the root 80.2 ps of it. Wide wires
       were dropped: the extraction gives a wide wire the resistance of a
       minimum-width one (run 32), and the tree uses spaced minimum-width
       rules. The limit is read without derate (specification, section
       11.7; review finding CX-1).
   * - CT-2
     - Clocking the macros early costs setup on every path into a macro
     - Every address, data, enable and BIST path into a macro is captured
       20 to 40 ps earlier. A register-to-macro path with exactly 40 ps of
       slack on balanced clocks ends with 20 to 0 ps, and with the
       estimate's overrun below the quadrant node the lead can reach about
       53 ps, leaving -13 ps.
     - high
     - Set the lead from the slack of the worst macro input and output paths
       in every mode, with a target and a tolerance. Add the macro branch to
       the stage budget.
     - Sign-off setup at SS in ``func`` and ``bist`` with the 40 ps macro
       margin on every macro path (``check-macro-slack``), and the lead at
       each macro pin (``4_clock_finish.rpt``)
     - Met: worst macro-path setup slack 51.3 ps in ``func`` and ``bist``
       at SS (``check-macro-slack``, run 37). On the routed tree the macro
       pins arrive at 254.4 to 273.5 ps and the flops at 264.2 to 311.0 ps
       at SS (run 37), and the stage budget still has no macro branch.
   * - CT-3
     - The lead is said to pay the macro hold, but only at SS
     - At SS a 20 to 40 ps lead leaves 18 to 38 ps of the 50 ps macro hold
       plus 8 ps uncertainty to repair on each macro input. At FF the lead
       shrinks with the cell delays, and up to 58 ps may need repair on about
       1,050 macro input pins. The read side loses hold margin by the lead.
     - medium
     - Work out the lead at SS and FF from the tree's mix of stages. Plan
       hold repair on the macro inputs at FF with delay cells near the macros,
       sized so that SS setup keeps its 40 ps.
     - Sign-off hold at FF in every mode on every macro pin, then setup at
       SS on the same paths
     - Met: sign-off hold is met at every corner, worst +3.1 ps at FF
       (run 37). Run 36 missed it by 1.07 ps on four register-file inputs,
       whose clock pins the flow constraints left without hold uncertainty
       (``runs/36_release.rst``). The macro paths keep 51.3 ps of setup at
       SS. With the FF Liberty the routed macro pins arrive at 177.1 to
       193.9 ps and the flops at 185.1 to 225.2 ps (run 36).
   * - CT-4
     - The 80 ps skew split between macro lead and register spread does not
       add up
     - Section 9 gives a lead of 20 to 40 ps, section 11.7 uses 30 ps and
       leaves 50 ps for the registers. A 40 ps lead and a 50 ps register
       spread give 90 ps, 10 ps over the limit.
     - medium
     - Measure the lead from a named reference, the earliest register
       arrival, and show that lead, register spread and macro pin spread
       together stay under 80 ps at SS and FF.
     - ``check-clock-tree`` over all flops and macro pins on the routed
       tree
     - Met: 56.6 ps at SS with the macro pins included
       (``check-clock-tree``, run 37; 90.6 ps in run 24), 50.4 ps at TT and
       48.1 ps at FF (the same script with the TT and FF Liberty, run 36).
   * - CT-5
     - The H-tree matches wire lengths but not loads
     - A region node drives 4 to 16 tap inputs, a tap 1 to 16 sinks and a
       cloned gate 1 to 12 flops. Gated leaves pass an ICGx3 and free leaves
       a BUFx4f under one budget, so the two groups are offset. Each
       quadrant node also drives macro taps of different load.
     - medium
     - Size each tap and node for its load, or add dummy loads. Match the
       gate and leaf stages at SS and FF. Read each branch's delay after
       placement and correct it.
     - Arrivals by tree level at SS and FF (``make clock-stages``)
     - Open at FF: on run 36's routed tree at SS a tap reaches its gates
       and leaf buffers at up to 281.9 ps and they their flops within
       29.1 ps more (``make clock-stages``); last nodes drive four taps. No
       run has given arrivals by level at FF.
   * - CT-6
     - OCV on branches that paths do not share is in no budget
     - A path between the west and east halves shares only the port and the
       trunk (128 ps), so 5% OCV costs it about 26 ps beyond the 33 ps
       uncertainty. Port paths share none of the clock path with the
       outside and lose about 19 ps on each side.
     - medium
     - Add the OCV term for each path class to the loop and port budgets, and
       keep the unshared delay short, as in CT-1.
     - Sign-off setup at SS and hold at FF with 5% OCV and pessimism removal
     - Sign-off of run 46 meets setup at SS by 0.3 ps and hold at FF by
       3.4 ps, after the ECO's edits on the paths from ``sq_flush_bundle``
       into bank 3 (design specification, section 11.7). Open: the loop and
       port budgets carry no OCV term by path class.
   * - CT-7
     - ``axi_clk`` shares no clock path with ``clk`` and is matched to an
       average at one corner
     - 5% OCV on about 385 ps on each side takes about 38 ps from every
       crossing path. The delay chain is matched to the mean arrival of
       ``clk`` registers that spread by up to 50 ps, and it is all cell
       delay, while the ``clk`` tree is mostly wire, so the two move
       differently at FF.
     - medium
     - Build the ``axi_clk`` tree with the same cells and layers as the
       ``clk`` branch it meets, and place the crossing registers close
       together.
     - Sign-off setup at SS and hold at FF on crossings in both directions,
       and the crossing offsets of ``check-clock-tree``
     - Met: sign-off meets setup at SS on every crossing and hold at every
       corner (run 37), and ``check-clock-tree`` reads crossing offsets of
       -26.4 to 33.0 ps at SS (run 37) and -40.8 to 47.7 ps with the FF
       Liberty (run 36), against its 80 ps. The fix was not built:
       ``axi_clk`` has a stock tree delayed by 11 buffers (302.8 ps at SS,
       run 37).
   * - CT-8
     - The 60 ps clock transition limit is not planned for every pin, corner
       and mode
     - The plan names clock pins, buffer and gate inputs only. Its hardest
       stages are a 60 um trunk segment, a region node driving 16 BUFx12f
       inputs and an ICGx8DC driving 25 fF macro pins.
     - medium
     - Set the clock-path transition limit in the constraints of each mode,
       size the tree for it at SS, and measure every tree pin at SS and FF
       in every mode.
     - ``check-clock-slew`` on the routed database, shown failing on a 1 ps
       limit (``selftest-checks``)
     - Met: ``check-clock-slew`` finds no clock-network pin over 60 ps in
       any mode, 48.3 ps at worst at SS and 44.2 ps at FF, and sign-off
       finds every clock pin within 60 ps at SS, TT and FF (run 37; run 24:
       17 pins at SS, 77.3 ps, and 62.2 ps at TT). The 60 ps limit is in
       the constraints of every mode.
   * - CT-9
     - Scan for the cloned clock gates and the free leaves
     - Every clone's test enable must follow scan enable, or its flops will
       not shift. Shift paths run across gated and free leaves, with direct
       Q to SI wires checked against 8 ps of hold uncertainty at FF.
     - medium
     - Copy the test enable when cloning, order the chains by tap after the
       tree, and repair hold where a chain crosses branches.
     - The scan shift simulation through all 16 chains
       (``check-scan-shift``), sign-off hold in ``shift``
     - Met: ``check-scan-shift`` shifts all 16 chains (12,397 flops)
       through the final netlist, and sign-off hold, ``shift`` included, is
       met at every corner, +3.1 ps at FF (run 37). Clones take the
       original's enable and test enable, and the chains are reordered by
       leaf after the tree, since run 17.
   * - CT-10
     - The clock-gate enables have less time than the plan assumes
     - A register gate's clock arrives one gate stage (34 ps) before its
       flops, and cloning spreads one enable net over ten or more gates. A
       macro wrapper gate arrives an ICGx8DC stage before an early macro pin.
     - medium
     - Buffer each enable net to follow its clones, drive each macro gate
       from a registered enable, and include the gating checks in the path
       budgets.
     - Sign-off clock-gating setup and hold at SS and FF on every gate
     - Met: sign-off times the gating checks with every other endpoint,
       meets hold at every corner and misses setup only at one register in
       ``u_drain`` (run 37). No run reports the gating slacks apart.
   * - CT-11
     - The SLVT share is counted on a different cell count
     - Against about 50,000 cells the tree's 2,000 SLVT cells would be 4%.
       The 25% limit must also cover any SLVT on data paths.
     - low
     - Give one SLVT budget for the block on the synthesized cell count.
     - ``check-slvt`` on the routed netlist
     - Met: ``check-slvt`` counts 2,514 SLVT cells of 107,263 (2.34%), all
       in the clock tree, against the block's 25% (run 37). The flow bars
       SLVT from data paths.
   * - CT-12
     - Figures and references in the text disagree
     - The H-tree reach was given as about 95 um, but its rows add up to
       158 um. Section 9 pointed to section 11.7 for the stock-builder
       trees, which gave no such runs.
     - low
     - Correct the length and cite the run records.
     - This table
     - Met: the specification gives about 164 um of H-tree wire by stage
       (section 11.7) and cites run records 12 and 13 for the stock-builder
       trees (section 9).

6. Review of the tree repeaters
===============================

The tree of section 5 was changed for run 18 (specification, section 9): a
repeater half way along every H-tree branch over 40 um, ICGx5 register gates,
taps in the middle of their sinks, macro taps of at most four gates on the
nearest quarter repeater, and M4 beside M5 to M7 for the clock. The changed
sections 6, 9 and 11.7 were reviewed against the requirements alone. The
findings are listed below, with their state at run 24 as in section 5.

.. list-table::
   :header-rows: 1
   :widths: 5 13 26 6 25 16 22

   * - ID
     - Fault
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - CR-1
     - The insertion budget has no repeater rows
     - Every path gains two BUFx16f stages. Splitting a 45 to 55 um branch
       saves only a few ps of wire unless the route detours, so insertion
       can rise.
     - high
     - Add the repeaters to the stage budget and estimate the tree again.
     - ``make clock-stages``, then the insertion from the global routes
       (``5_1_clock_routes.rpt``) and ``check-clock-tree``
     - Open: insertion is 395.4 ps on the global routes (run 22) and
       392.8 ps on the routed tree (``check-clock-tree``, run 24), both at
       SS. The stage budget of the specification, section 11.7, still
       carries no repeater rows.
   * - CR-2
     - The macro lead is one stage, not two levels
     - Below a quarter repeater a register path has three cells (region
       node, tap, gate or leaf) and a macro path two (macro tap, macro
       gate). The lead is one stage, 25 to 45 ps, and leaves the registers
       about 35 ps of the 80 ps skew.
     - high
     - Set the lead from the macro paths and state the register skew that
       remains.
     - Each pin's lead in ``4_clock_finish.rpt``, ``check-macro-slack``
     - Open: the specification, section 9, still gives two levels and a
       lead of 20 to 40 ps, and no register skew. On the routed tree the
       macro pins arrive at 302.2 to 341.6 ps and the flops at 320.0 to
       392.8 ps at SS (run 22), and macro-path setup keeps 57.0 ps (run 24).
   * - CR-3
     - Macro taps load some repeaters and not others
     - About nine macro taps sit on some of the 16 quarter repeaters, so the
       regions behind them arrive later. The wire from repeater to macro tap
       has no bound, and the rule could pick a root repeater.
     - high
     - Take quarter repeaters only, bound the wire, and report the region
       nodes behind loaded and unloaded repeaters.
     - Region node arrivals from the global routes
     - Not measured: no run reports the region nodes behind loaded and
       unloaded repeaters, which a reading of the global routes by node
       would give. The script takes quarter repeaters only, and the wire
       from repeater to macro tap has no bound.
   * - CR-4
     - The lead costs setup on macro inputs and shrinks at FF
     - Every path into a macro loses the lead from its setup time, against
       the 40 ps macro margin, and the cell-made lead shrinks at FF.
     - high
     - Check setup at SS in ``func`` and ``bist`` and hold at FF on every
       macro input pin.
     - Sign-off setup and hold, ``check-macro-slack``
     - Met: worst macro-path setup slack 57.0 ps in ``func`` and 62.4 ps
       in ``bist`` at SS (``check-macro-slack``, run 24), and sign-off hold
       is met at FF, worst +4.7 ps on ``cl0_req_valid`` into
       ``u_cq0.u_rf_data2`` (run 24).
   * - CR-5
     - Equal stage counts do not give equal delay
     - Leaf BUFx4f and ICGx5 differ in load and delay, a region node drives 1
       to 16 taps, and a tap a few to 16 sinks. A gate behind another gate
       would add a stage.
     - high
     - Report arrivals by region and by last-stage cell. An ICGx5 with its
       enable tied high as the leaf would remove the cell mismatch.
     - ``make clock-stages``, ``check-clock-tree``
     - Open: on the global routes of run 20's variant B, the tree that run
       22 built, a register gate takes 54.7 ps to its flops and a leaf
       buffer 22 ps at SS. Leaves are still BUFx4f, and no run has reported
       arrivals by region or by last-stage cell.
   * - CR-6
     - Taps in the middle of their sinks give up equal wire
     - A tap at its group's centre can stand up to about 44 um from its
       region node, against 23 um in the budget.
     - low
     - State that equal wire ends at the region node, and measure the spread
       below it.
     - Region-to-tap arrivals from the global routes
     - Not measured: no run reports region-to-tap arrivals on the tree of
       run 22, which a reading of its global routes would give. On run 17's
       placement the taps behind one node of the earlier tree arrived up to
       51 ps apart (run 18).
   * - CR-7
     - Not every tree net stays within 55 um
     - A half node's net is about 68 um without a repeater, and region and
       tap nets of up to 16 loads are longer. The detours of run 17 can come
       back on them. No rule covers a half-way point on a macro.
     - low
     - Compare routed with Steiner length and slew for every tree net.
     - ``5_1_clock_routes.rpt``, ``check-clock-slew``
     - Open: ``check-clock-slew`` finds 17 clock-network pins over 60 ps
       at SS, worst 77.3 ps at ``clk_leaf_288/A`` (run 24), and global
       routing runs some east-west tree nets up to 3.61 times their pins'
       spread (run 22). The global-route report lists the tree nets by
       guide length over pin spread, and no run compares routed with
       Steiner length.
   * - CR-8
     - Routing the clock on M4 breaks RC balance
     - M4 is busier and more resistive per track than M6 and M7, and equal
       branches on different layers get unequal RC.
     - high
     - Assign layers by level, with the trunk and the upper H-tree on M6 and
       M7, and give a width rule.
     - Wire length per layer per level after global routing
     - Not measured: no run reports wire length by layer and level. Since
       run 22 every net above the taps carries the ``clk_wide`` rule of
       double width and spacing, but the whole clock still routes on M4 to
       M7 with no layer set by level.
   * - CR-9
     - ICGx5 load and enable timing unchecked
     - If ICGx5's clock pin loads more than ICGx3's, taps of 16 gates slow
       down. Cloning raises the enable fanout, and a gate's clock comes one
       stage before its flops.
     - low
     - Read the pin capacitance from the Liberty and report clock-gating
       setup at SS.
     - The Liberty, sign-off clock-gating checks
     - Met: the Liberty gives 2.20 fF for ICGx5 and ICGx3 at SS (SLVT).
       Sign-off times the gating checks with every other endpoint, meets
       hold at every corner and misses setup only at one register in
       ``u_bank3`` (run 24).
   * - CR-10
     - The ``axi_clk`` balance is loosely defined
     - The root chain is sized to the mean ``clk`` arrival, and a chain of
       cells does not track the wire-heavy ``clk`` tree from SS to FF. The
       gap is cross-domain skew at FF.
     - high
     - Report the offset of the crossing register pairs at SS and FF.
     - ``check-clock-tree`` (SS), sign-off hold at FF
     - Met: sign-off hold at FF is met on every path, crossings included,
       worst +4.7 ps on a port path (run 24), and ``check-clock-tree`` reads
       crossing offsets of -48.7 to 52.7 ps at SS (run 22). The offsets at
       FF on this tree were not read, and the same script with the FF
       Liberty would give them.
   * - CR-11
     - Several checks are not defined in the plan
     - Corner, mode, common-path credit and sink set of the insertion and
       skew check, and the threshold of "far beyond their pins", are not
       stated.
     - low
     - State them once in the specification.
     - This table
     - Open: the specification, section 9, gives the corner (SS) and the
       sink set (macro clock pins included), but not the mode, the
       common-path credit or the detour threshold. The global-route report
       takes that threshold as 1.5 times the pins' half perimeter on nets
       over 20 um (run 18).
   * - CR-12
     - The SLVT share is counted for the tree only
     - The 25% limit covers every cell, and repair has no SLVT budget.
     - low
     - Count SLVT cells on the placed and routed design.
     - ``check-slvt``
     - Met: ``check-slvt`` counts every cell of the routed netlist and
       finds 2,014 SLVT cells of 107,479 (1.87%), against 25% (run 24). The
       flow bars SLVT from repair.

7. Review of the wide-rule tree
===============================

The tree of run 26 (specification, section 9) puts the trunk and the upper
H-tree on non-default rules, drops the quarter repeaters, makes the quarter
nodes BUFx24 and the taps BUFx16f, splits the register gates within 15 um
and leads ``axi_clk`` by 55 ps on the placement estimate. Sections 9 and
11.7 of the changed plan were reviewed against the requirements alone,
without the RTL, the scripts or the run records. This tree never reached
sign-off: run 32 replaced it by the minimum-width tree of section 8. The
state column gives what runs 26 to 29 measured for it, and where the finding
carries over, its state at run 37, the release run of the tree that
replaced it (``runs/36_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 14 28 6 22 14 18

   * - ID
     - Fault
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - CW-1
     - No figure places the new tree inside the 350 ps insertion limit
     - Section 11.7 gives 385 ps for the older three-stage tree. One trunk
       stage fewer saves one BUFx16f stage at most, and routed trees have
       arrived up to 53.5 ps after their placement estimate, twice the
       20 ps that the budget keeps.
     - high
     - Write a stage budget and estimate for the new tree, with each wide
       wire at its own layer and width, and set the routed-spread margin
       from measured gaps.
     - ``check-clock-tree`` on the extracted routed tree at SS
     - Open: 314.9 ps and 70.4 ps of skew from the global routes, but
       353.9 ps and 85.8 ps routed and extracted before the ECO (run 29).
       Superseded: section 11.7 gives the stage budget and estimate of the
       tree that replaced it, which routed reads 311.0 ps and 56.6 ps
       (run 37)
   * - CW-2
     - The plan's figures do not add up to 80 ps of skew with macro pins
     - A macro lead of up to 40 ps and a register spread of 46 ps give
       86 ps before routing. The last stage mixes ICGx5 and BUFx4f.
     - high
     - Fix the lead with a tolerance, derive the register window from it,
       and trim taps and nodes by load after placement.
     - ``check-clock-tree`` at SS and FF with lead and spread apart
     - Open for this tree: 85.8 ps routed and extracted before the ECO
       (run 29). Superseded: the tree that replaced it has no lead target
       and reads 56.6 ps of skew with the macro pins (run 37)
   * - CW-3
     - The quarter nets get no repeater and depend on the wide rule for
       their slew
     - Each quarter net is an H of about 122 um with the macro taps on it.
       In run 17 nets of 108 um were routed to 269 um and reached 148 ps.
     - high
     - Place repeaters by the global-routed length of the whole net, and
       estimate each node's slew from the global routes.
     - ``check-clock-slew`` and sign-off clock slew at every corner
     - Open: three tree pins over 60 ps from the global routes, but 47
       at SS routed and extracted (run 29), worst 122.2 ps at the last-node
       inputs on the east quarter nets, whose wide wires ran on M4 and M5.
       Superseded: the tree that replaced it has a repeater on every
       branch over 40 um (review finding CX-7)
   * - CW-4
     - The trunk rule widens one direction only, and nothing keeps tree
       nets on M4 to M7
     - M7 runs north-south, so 0.288 um covers about 68 um of the 176 um
       trunk, and the east-west run uses M6 at 0.16 um. A tree wire on M2
       or M3 has no rule width.
     - medium
     - Keep clock nets on M4 to M7 and state the layer that each rule's
       gain assumes.
     - Routed length by layer and width of every tree net
     - Open for this tree: variant F's second trunk net had 16 guide
       segments on M2 and M3 (run 26). Superseded: no wide rule remains,
       and the layers of the routed tree were not read (review finding
       CX-6)
   * - CW-5
     - Wide rules take tracks in the crowded band, and their vias and pin
       wires are not sized for current
     - A 0.12 um wire with 0.072 um spacing blocks about five M4 tracks. At
       a node the wire drops to default width and single cuts for about
       1 mA peak at FF.
     - medium
     - Route the wide nets first on fixed guides, check congestion after
       signal routing, and check the node nets against current limits.
     - Global-route overflow, detailed-route DRC, a current-density check
     - Open: no overflow at global route (runs 26 and 27, and run 36 for
       the tree that replaced it), and detailed routing clean (run 36). The
       kit's technology file gives no current limits, and no current check
       is run
   * - CW-6
     - The macro lead is sized at SS for hold, which is checked at FF
     - A 20 to 40 ps lead at SS shrinks to about 10 to 20 ps at FF. Hold
       delay on the macro inputs then costs setup at SS on paths that must
       keep 40 ps.
     - high
     - Derive the lead from input and output slacks at both corners.
     - Sign-off setup at SS and hold at FF on every macro pin, and
       ``check-macro-slack``
     - Superseded: the lead went with this tree (run 32). For the tree
       that replaced it, sign-off meets hold at FF on every macro input
       (+3.1 ps at worst) and ``check-macro-slack`` reads 51.3 ps at SS
       (run 37)
   * - CW-7
     - OCV on the unshared tree is not in the budget
     - West-east paths share about 130 to 150 ps of the tree, so 5% on the
       rest costs about 25 ps of setup at SS and 13 ps of hold at FF.
     - medium
     - Carry OCV on the unshared depth in the budget, and keep delay in
       the shared trunk.
     - Sign-off setup at SS and hold at FF with 5% OCV and pessimism
       removal
     - Open: sign-off of the tree that replaced it meets hold at FF and
       misses setup at SS by 8.9 ps on one endpoint (run 37); the budget
       carries no OCV term
   * - CW-8
     - The ``axi_clk`` lead rests on the offsets of one run and one corner
     - The 55 ps lead assumes the routed ``clk`` tree 30 ps early and
       ``axi_clk`` 25 ps late. A routed tree 53.5 ps late, as in run 18,
       would leave ``axi_clk`` about 84 ps ahead.
     - medium
     - Size the chain from the extracted routed arrivals and check it at
       SS and FF.
     - Sign-off setup at SS and hold at FF on every crossing, and the
       crossing offsets of ``check-clock-tree``
     - Superseded: the lead was dropped (run 32). For the tree that
       replaced it, the routed offsets are -26.4 to 33.0 ps at SS
       (run 37) and -40.8 to 47.7 ps at FF (run 36), and sign-off meets
       setup and hold on every crossing (run 37)
   * - CW-9
     - Scan shift paths across branches are not covered
     - A chain of about 771 flops that links flops in both halves needs 45
       to 60 ps of hold delay at FF at every such link.
     - medium
     - Reorder the chains by tap after the tree and keep each clone's test
       enable.
     - Sign-off hold at FF in ``shift``, ``check-scan-shift``
     - Chains are reordered by leaf after the tree (since run 17).
       For the tree that replaced it, sign-off hold in ``shift`` is met
       at FF (+3.1 ps) and ``check-scan-shift`` shifts all 16 chains
       (run 37)
   * - CW-10
     - The gating checks of the cloned and macro gates are not budgeted
     - A register gate's clock pin leads its enable's launch by about
       34 ps, and a macro gate's by about 55 to 75 ps.
     - medium
     - Budget both enable paths and buffer the enable fan-out to its
       clones.
     - Sign-off gating checks at SS and FF
     - Met for the tree that replaced it: sign-off times the gating
       checks with every other endpoint and meets them (run 37)
   * - CW-11
     - Sections 9 and 11.7 describe different trees
     - Section 11.7 lists three trunk stages and two repeater stages on
       every path, section 9 two and one. The rule table of section 9 had
       five headings over four columns.
     - medium
     - Rewrite section 11.7 for the tree of section 9 and repair the
       table.
     - This table, ``make clock-stages``
     - Met: the rule table is repaired, and section 11.7 describes the
       tree of section 9 with the routed figures of run 36
   * - CW-12
     - The SLVT share is stated on the wrong cell count
     - 2,000 cells of about 50,000 would be 4%, and timing repair draws on
       the same 25% limit.
     - low
     - Count the share on the whole netlist after repair.
     - ``check-slvt`` on the routed netlist
     - Met: 2.34%, 2,514 of 107,263 cells, with SLVT barred from repair
       (``check-slvt``, run 37). The block has about 99,000 cells
       (specification, section 11.2)

8. Review of the minimum-width tree
===================================

The tree of run 32 (specification, section 9) drops the wide wires and the
halves level: the root drives the four quadrants through repeaters, every
branch over 40 um has a repeater, a last node drives four taps, taps are
split at macros, and
``axi_clk`` is balanced to the mean ``clk`` arrival without a lead. Sections
9 and 11.7 of the changed plan were reviewed against the requirements
alone, without the RTL, the scripts or the run records. The state column
gives each finding at run 37, the release run of this tree (commit
bac9c0f on the databases that run 36 built from an empty build folder up to
routing; ``runs/36_release.rst``). Tree figures are the same in both runs,
since the ECO takes up no clock net.

.. list-table::
   :header-rows: 1
   :widths: 5 14 28 6 22 14 18

   * - ID
     - Fault
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - CX-1
     - The insertion estimate leaves 10.7 ps for routing and none for
       on-chip variation
     - 339.3 ps against 350 ps; earlier trees came 39 ps later once
       routed; with the 5% late derate the estimate reads 356.3 ps.
     - high
     - Measure the routed spread of this tree, and state whether the limit
       holds with the derate.
     - ``check-clock-tree`` on the extracted routed tree at SS
     - Met: 311.0 ps routed and extracted at SS, 26.8 ps inside the
       estimate of 337.8 ps (run 32, F), and 56.6 ps of skew
       (``check-clock-tree``, run 37). With a 5% late derate the insertion
       would read 326.6 ps. The project's check and the limit are read
       without derate
   * - CX-2
     - The trunk nets are about 87 um, and the plan gives no slew by stage
     - 87 um of minimum-width M4 and M5 at 18.5 ohm/um may pass 60 ps at
       the root's input; the root is a BUFx16f for four 44 um branches.
     - high
     - Give each stage's slew, and put the trunk on M6 and M7 or buffer
       it again.
     - ``check-clock-slew`` and sign-off clock slew at every corner
     - Met: routed and extracted, 38.5 and 44.2 ps at the second trunk
       buffer and the root, 48.3 ps at worst on the tap outputs' nets
       (``make clock-stages`` at SS, run 36); every clock pin within 60 ps at every corner at sign-off, and
       ``check-clock-slew`` reads 48.3 ps at worst at SS and 44.2 ps at FF
       over 17,398 ``clk`` pins in each mode (run 37)
   * - CX-3
     - ``axi_clk`` is matched to the mean ``clk`` arrival at one corner
     - The ``axi_clk`` chain is mostly cell delay and the ``clk`` tree has
       more wire, so at FF ``axi_clk`` may come early, and hold on its
       crossings needs delay.
     - high
     - Tune on the routed arrivals and limit the crossing offset at every
       corner.
     - Crossing offsets of ``check-clock-tree``, sign-off hold at FF and
       setup at SS on the crossings
     - Met at sign-off: setup at SS and hold at FF pass on every crossing
       (run 37). The routed offsets move with the corner as the finding
       says: 9.9 to 33.0 ps (``clk`` to ``axi_clk``) and -26.4 to 0.8 ps
       (``axi_clk`` to ``clk``) at SS, and -40.8 to -19.8 ps (``clk`` to
       ``axi_clk``) and 28.1 to 47.7 ps (``axi_clk`` to ``clk``) at FF
       (``check-clock-tree`` with the FF Liberty, run 36), inside the
       check's 80 ps
   * - CX-4
     - The macro branch has no budget row, and the macro taps load some
       repeaters only
     - A macro gate about 51 um from its quadrant repeater; the edge-side
       repeaters carry the macro taps and their regions arrive later.
     - high
     - Give the macro branch a budget and a wire bound, and report skew
       with and without the macro pins.
     - ``check-clock-tree`` at SS, macro lead at SS and FF
     - Met: routed, the macro pins arrive at 254.4 to 273.5 ps and the
       flops at 264.2 to 311.0 ps at SS, 56.6 ps of skew with them
       (``check-clock-tree``, run 37). The budget still has no macro row
   * - CX-5
     - The macro lead is one stage and shrinks at FF, where hold is
       signed off
     - A lead of 20 to 40 ps at SS may fall to 10 to 20 ps at FF, so hold
       buffers on the macro inputs cost setup at SS.
     - medium
     - Give the lead and the macro hold at SS and FF.
     - Sign-off setup at SS and hold at FF on macro inputs,
       ``check-macro-slack``
     - Met: sign-off hold at FF is met on every macro input, +3.1 ps
       at worst, after the ECO repaired it with the pins' hold uncertainty
       restored (run 37; run 36 missed four inputs by up to 1.07 ps), and
       ``check-macro-slack`` reads 51.3 ps at SS. The macro pins arrive at
       254.4 to 273.5 ps at SS (run 37) and 177.1 to 193.9 ps at FF (run
       36), the flops at 264.2 to 311.0 and 185.1 to 225.2 ps
   * - CX-6
     - The router chooses the tree's layers, and the spacing's gain is not
       shown
     - The trunk ran on M4 and M5 (18 to 19 ohm/um) in run 29, not on M6
       and M7 (12 ohm/um); each rule wire takes about three tracks.
     - medium
     - Keep the tree on M6 and M7, and show the extracted capacitance of
       the rule.
     - Routed length by layer of every tree net, global-route overflow
     - Open: the routed length by layer of the tree nets was not read.
       The routed stages come in under their estimate (specification,
       section 11.7), and the global router takes one layer range for all
       clock nets, not one a net
   * - CX-7
     - The quadrant repeaters add a stage to branches of 44 um
     - Without them the quadrant node would drive its four branches
       directly and save about 20 ps.
     - medium
     - Remove them, or show that the node cannot drive its branches.
     - ``make clock-stages`` with and without them
     - Answered: without them (variant A) the last-node inputs reached
       112.0 ps at SS from the global routes, 59 pins over 60 ps (run 32)
   * - CX-8
     - The plan places tree cells by geometry and says nothing of one that
       falls on a macro
     - A split tap region gets unequal loads and a detour round the macro;
       a node moved by the legalizer unbalances its regions.
     - medium
     - Report each tree cell's displacement, balance split taps.
     - Skew per region at SS and FF on the routed tree
     - Open: not measured on the routed tree
   * - CX-9
     - The clone groups' enable paths and the mixed last stage are not
       budgeted
     - One enable spreads over 32 or more clones whose clock arrives a
       stage early; ICGx5 and BUFx4f share a stage.
     - medium
     - Budget the enable timing and carry the gate against leaf
       difference in the skew.
     - Sign-off gating checks at SS and FF
     - Met at sign-off: the gating checks are timed with every other
       endpoint at SS and FF and pass (run 37). The enable timing is not
       budgeted apart
   * - CX-10
     - Scan shift clocking is not described
     - A chain hop from an ``axi_clk`` flop to a ``clk`` flop at FF
       without logic has only clock-to-output delay against the offset.
     - medium
     - Order chains by tap and keep each chain in one tree.
     - Sign-off hold at FF in ``shift``, ``check-scan-shift``
     - Chains are reordered by leaf after the tree, and the ``axi_clk``
       flops form a chain of their own (specification, section 7.1).
       Met: sign-off hold in ``shift`` is met at FF (+3.1 ps), and
       ``check-scan-shift`` shifts all 16 chains through the final netlist
       (run 37)
   * - CX-11
     - Figures in sections 9 and 11.7 disagree
     - 158 um of H-tree wire against 88 + 44 + 35 um in the table; the
       register spread of 45 against 40 ps.
     - low
     - Correct the figures.
     - This table, ``make clock-stages``
     - Met: section 11.7 gives about 164 um of H-tree wire, 88, 44 and
       32 um by stage as in its table, and the register spread of 45 ps is
       the one figure used
   * - CX-12
     - No power figure for the tree, and no SLVT total for the block
     - About 2,000 SLVT tree cells switching twice a cycle; the 2% share
       covers the tree only.
     - low
     - Give the tree's power and the block's SLVT count.
     - ``check-slvt`` on the routed netlist, sign-off IR drop
     - Met for the SLVT count: 2,514 of 107,263 cells, 2.34%
       (``check-slvt``, run 37). Sign-off puts 11.13 mW of the 99.71 mW at
       TT in ``func`` in the clock network (run 37, an estimate)
