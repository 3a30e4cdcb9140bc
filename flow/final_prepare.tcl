# =============================================================================
# final_prepare.tcl : supply mesh resistance and net names before the report
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's IR drop
# analysis (PSM-0021). These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# A net named like an instance breaks the netlist for other tools (a Verilog
# wire and a cell of one name) and their reading of the SPEF. The tree script
# of run 17 gave its buffers' output nets the buffers' names, so any such net
# is renamed here, before the netlist, the SPEF and the GDS are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    $net rename "[$net getName]_net"
    incr renamed
}
utl::info FLW 983 "$renamed nets renamed apart from instances of the same name"
