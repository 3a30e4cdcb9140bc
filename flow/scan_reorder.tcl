# =============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# =============================================================================
# Each chain keeps its flops and its ports. Flops that share a clock net are
# put next to each other, so that most scan paths see no clock skew and need
# no hold buffer.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set chain_count 16

# The flop whose SI a net reaches, directly or through buffers and
# inverters, and the buffers passed on the way.
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst {}] }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lassign [scan_next $output] flop passed
        if {$flop ne ""} { return [list $flop [concat [list $inst] $passed]] }
    }
    return [list "" {}]
}

# Removes buffers and inverters that are left driving nothing, except the
# port buffers named in keep, and returns how many went.
proc prune {net keep} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return $removed }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || $driver in $keep || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $removed }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A flop whose D comes, through buffers only, from a flop on another clock
# net root is the first stage of a crossing and must not end a chain.
proc crossing_stage {inst clock_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [expr {[dict exists $clock_of $driver] && [dict get $clock_of $driver] ne [dict get $clock_of $inst]}]
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set chains {}
set clock_of {}
for {set index 0} {$index < $chain_count} {incr index} {
    set input_buffer [[lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0] getInst]
    set output_buffer [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
    set flops {}
    set net [[$input_buffer findITerm Y] getNet]
    while {1} {
        lassign [scan_next $net] flop passed
        if {$flop eq ""} break
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 2000} { utl::error FLW 961 "chain $index does not end" }
    }
    set tail [[$output_buffer findITerm A] getNet]
    for {set depth 0} {$depth < 20 && $tail ne $net} {incr depth} {
        set driver [[$tail getFirstOutput] getInst]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set tail [[$driver findITerm A] getNet]
    }
    if {$tail ne $net} {
        utl::error FLW 962 "chain $index does not reach its scan_out buffer after [llength $flops] flops"
    }
    foreach flop $flops { dict set clock_of $flop unknown }
    lappend chains [list $input_buffer $output_buffer $flops]
}

# clock root of every chained flop, for the crossing rule
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[dict exists $clock_of $inst]} { dict set clock_of $inst $clock }
    }
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------
# The clock nets of a chain are visited in serpentine columns by their centre,
# as in the first stitching, and the flops of each clock net from the one
# nearest the previous flop onwards.

set buffers_removed 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-7s %6s %-9s %6s  %-50s %s" chain clock length inverts leaves "first flop" "last flop"]

for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] input_buffer output_buffer flops

    set leaves {}
    foreach flop $flops { dict lappend leaves [[$flop findITerm CLK] getNet] $flop }
    set groups {}
    dict for {net members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            lassign [centre $flop] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend groups [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    set columns [expr {min(4, [llength $groups])}]
    set by_x [lsort -real -index 1 $groups]
    set size [llength $by_x]
    set ordered_groups {}
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $by_x [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered_groups {*}[lsort -real $direction -index 2 $part]
    }

    set order {}
    set here [centre $input_buffer]
    foreach group $ordered_groups {
        set left [lindex $group 0]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            for {set item 0} {$item < [llength $left]} {incr item} {
                set gap [distance $here [centre [lindex $left $item]]]
                if {$best_distance eq "" || $gap < $best_distance} { set best $item; set best_distance $gap }
            }
            set flop [lindex $left $best]
            lappend order $flop
            set here [centre $flop]
            set left [lreplace $left $best $best]
        }
    }

    # a crossing's first stage changes places with the nearest flop before it
    set last [expr {[llength $order] - 1}]
    if {[crossing_stage [lindex $order $last] $clock_of]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            if {![crossing_stage [lindex $order $other] $clock_of]} break
        }
        if {$other < 0} { utl::error FLW 963 "chain $index holds only first stages of crossings" }
        set swap [lindex $order $other]
        lset order $other [lindex $order $last]
        lset order $last $swap
    }

    # Each scan input moves straight to its new net, and the buffers that
    # served only the old order go. Nets are held by name, because removing
    # one buffer can remove the net before it too.
    set old_nets {}
    foreach flop $flops { lappend old_nets [[[$flop findITerm SI] getNet] getName] }
    set end [$output_buffer findITerm A]
    lappend old_nets [[$end getNet] getName]

    set net [[$input_buffer findITerm Y] getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} { $si connect $net }
        set net [output_net $flop QN]
    }
    if {[$end getNet] ne $net} { $end connect $net }

    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        incr buffers_removed [prune $net [list $input_buffer $output_buffer]]
    }

    set length [llength $order]
    puts $report [format "%-5d %-7s %6d %-9s %6d  %-50s %s" $index [dict get $clock_of [lindex $order 0]] $length \
        [expr {$length % 2 ? "yes" : "no"}] [dict size $leaves] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

utl::info FLW 964 "scan chains reordered by clock leaf, $buffers_removed buffers of the old order removed"
