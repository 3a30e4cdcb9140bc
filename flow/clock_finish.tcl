# =============================================================================
# clock_finish.tcl : macro lead, axi_clk balance and repair after the tree
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set report [open $::env(REPORTS_DIR)/4_clock_finish.rpt w]

source [file join [file dirname [info script]] clock_arrival.tcl]

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { return "" }
    return [expr {$sum / $count}]
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { dict set found $clock_pin 1 }
    }
    return [dict keys $found]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Macro lead
# -----------------------------------------------------------------------------
# The macro gates hang on their own taps (clock_prepare.tcl). Each is reported
# with the mean arrival at the registers that drive its macro's pins on that
# clock, and the lead that the macro gets over them.

proc data_pins {macro clock_pin} {
    set pins {}
    set cell [get_cells $macro]
    set view [get_lib_cells -of_objects $cell]
    foreach arcs [$view timing_arc_sets] {
        if {[$arcs role] ne "setup" || [[$arcs from] name] ne $clock_pin} continue
        lappend pins [get_pins $macro/[[$arcs to] name]]
    }
    return $pins
}

puts $report "Macro clock pins (ps at the slow corner): lead over the mean arrival of their drivers"
puts $report [format "%-50s %8s %8s %8s %8s" "macro pin" drivers driven arrival lead]
set leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set clock_pin [[$iterm getMTerm] getName]
        if {![string match *clk $clock_pin]} continue
        set drivers [register_clock_pins [get_fanin -to [data_pins [$inst getName] $clock_pin] -startpoints_only -flat]]
        set driven [mean_arrival $drivers]
        set arrival [clock_arrival [get_pins [$inst getName]/$clock_pin]]
        if {$driven eq "" || $arrival eq ""} { utl::error FLW 976 "no clock arrival at [$inst getName]/$clock_pin or its drivers" }
        lappend leads [expr {$driven - $arrival}]
        puts $report [format "%-50s %8d %8.1f %8.1f %8.1f" [$inst getName]/$clock_pin [llength $drivers] $driven $arrival \
            [expr {$driven - $arrival}]]
    }
}
utl::info FLW 973 [format "%d macro clock pins lead their drivers by %.1f to %.1f ps" [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# -----------------------------------------------------------------------------
# clk insertion on the placement estimate
# -----------------------------------------------------------------------------
# Macro pins included, before the axi_clk delay and the repair.

set flop_times {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set time [clock_arrival $pin]
    if {$time ne ""} { lappend flop_times $time }
}
set macro_times {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            lappend macro_times [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        }
    }
}
set latest   [tcl::mathfunc::max {*}$flop_times {*}$macro_times]
set earliest [tcl::mathfunc::min {*}$flop_times {*}$macro_times]
puts $report ""
puts $report [format "clk at the slow corner on the placement estimate: flops %.1f to %.1f ps, macros %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
utl::info FLW 972 [format "clk insertion %.1f ps and skew %.1f ps at the slow corner on the placement estimate" \
    $latest [expr {$latest - $earliest}]]

# -----------------------------------------------------------------------------
# axi_clk against clk
# -----------------------------------------------------------------------------
# The AXI4-Lite registers form a small tree of their own, which arrives far
# earlier than the clk tree. Buffers at its root delay it to the mean arrival
# of the clk registers that exchange data with it.

set axi_clock_pins [all_registers -clock axi_clk -clock_pins]
set axi_outputs [get_pins -of_objects [get_cells -of_objects $axi_clock_pins] -filter "direction == output"]
set axi_inputs  [all_registers -clock axi_clk -data_pins]
set clk_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] { dict set clk_clock_pins $pin 1 }
set partners {}
foreach pin [concat [get_fanout -from $axi_outputs -endpoints_only -flat] [get_fanin -to $axi_inputs -startpoints_only -flat]] {
    foreach clock_pin [register_clock_pins [list $pin]] {
        if {[dict exists $clk_clock_pins $clock_pin]} { dict set partners $clock_pin 1 }
    }
}
set partner_pins [dict keys $partners]
if {![llength $partner_pins]} { utl::error FLW 974 "no clk register exchanges data with axi_clk" }

# Runs 26 to 29 balanced axi_clk 55 ps early on the estimate, because the
# wide upper tree of clk arrived about 30 ps before its placement estimate on
# the global routes and the axi_clk tree about 25 ps after it (run 26). The
# extraction does not see the wide rules, and run 29's routed crossings
# then had axi_clk up to 84.0 ps early. On the spaced minimum-width rules
# both trees came about 12 ps after their placement estimates on the global
# routes (run 32, variant D: clk 326.5 to 339.3 ps, axi_clk 251.5 to
# 263.5 ps), where the crossings had axi_clk 35.5 to 68.1 ps early with the
# 55 ps lead. axi_clk is therefore balanced to the mean arrival itself.
set routed_shift 0.0
set clk_mean [mean_arrival $partner_pins]
set axi_target [expr {$clk_mean - $routed_shift}]
set axi_mean [mean_arrival $axi_clock_pins]
set axi_before $axi_mean
set root_net [[$block findBTerm axi_clk] getNet]
lassign [centre [[lindex [$root_net getITerms] 0] getInst]] root_x root_y
set added 0
set step ""
while {$axi_target - $axi_mean > 10.0 && $added < 40} {
    set count [expr {$step eq "" ? 1 : max(1, int(($axi_target - $axi_mean) / $step))}]
    set before $axi_mean
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [$root_net getName] -buffer_cell [$delay_master getName] \
            -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
            -buffer_name axi_clk_delay_$added -net_name axi_clk_delayed_$added
        incr added
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set axi_mean [mean_arrival $axi_clock_pins]
    set step [expr {max(5.0, ($axi_mean - $before) / $count)}]
}
puts $report ""
puts $report [format "axi_clk: %d registers, %d clk partners; mean arrival clk %.1f, target %.1f, axi_clk %.1f before and %.1f after %d delay buffers" \
    [llength $axi_clock_pins] [llength $partner_pins] $clk_mean $axi_target $axi_before $axi_mean $added]
utl::info FLW 975 [format "axi_clk delayed by %.1f ps with %d buffers to %.1f ps against clk %.1f ps" \
    [expr {$axi_mean - $axi_before}] $added $axi_mean $clk_mean]
close $report

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------
# With the leaves known, each chain is walked leaf by leaf, which leaves clock
# skew on few of its scan paths.

source [file join [file dirname [info script]] scan_reorder.tcl]

# -----------------------------------------------------------------------------
# Port budgets and repair
# -----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that the port budgets
# count from the mean clock arrival. The flow has unset SDC_FILE by now.

global_connect
set ::clock_tree_built 1
source $::env(COBAR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
