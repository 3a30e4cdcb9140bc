# =============================================================================
# clock_stages.tcl : clk tree stage table, delay and slew by level
# =============================================================================
# Run by checks.mk in openroad with COBAR_ODB, COBAR_LIBS, COBAR_SDC,
# COBAR_SPEF, COBAR_CLOCKS and COBAR_REPORT in the environment. It is a
# report, not a check: it fails only when it cannot read its inputs.

foreach name {ODB LIBS SDC SPEF CLOCKS REPORT} {
    set input([string tolower $name]) [lindex [array get ::env COBAR_$name] 1]
}

# Late rising arrival and slew of the clock at a pin, in ps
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

proc slew {pin} {
    return [expr {[get_property $pin slew_max] * 1.0}]
}

proc hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set dbu [[ord::get_db_block] getDefUnits]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

if {[catch {

    # -------------------------------------------------------------------------
    # Design, libraries and constraints
    # -------------------------------------------------------------------------

    if {$input(odb) eq "" || ![file exists $input(odb)]} { error "database '$input(odb)' is missing" }
    read_db $input(odb)
    set block [ord::get_db_block]

    set flavours {}
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict set flavours $flavour 1 }
    }
    suppress_message STA 1212
    if {![llength $input(libs)]} { error "COBAR_LIBS names no Liberty file" }
    foreach library $input(libs) {
        if {![file exists $library]} { error "Liberty file $library is missing" }
        if {[regexp {_(R|L|SL)VT_} [file tail $library] -> flavour] && ![dict exists $flavours $flavour]} continue
        read_liberty $library
    }

    if {$input(clocks) ne "propagated"} { error "COBAR_CLOCKS is '$input(clocks)': the stage table needs a built tree" }
    set ::clock_tree_built 1
    read_sdc $input(sdc)
    set_propagated_clock [all_clocks]
    if {$input(spef) ne ""} {
        if {![file exists $input(spef)]} { error "SPEF $input(spef) is missing" }
        read_spef $input(spef)
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max

    # -------------------------------------------------------------------------
    # Walk the tree
    # -------------------------------------------------------------------------
    # Each stage is a cell of the tree and the net that it drives. The level
    # counts cells from the port. Register clock pins end the walk.

    set rows {}
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "the clk port drives nothing" }
    set queue [list [list [$port getNet] 0 port]]
    set wires {}
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level kind
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set worst_arrival ""
        set worst_slew 0.0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set arrival [clock_arrival $pin]
            if {$arrival ne "" && ($worst_arrival eq "" || $arrival > $worst_arrival)} { set worst_arrival $arrival }
            set worst_slew [expr {max($worst_slew, [slew $pin])}]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            } else {
                set output NULL
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { incr sinks; continue }
            if {[string match ICG* $master]} {
                set next_kind gate
            } elseif {[string match clk_trunk_* [$inst getName]]} {
                set next_kind trunk
            } else {
                set next_kind buffer
            }
            set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
            set out_arrival [clock_arrival $out_pin]
            if {$out_arrival eq "" || $arrival eq ""} continue
            lappend queue [list [$output getNet] [expr {$level + 1}] $next_kind]
            lappend rows [list [expr {$level + 1}] $next_kind $master [$inst getName] \
                [expr {$out_arrival - $arrival}] [slew $out_pin] $out_arrival]
        }
        # wire stage of this net: worst load arrival and slew
        dict lappend wires $level [list $kind [llength $loads] [hpwl $net] $worst_arrival $worst_slew]
    }

    # -------------------------------------------------------------------------
    # Table
    # -------------------------------------------------------------------------

    set report [open $input(report) w]
    puts $report "clk tree stages at the corner of the Liberty read ($input(sdc), [expr {$input(spef) eq "" ? "placement estimate" : "extracted"}])"
    puts $report [format "%-5s %-7s %-24s %6s %8s %8s %8s %8s %8s %8s" level kind cell count "delay" "dmax" "slew" "smax" "arrival" "amax"]
    set groups {}
    foreach row $rows {
        lassign $row level kind master name delay out_slew out_arrival
        dict lappend groups [list $level $kind $master] [list $delay $out_slew $out_arrival]
    }
    foreach key [lsort -dictionary [dict keys $groups]] {
        lassign $key level kind master
        set values [dict get $groups $key]
        set count [llength $values]
        set sum_delay 0.0; set max_delay 0.0; set sum_slew 0.0; set max_slew 0.0; set sum_arrival 0.0; set max_arrival 0.0
        foreach value $values {
            lassign $value delay out_slew out_arrival
            set sum_delay [expr {$sum_delay + $delay}]
            set max_delay [expr {max($max_delay, $delay)}]
            set sum_slew [expr {$sum_slew + $out_slew}]
            set max_slew [expr {max($max_slew, $out_slew)}]
            set sum_arrival [expr {$sum_arrival + $out_arrival}]
            set max_arrival [expr {max($max_arrival, $out_arrival)}]
        }
        puts $report [format "%-5d %-7s %-24s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $level $kind $master $count \
            [expr {$sum_delay / $count}] $max_delay [expr {$sum_slew / $count}] $max_slew \
            [expr {$sum_arrival / $count}] $max_arrival]
    }
    puts $report ""
    puts $report "nets by level of their driver: count, mean loads, mean and max HPWL (um), worst load arrival and slew"
    puts $report [format "%-5s %-7s %6s %8s %8s %8s %8s %8s" level driver count loads hpwl hmax amax smax]
    foreach level [lsort -integer [dict keys $wires]] {
        set by_kind {}
        foreach value [dict get $wires $level] { dict lappend by_kind [lindex $value 0] $value }
        dict for {kind values} $by_kind {
            set count [llength $values]
            set loads 0; set sum_hpwl 0.0; set max_hpwl 0.0; set max_arrival 0.0; set max_slew 0.0
            foreach value $values {
                lassign $value - load_count length arrival worst
                incr loads $load_count
                set sum_hpwl [expr {$sum_hpwl + $length}]
                set max_hpwl [expr {max($max_hpwl, $length)}]
                if {$arrival ne ""} { set max_arrival [expr {max($max_arrival, $arrival)}] }
                set max_slew [expr {max($max_slew, $worst)}]
            }
            puts $report [format "%-5d %-7s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $level $kind $count \
                [expr {double($loads) / $count}] [expr {$sum_hpwl / $count}] $max_hpwl $max_arrival $max_slew]
        }
    }
    puts $report ""
    puts $report "sinks reached: $sinks"
    close $report
    puts "clock stages: [llength $rows] tree cells, $sinks sinks, table in $input(report)"

} message]} {
    puts "CLOCK STAGES ERROR  $message"
    exit 1
}
