# =============================================================================
# eco_paths.tcl : edits on the paths that the ECO's timing repair leaves
# =============================================================================
# Sourced by flow/eco.tcl after repair_timing -setup, with the extracted
# parasitics loaded and the nets that the repairs changed estimated from
# placement. Each procedure returns one line for each edit, for the report.
#
# Run 45's ECO ended at -16.9 ps on sq_flush_bundle[1] to u_bank3.e4_flushed.
# Its last stage was an OAI21x1 driving 47.4 um of wire (14.4 fF, 180.8 ps of
# slew) to the AND3 beside the flop, which then took 52.5 ps; repair_timing
# made no move on it. The five flush key registers of the bank missed by 0.9
# to 3.0 ps on paths from the same port through the key comparison, with
# 66 ps or more of slack on every path that they start, while their clock
# arrived 45 to 48 ps before the register that the port budgets count from.

# Centre of a pin in dbu
proc eco_pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst setup path to each endpoint below the margin (ps) at the slow corner.
# Times read from the paths are in the constraints' unit, ps.
proc eco_failing_paths {margin} {
    return [find_timing_paths -path_delay max -scenes slow -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1]
}

# -----------------------------------------------------------------------------
# Long single-load wires
# -----------------------------------------------------------------------------
# On the worst path to each endpoint below the margin, a stage whose output
# net has one load farther than min_length um from its driver, which that
# load sees with more than min_slew ps of transition, gets a buffer one um
# from the driver, on the line to the load, which then drives the long wire
# in place of the gate. In a trial on run 45's ECO database, a buffer on a
# 21.6 um wire of a path at +2.9 ps, whose slew the rule did not ask for,
# took that path to -8.5 ps.
#
# The paths are read in full before the first edit: an edit invalidates the
# timer's path objects, and reading one afterwards crashed OpenROAD.

proc buffer_long_wires {margin min_length min_slew buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set candidates {}
    foreach path_end [eco_failing_paths $margin] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend candidates [list [get_full_name $pin] $endpoint $slack]
            }
        }
    }
    set done {}
    set lines {}
    foreach candidate $candidates {
        lassign $candidate driver_name endpoint slack
        set net [get_nets -quiet -of_objects [get_pins $driver_name]]
        if {![llength $net]} continue
        set net_name [get_full_name $net]
        if {[lsearch -exact $done $net_name] >= 0} continue
        set db_net [$block findNet $net_name]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]]} continue
        set driver {}
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver $iterm } else { lappend loads $iterm }
        }
        if {[llength $driver] != 1 || [llength $loads] != 1} continue
        set load [lindex $loads 0]
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        lassign [eco_pin_xy $driver] dx dy
        lassign [eco_pin_xy $load] lx ly
        set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
        set slew [get_property [get_pins $load_name] slew_max]
        if {$length <= $min_length || $slew <= $min_slew} continue
        lappend done $net_name
        set step [expr {1.0 / $length}]
        set bx [expr {($dx + ($lx - $dx) * $step) / $dbu}]
        set by [expr {($dy + ($ly - $dy) * $step) / $dbu}]
        set name wire_buffer_r${::round}_[llength $lines]
        insert_buffer -net $net_name -buffer_cell $buffer_cell -load_pins [get_pins $load_name] \
            -location [list $bx $by] -buffer_name $name -net_name ${name}_net
        lappend lines [format "%s from %s, %.1f um to its one load, %.1f ps of slew there, endpoint %s at %.1f ps: %s at (%.1f, %.1f) um" \
            $net_name $driver_name $length $slew $endpoint $slack $name $bx $by]
    }
    return $lines
}

# -----------------------------------------------------------------------------
# Later clock for port captures
# -----------------------------------------------------------------------------
# A register whose worst setup path below the margin starts at an input port
# is clocked later by a delay buffer on its clock pin, one buffer for the
# registers that such paths end on under one leaf of the tree, where every
# path that those registers start keeps min_launch ps of slack beyond what
# the buffer takes. The port budgets count from the mean arrival of the tree,
# and a register that it clocks early loses the difference on every port
# path; sign-off bounds its distance from the mean (port skew).

proc worst_launch_slack {inst} {
    set clock_pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    set paths [find_timing_paths -path_delay max -scenes slow -from $clock_pins]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc delay_port_captures {margin min_launch delay_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    array set by_leaf {}
    set lines {}
    set failing {}
    foreach path_end [eco_failing_paths $margin] {
        lappend failing [list [get_full_name [get_property $path_end startpoint]] \
                              [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    foreach entry $failing {
        lassign $entry start end slack
        if {![llength [get_ports -quiet $start]]} continue
        set inst [get_cells -of_objects [get_pins $end]]
        set clock_pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} continue
        set clock_iterm [sta::sta_to_db_pin $clock_pins]
        if {[$clock_iterm getNet] eq "NULL"} continue
        set need [expr {$margin - $slack}]
        set launch [worst_launch_slack $inst]
        if {$launch ne "" && $launch < $need + $min_launch} {
            lappend lines [format "%s: %.1f ps short, but its own paths keep only %.1f ps; left" \
                $end $need $launch]
            continue
        }
        lappend by_leaf([[$clock_iterm getNet] getName]) [list $clock_iterm $need $end]
    }
    foreach leaf [lsort [array names by_leaf]] {
        set pins {}
        set sx 0
        set sy 0
        set names {}
        foreach entry $by_leaf($leaf) {
            lassign $entry iterm need name
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [eco_pin_xy $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend names [format "%s (%.1f ps short)" $name $need]
        }
        set count [llength $pins]
        set name clock_delay_r${::round}_[llength $lines]
        insert_buffer -net $leaf -buffer_cell $delay_cell -load_pins $pins \
            -location [list [expr {$sx / double($count) / $dbu}] [expr {$sy / double($count) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        # insert_buffer may append a number to the names that it is given, so
        # the new net is found at a load.
        set delayed [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        if {$delayed eq "NULL" || [$delayed getName] eq $leaf} {
            utl::error FLW 989 "insert_buffer put no buffer ahead of [get_full_name [lindex $pins 0]]"
        }
        $delayed setSigType CLOCK
        set buffer {}
        foreach iterm [$delayed getITerms] { if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] } }
        lappend lines "$buffer ($delay_cell) on $leaf: [join $names {, }]"
    }
    return $lines
}
