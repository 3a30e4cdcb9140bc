# =============================================================================
# check_clock_tree.tcl : clock insertion and skew at the slow corner
# =============================================================================
# Run by checks.mk in openroad with COBAR_ODB, COBAR_LIBS, COBAR_SDC,
# COBAR_SPEF, COBAR_CLOCKS and COBAR_REPORT in the environment.

set limit(insertion) 350.0
set limit(skew)      80.0

foreach name {ODB LIBS SDC SPEF CLOCKS REPORT} {
    set input([string tolower $name]) [lindex [array get ::env COBAR_$name] 1]
}

set failures {}
array set shown {}
proc fail {message {kind ""}} {
    global failures shown
    lappend failures $message
    if {$kind eq ""} { set kind $message }
    if {[incr shown($kind)] <= 5} { puts "FAIL  $message" }
}

# Late arrival of the rising clock edge at a pin, in ps, for each clock that
# reaches it. It counts from the clock edge at the port, with the driving cell
# that the constraints give the port. Data arrivals at the same pin (a clock
# gate's enable path) are left out by their tags.
proc arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}

proc summary {label values} {
    set sorted [lsort -real -index 1 $values]
    set total 0.0
    foreach item $sorted { set total [expr {$total + [lindex $item 1]}] }
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    puts [format "  %-12s %6d %8.1f %8.1f %8.1f   %s" $label [llength $sorted] $first \
        [expr {$total / [llength $sorted]}] $last $last_pin]
}

