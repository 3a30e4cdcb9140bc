.. ===========================================================================
.. 06_scan_stitch.rst : scan chains stitched on the run 04 placement
.. ===========================================================================

=====================================
Run 06: scan chains on the placement
=====================================

The scan chains were stitched by ``flow/scan_stitch.tcl`` on the global
placement of run 04 (``BANK_DEPTH`` 20, clock gating on), in flow variant
``bk20``. The hook was applied once by hand to a copy of ``3_3_place_gp.odb``,
because rerunning global placement would only have repeated run 04, and the
flow then repaired and legalized the result (``do-3_4_place_resized
do-3_5_place_dp``). In a full run the hook follows global placement.

1. Result
=========

The hook reported::

    [INFO FLW-0960] stitched 10810 flops into 16 chains, 10747 on clk and 63 on axi_clk;
                    1 chain ends moved off crossings, 0 clock gates joined to scan_enable

The 152 clock gates already had their test pin on ``scan_enable`` from the
scan swap. The same hook on a copy with three gates tied low joined exactly
those three. One chain ended on a register whose D comes from an ``axi_clk``
flop, and that register was moved one place up its chain.

The ``clk`` flops fill chains 0 to 14 in strips from west to east, each walked
in four serpentine columns, and chain 15 holds the ``axi_clk`` flops. The
table gives the chain report (``scan_chains.rpt``).

=========== ========= =========== ======================================
Chains      Clock     Flops       Inverting
=========== ========= =========== ======================================
0 to 14     clk       716 or 717  the seven of 717 (2, 4, 6 ... 14)
15          axi_clk   63          yes
=========== ========= =========== ======================================

Each scan port got a ``BUFx2`` beside its pin, and the 16 tie cells that held
``scan_out`` low were removed. The table compares the placement with run 04.

=============================== ============ ============
Figure                          Run 04       Run 06
=============================== ============ ============
Instances after detailed place  108,079      108,099
Standard cell area (um2)        13,124.6     13,126.8
Setup WNS, slow (ps)            -981.9       -989.2
Setup TNS, slow (ps)            -3,221,261   -3,275,210
Hold WNS, fast, ideal (ps)      -11.2        -11.4
=============================== ============ ============

2. Checks
=========

``make check-scan-shift`` on a netlist written from the placed database
passed in 78 s::

    scan_shift_tb: chain 14 length 717 inverts yes
    scan_shift_tb: chain 15 length 63 inverts yes
    scan_shift_tb: PASS 16 chains, 10810 flops

``make check-scan-shift-bad`` ties the first scan input of the netlist low and
must fail. It did, on the chain that holds that flop::

    scan_shift_tb: chain 9: the pattern never reached scan_out

``make check-floorplan CHAINS=1`` passed every floorplan item but failed each
chain::

    FAIL  chain 1 does not end at scan_out[1] after 716 flops

The check traces every chain through all its flops and then expects
``scan_out`` on the last flop's own output net. The stitching puts a buffer
between that flop and the port, because sign-off fails a port that meets
logic without a buffer (``port_buffers`` in the electrical check). The check
must follow buffers after the last flop as it already does before the first.
Until it does, ``check-floorplan`` with ``CHAINS=1`` fails on every chain.

3. Not run or not checked
=========================

Shift timing was not judged here, since there is no clock tree yet. The
netlist simulated was written from the placed database, not the final one.
