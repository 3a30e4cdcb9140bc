# =============================================================================
# synth_count.tcl : cells and flops per clock of the synthesized netlist
# =============================================================================
# The clk flops must fit fifteen scan chains of 980. An excess is warned of
# here and fails the floorplan check.

set clk_flop_budget 14700

set cells  0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros } else { incr cells }
}

set counts {}
foreach clock [all_clocks] {
    set flops 0
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        if {[string match DFF* [get_property $cell ref_name]]} { incr flops }
    }
    dict set counts [get_name $clock] $flops
}

set depth [expr {[info exists ::env(BANK_DEPTH)] ? $::env(BANK_DEPTH) : "rtl"}]
set report [open $::env(REPORTS_DIR)/synth_count.txt w]
puts $report "bank_depth $depth"
puts $report "cells      $cells"
puts $report "macros     $macros"
dict for {clock flops} $counts { puts $report [format "flops_%-5s %d" $clock $flops] }
close $report

utl::info FLW 940 "BANK_DEPTH $depth: $cells cells, $macros macros, flops per clock $counts"
if {[dict get $counts clk] > $clk_flop_budget} {
    utl::warn FLW 941 "[dict get $counts clk] flops on clk, over the budget of $clk_flop_budget"
}
