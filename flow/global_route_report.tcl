# =============================================================================
# global_route_report.tcl : the clk tree as globally routed
# =============================================================================
# Sourced after global routing (POST_GLOBAL_ROUTE_TCL), once the guides are
# written. It reports the tree nets whose guides run far beyond their pins'
# spread, and the clk insertion at the slow corner from the global routes,
# so that the tree is judged before detailed routing.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(REPORTS_DIR)/5_1_clock_routes.rpt w]

# Guide length by tree net: the longer side of each guide box less one
# routing cell, summed over the layers.
set guides $::env(RESULTS_DIR)/route.guide
if {![file exists $guides]} { utl::error FLW 990 "no route guides in $guides" }
array set routed {}
set stream [open $guides r]
set name ""
while {[gets $stream line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} { set name ""; continue }
    if {$name eq ""} {
        set name [expr {[regexp {^clk(_|$)} $line] ? $line : "-"}]
        continue
    }
    if {$name eq "-"} continue
    lassign $line x0 y0 x1 y1
    set side [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
    set routed($name) [expr {[info exists routed($name)] ? $routed($name) + $side : $side}]
}
close $stream

# Rectilinear spanning tree over a net's pins, in dbu: the planned length of
# a net of more than two pins, where the half perimeter says little.
proc spanning_length {points} {
    set tree [list [lindex $points 0]]
    set rest [lrange $points 1 end]
    set total 0
    while {[llength $rest]} {
        set best ""
        set best_index 0
        for {set index 0} {$index < [llength $rest]} {incr index} {
            lassign [lindex $rest $index] x y
            foreach point $tree {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_index $index
                }
            }
        }
        incr total $best
        lappend tree [lindex $rest $best_index]
        set rest [lreplace $rest $best_index $best_index]
    }
    return $total
}

set rows {}
foreach net_name [array names routed] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} continue
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set span [expr {double([spanning_length $points]) / $dbu}]
    set length [expr {double($routed($net_name)) / $dbu}]
    lappend rows [list $net_name [llength $points] $spread $span $length [expr {$length / max($spread, 5.0)}] \
        [expr {$length / max($span, 5.0)}]]
}

# Nets of the upper tree (trunk, nodes, repeaters) first, then the rest by
# their ratio to the spanning tree.
set upper {}
set lower {}
foreach row [lsort -real -decreasing -index 6 $rows] {
    if {[regexp {^clk(_(trunk|node|rep)_.*)?_net$|^clk$} [lindex $row 0]]} { lappend upper $row } else { lappend lower $row }
}
puts $report "clk tree nets by global-route length over the half perimeter and the spanning tree of their pins"
puts $report [format "%-40s %6s %10s %10s %10s %7s %7s" net pins "hpwl um" "tree um" "guide um" hpwl tree]
puts $report "upper tree, all [llength $upper] nets"
foreach row $upper { puts $report [format "%-40s %6d %10.1f %10.1f %10.1f %7.2f %7.2f" {*}$row] }
set over_hpwl 0
set over_tree 0
set listed {}
foreach row $lower {
    if {[lindex $row 5] > 1.2} { incr over_hpwl }
    if {[lindex $row 6] > 1.2} { incr over_tree; lappend listed $row }
}
puts $report "taps, gates and leaves over 1.2 times their spanning tree ([llength $listed] of [llength $lower])"
foreach row $listed { puts $report [format "%-40s %6d %10.1f %10.1f %10.1f %7.2f %7.2f" {*}$row] }
set long 0
set upper_hpwl 0
set upper_tree 0
foreach row $rows { if {[lindex $row 5] > 1.5 && [lindex $row 2] > 20.0} { incr long } }
foreach row $upper {
    if {[lindex $row 5] > 1.2} { incr upper_hpwl }
    if {[lindex $row 6] > 1.2} { incr upper_tree }
}
utl::info FLW 991 "$long clk tree nets over 20 um run more than 1.5 times their half perimeter in the guides"
utl::info FLW 997 [format "clk tree nets over 1.2 times their half perimeter: %d of %d upper, %d of %d lower; over 1.2 times their spanning tree: %d upper, %d lower" \
    $upper_hpwl [llength $upper] $over_hpwl [llength $lower] $upper_tree $over_tree]

# Insertion at the slow corner from the global routes, by sink kind
source [file join [file dirname [info script]] clock_arrival.tcl]
sta::worst_slack_cmd max
puts $report ""
puts $report "clk insertion at the slow corner, parasitics from the global routes (ps)"
puts $report [format "%-12s %7s %8s %8s %8s" sinks count min mean max]
set earliest ""
set latest ""
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} { lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
}
foreach kind {flops macros} {
    set times {}
    foreach pin [expr {$kind eq "flops" ? [all_registers -clock clk -clock_pins] : $macro_pins}] {
        if {$kind eq "flops" && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set time [clock_arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} continue
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-12s %7d %8.1f %8.1f %8.1f" $kind [llength $times] $low [expr {$sum / [llength $times]}] $high]
    if {$earliest eq "" || $low < $earliest} { set earliest $low }
    if {$latest eq "" || $high > $latest} { set latest $high }
}
puts $report [format "insertion %.1f ps, skew %.1f ps" $latest [expr {$latest - $earliest}]]
utl::info FLW 992 [format "clk insertion %.1f ps and skew %.1f ps at the slow corner from the global routes" \
    $latest [expr {$latest - $earliest}]]
close $report

# Slew at the tree buffers' inputs and the clock gates' clock pins, from the
# global routes, against the constraints' clock-path limit of 60 ps.
set slew_out [open $::env(REPORTS_DIR)/5_1_clock_slews.rpt w]
set over 0
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clk_} $name]} { set pin A } elseif {[string match ICG* $master]} { set pin CLK } else { continue }
    set slew [get_property [get_pins $name/$pin] slew_max]
    lappend rows [list $name/$pin $slew]
    if {$slew > 60.0} { incr over }
}
set rows [lsort -real -decreasing -index 1 $rows]
puts $slew_out "tree pins over 60 ps: $over of [llength $rows]"
foreach row [lrange $rows 0 29] { puts $slew_out [format "%-36s %6.1f" {*}$row] }
close $slew_out
utl::info FLW 994 "$over clock tree pins over 60 ps of slew from the global routes"
