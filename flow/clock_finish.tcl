# =============================================================================
# clock_finish.tcl : macro clocks, axi_clk balance and repair after the tree
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The macros are clocked this much ahead of the registers that drive them.
set macro_lead 40.0
set macro_tolerance 8.0
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set report [open $::env(REPORTS_DIR)/4_clock_finish.rpt w]

# Latest rising clock arrival at a pin in ps, over clocks and corners. The
# caller brings the timing up to date first.
proc clock_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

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
# Tree nets
# -----------------------------------------------------------------------------
# Every net driven by a buffer of the free-running clk tree is a place to hang
# a macro gate, with the arrival at its driver's output. The search stops at
# clock gates, because a macro must not take another unit's enable.

set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
array set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend queue [$output getNet]
        lappend tree_nets [list [$output getNet] [centre $inst] [clock_arrival [get_pins [$inst getName]/Y]]]
    }
}
if {![llength $tree_nets]} { utl::error FLW 972 "no clock buffer found on the clk tree" }

# -----------------------------------------------------------------------------
# Macro clock gates
# -----------------------------------------------------------------------------
# Each gate is sized for the 25 fF macro pin and joined to the tree net whose
# arrival, plus the gate's own delay and its wire, comes closest to the mean
# arrival at the registers that drive the macro's pins on that clock, less the
# lead. The estimate is corrected by each gate's measured arrival, and the
# best of a few rounds is kept.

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

proc hang {inst net} {
    set clock_iterm [$inst findITerm CLK]
    if {[$clock_iterm getNet] ne "NULL"} { $clock_iterm disconnect }
    $clock_iterm connect $net
}

set wire_delay 0.5
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
    set gated [[$inst findITerm GCLK] getNet]
    set macro_pin ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} { utl::error FLW 976 "clock gate [$inst getName] has no clock and drives no macro" }
    set name [$inst getName]
    $inst swapMaster $gate_master
    set macro [[$macro_pin getInst] getName]
    set clock_pin [[$macro_pin getMTerm] getName]
    set drivers [register_clock_pins [get_fanin -to [data_pins $macro $clock_pin] -startpoints_only -flat]]
    set driven [mean_arrival $drivers]
    if {$driven eq ""} { utl::error FLW 979 "no clocked register drives $macro on $clock_pin" }
    set target [expr {$driven - $macro_lead}]
    dict set gates $name [dict create inst $inst pin [get_pins $macro/$clock_pin] target $target drivers [llength $drivers] \
        correction 50.0 net "" estimate 0.0 best_net "" best_error ""]
}

for {set round 0} {$round < 4} {incr round} {
    set moved 0
    dict for {name gate} $gates {
        if {[dict get $gate best_error] ne "" && abs([dict get $gate best_error]) <= $macro_tolerance} continue
        set inst [dict get $gate inst]
        lassign [centre $inst] x y

        # nets within 80 um, or else the five nearest
        set near {}
        foreach candidate $tree_nets {
            lassign $candidate net location arrival
            if {$arrival eq ""} continue
            set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
            set estimate [expr {$arrival + [dict get $gate correction] + $wire_delay * $distance}]
            lappend near [list $net $distance $estimate]
        }
        set near [lsort -real -index 1 $near]
        set within {}
        foreach item $near { if {[lindex $item 1] <= 80.0} { lappend within $item } }
        if {[llength $within] < 5} { set within [lrange $near 0 4] }
        set best ""
        foreach item $within {
            set error [expr {abs([lindex $item 2] - [dict get $gate target])}]
            if {$best eq "" || $error < [lindex $best 1]} { set best [list [lindex $item 0] $error [lindex $item 2]] }
        }
        lassign $best net error estimate
        if {$net eq [dict get $gate net]} continue
        hang $inst $net
        dict set gates $name net $net
        dict set gates $name estimate $estimate
        incr moved
    }
    if {!$moved} break

    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {name gate} $gates {
        set arrival [clock_arrival [dict get $gate pin]]
        set error [expr {$arrival - [dict get $gate target]}]
        dict set gates $name arrival $arrival
        dict set gates $name correction [expr {[dict get $gate correction] + $arrival - [dict get $gate estimate]}]
        if {[dict get $gate best_error] eq "" || abs($error) < abs([dict get $gate best_error])} {
            dict set gates $name best_error $error
            dict set gates $name best_net [dict get $gate net]
        }
    }
}

# back to the best choice of each gate
set restored 0
dict for {name gate} $gates {
    if {[dict get $gate best_net] ne [dict get $gate net]} {
        hang [dict get $gate inst] [dict get $gate best_net]
        incr restored
    }
}
if {$restored} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

puts $report "Macro clock gates (ps at the slow corner): target is the drivers' mean arrival less $macro_lead"
puts $report [format "%-50s %8s %8s %8s %8s  %s" gate drivers target arrival error "tree net"]
set misses 0
dict for {name gate} $gates {
    set arrival [clock_arrival [dict get $gate pin]]
    set error [expr {$arrival - [dict get $gate target]}]
    if {abs($error) > $macro_tolerance} { incr misses }
    puts $report [format "%-50s %8d %8.1f %8.1f %8.1f  %s" $name [dict get $gate drivers] [dict get $gate target] \
        $arrival $error [[dict get $gate best_net] getName]]
}
utl::info FLW 973 "[dict size $gates] macro clock gates hung on the tree, $misses more than $macro_tolerance ps off their target"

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

set clk_mean [mean_arrival $partner_pins]
set axi_mean [mean_arrival $axi_clock_pins]
set axi_before $axi_mean
set root_net [[$block findBTerm axi_clk] getNet]
lassign [centre [[lindex [$root_net getITerms] 0] getInst]] root_x root_y
set added 0
set step ""
while {$clk_mean - $axi_mean > 10.0 && $added < 40} {
    set count [expr {$step eq "" ? 1 : max(1, int(($clk_mean - $axi_mean) / $step))}]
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
puts $report [format "axi_clk: %d registers, %d clk partners; mean arrival clk %.1f, axi_clk %.1f before and %.1f after %d delay buffers" \
    [llength $axi_clock_pins] [llength $partner_pins] $clk_mean $axi_before $axi_mean $added]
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