if {[catch {

    # -------------------------------------------------------------------------
    # Design, libraries and constraints
    # -------------------------------------------------------------------------

    if {$input(odb) eq ""} { error "COBAR_ODB names no database" }
    if {![file exists $input(odb)]} { error "database $input(odb) is missing" }
    read_db $input(odb)
    set block [ord::get_db_block]

    # Only the threshold voltages that the design uses are read, to avoid a
    # warning for each cell that has no LEF master.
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

    if {$input(clocks) ni {ideal propagated}} { error "COBAR_CLOCKS is '$input(clocks)', not ideal or propagated" }
    if {$input(clocks) eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc $input(sdc)
    if {$input(clocks) eq "propagated"} { set_propagated_clock [all_clocks] }

    if {$input(spef) ne ""} {
        if {![file exists $input(spef)]} { error "SPEF $input(spef) is missing" }
        read_spef $input(spef)
        set parasitics "from $input(spef)"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    sta::worst_slack_cmd max

    puts "Clocks $input(clocks), parasitics $parasitics, constraints $input(sdc)"

    # -------------------------------------------------------------------------
    # Sinks
    # -------------------------------------------------------------------------
    # Flop and macro clock pins are the leaves of the tree. The clock gates in
    # the macro wrappers sit one level above the macro pins, so their inputs
    # are reported but do not count for skew.

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
    }
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks flops $pin }
    }
    foreach master [dict keys $macros] {
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == input"] {
            if {[get_property [sta::Pin_liberty_port $pin] is_clock]} { lappend sinks macros $pin }
        }
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
        lappend sinks gates $pin
    }

    set times   {}
    set arrival {}
    set unclocked 0
    foreach {group pin} $sinks {
        set name   [get_full_name $pin]
        set clocks [arrivals $pin]
        if {![dict size $clocks]} {
            incr unclocked
            fail "sink $name is reached by no clock" unclocked
            continue
        }
        if {[dict size $clocks] > 1} { fail "sink $name is reached by [join [dict keys $clocks] { and }]" shared }
        dict for {clock time} $clocks {
            if {$clock ni {clk axi_clk}} { error "sink $name is reached by clock $clock, neither clk nor axi_clk" }
            dict lappend times $clock/$group [list $name $time]
            dict set arrival $name $time
        }
    }
    if {$unclocked > 5} { puts "FAIL  [expr {$unclocked - 5}] more sinks are reached by no clock" }

    puts ""
    puts [format "  %-8s %8s %8s %8s" clock flops "macro pins" "clock gates"]
    foreach clock {clk axi_clk} {
        set counts {}
        foreach group {flops macros gates} {
            lappend counts [expr {[dict exists $times $clock/$group] ? [llength [dict get $times $clock/$group]] : 0}]
        }
        puts [format "  %-8s %8d %8d %8d" $clock {*}$counts]
        if {![lindex $counts 0]} { fail "clock $clock reaches no flop" }
    }

    if {$input(clocks) eq "ideal"} {
        fail "the clocks are ideal, so no insertion or skew is measured on this database"
        error ideal
    }

    # -------------------------------------------------------------------------
    # Insertion and skew
    # -------------------------------------------------------------------------

    set labels {flops flops macros "macro pins" gates "clock gates"}
    set report [expr {$input(report) ne "" ? [open $input(report) w] : ""}]
    foreach clock {clk axi_clk} {
        if {![dict exists $times $clock/flops]} continue
        puts ""
        puts [format "Clock %s: late insertion of the rising edge at the slow corner (ps)" $clock]
        puts [format "  %-12s %6s %8s %8s %8s   %s" group sinks min mean max "latest sink"]
        set leaves {}
        set everything {}
        foreach {group label} $labels {
            if {![dict exists $times $clock/$group]} continue
            set values [dict get $times $clock/$group]
            summary $label $values
            if {$group ne "gates"} { lappend leaves {*}$values }
            lappend everything {*}$values
            if {$report ne ""} {
                foreach item [lsort -real -index 1 $values] {
                    puts $report [format "%-8s %-7s %8.1f  %s" $clock $group [lindex $item 1] [lindex $item 0]]
                }
            }
        }

        set sorted [lsort -real -index 1 $leaves]
        lassign [lindex $sorted 0] early_pin early
        lassign [lindex $sorted end] late_pin late
        set skew   [expr {$late - $early}]
        set latest [lindex [lsort -real -index 1 $everything] end]
        set insertion($clock) [lindex $latest 1]
        set skews($clock) $skew
        puts [format "  insertion %.1f ps at %s (limit %.0f)" $insertion($clock) [lindex $latest 0] $limit(insertion)]
        puts [format "  skew %.1f ps, from %s (%.1f) to %s (%.1f) (limit %.0f)" $skew $early_pin $early $late_pin $late $limit(skew)]

        if {$insertion($clock) > $limit(insertion)} {
            fail [format "%s insertion %.1f ps at %s is over %.0f ps" $clock $insertion($clock) [lindex $latest 0] $limit(insertion)]
        }
        if {$skew > $limit(skew)} {
            fail [format "%s skew %.1f ps is over %.0f ps" $clock $skew $limit(skew)]
        }
    }
    if {$report ne ""} { close $report }

    # -------------------------------------------------------------------------
    # Crossing registers
    # -------------------------------------------------------------------------
    # Paths between the clocks are timed as synchronous, so the two trees must
    # meet the skew limit at the registers on those paths. The offset is the
    # capture register's insertion less the launch register's.

    puts ""
    puts "Crossings between clk and axi_clk: clock offset at the register pairs (ps)"
    puts [format "  %-16s %6s %8s %8s   %s" direction pairs min max "largest offset at"]
    foreach {from to} {clk axi_clk axi_clk clk} {
        set offsets {}
        set starts [all_registers -clock $from -clock_pins]
        set ends   [all_registers -clock $to -data_pins]
        foreach end [find_timing_paths -from $starts -to $ends -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set launch ""
            foreach pin [lreverse [[$end path] pins]] {
                if {[get_property $pin is_register_clock]} { set launch [get_full_name $pin]; break }
            }
            if {$launch eq ""} continue
            set capture [get_full_name [get_pins -of_objects [get_cells -of_objects [$end pin]] -filter "is_register_clock == 1"]]
            if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
                error "no insertion at the crossing register $launch or $capture"
            }
            lappend offsets [list "$launch to $capture" [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]]
        }
        if {![llength $offsets]} {
            fail "no register-to-register path from $from to $to"
            continue
        }
        set sorted [lsort -real -index 1 $offsets]
        set low    [lindex $sorted 0 1]
        set high   [lindex $sorted end 1]
        set worst  [expr {abs($low) > abs($high) ? [lindex $sorted 0] : [lindex $sorted end]}]
        puts [format "  %-16s %6d %8.1f %8.1f   %s" "$from to $to" [llength $offsets] $low $high [lindex $worst 0]]
        if {abs([lindex $worst 1]) > $limit(skew)} {
            fail [format "offset %.1f ps from %s to %s, %s, is over %.0f ps" [lindex $worst 1] $from $to [lindex $worst 0] $limit(skew)]
        }
    }

} error]} {
    if {$error ne "ideal"} { fail "the check stopped: $error" }
}

puts ""
if {[llength $failures]} {
    puts "CLOCK TREE CHECK FAIL: [llength $failures] findings in $input(odb)"
    exit 1
}
puts [format "CLOCK TREE CHECK PASS: clk insertion %.1f ps, skew %.1f ps; axi_clk insertion %.1f ps" \
    $insertion(clk) $skews(clk) $insertion(axi_clk)]
exit 0
