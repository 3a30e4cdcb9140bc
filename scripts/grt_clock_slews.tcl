# =============================================================================
# grt_clock_slews.tcl : clock-pin slews at SS from the global routes
# =============================================================================
# A report, not a check. It reads the globally routed database of a variant
# through the stock flow's loader, so that it sees the flow's corners and
# constraints, and lists the slew at every input pin of a clock net (tree
# buffers, clock gates, flops and macros) with the global routes' parasitics,
# the pins over the 60 ps clock-path limit by kind, and the worst setup and
# hold slack. Run it from the project's root with
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#       FLOW_VARIANT=VARIANT run RUN_SCRIPT=scripts/grt_clock_slews.tcl RUN_LOG_NAME_STEM=grt_clock_slews

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew eq ""} { error "no slew at $name" }
        set master [$inst getMaster]
        if {[string match clk_* [$inst getName]]} {
            set kind tree
        } elseif {[string match ICG* [$master getName]]} {
            set kind gate
        } elseif {[$master isBlock]} {
            set kind macro
        } else {
            set kind flop
        }
        lappend rows [list $name $kind $slew]
    }
}
if {![llength $rows]} { error "no clock net pin found" }

set rows [lsort -real -decreasing -index 2 $rows]
foreach kind {tree gate flop macro} {
    set count($kind) 0
    set over($kind) 0
    set worst($kind) 0.0
}
foreach row $rows {
    lassign $row name kind slew
    incr count($kind)
    if {$slew > 60.0} { incr over($kind) }
    set worst($kind) [expr {max($worst($kind), $slew)}]
}
foreach kind {tree gate flop macro} {
    puts [format "SLEW %-6s pins %6d over 60 ps %4d worst %.1f ps" $kind $count($kind) $over($kind) $worst($kind)]
}
foreach row [lrange $rows 0 19] { puts [format "TOP  %-50s %-6s %.1f" {*}$row] }
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
