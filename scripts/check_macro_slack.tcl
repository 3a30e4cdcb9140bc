# =============================================================================
# check_macro_slack.tcl : setup slack of every path at a macro pin
# =============================================================================
# Run by checks.mk in openroad once for each mode, with COBAR_ODB, COBAR_LIBS,
# COBAR_SDC, COBAR_MODE, COBAR_SPEF, COBAR_CLOCKS and COBAR_REPORT in the
# environment.

set limit 40.0

foreach name {ODB LIBS SDC MODE SPEF CLOCKS REPORT} {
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

    # The parasitics come before the constraints, as in sign-off: the port
    # budgets count from the register whose clock arrival lies nearest the
    # mean (at_mean_arrival), and that register is chosen when the
    # constraints are read. Chosen without the wires, it was another register,
    # clocked 18.2 ps later than sign-off's at SS (run 22).
    if {$input(spef) ne ""} {
        if {![file exists $input(spef)]} { error "SPEF $input(spef) is missing" }
        read_spef $input(spef)
        set parasitics "from $input(spef)"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    if {$input(clocks) ni {ideal propagated}} { error "COBAR_CLOCKS is '$input(clocks)', not ideal or propagated" }
    if {$input(clocks) eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc $input(sdc)
    if {$input(clocks) eq "propagated"} { set_propagated_clock [all_clocks] }

    puts "Mode $input(mode), clocks $input(clocks), parasitics $parasitics, constraints $input(sdc)"
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            regexp {^([^,]*),(.*)$} $key -> clock register
            puts "Port budgets of $clock count from $register"
        }
    }

    # -------------------------------------------------------------------------
    # Slack at each macro pin
    # -------------------------------------------------------------------------
    # A pin's slack is the worst setup slack of the paths that end at it (the
    # macro inputs) or start from it (the read data). Clock pins and pins held
    # at a constant, such as the tied write masks, carry no path. Any other
    # pin without one would go unchecked, so it counts as a finding.

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    if {![llength $macros]} { error "no macro in $input(odb)" }

    set rows {}
    set under {}
    set worst_paths {}
    set unconstrained 0
    foreach macro [lsort $macros] {
        set worst(input)  {"" 1e30}
        set worst(output) {"" 1e30}
        set pins 0
        foreach pin [get_pins -of_objects [get_cells $macro]] {
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            if {[get_property [sta::Pin_liberty_port $pin] is_clock]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || abs($slack) >= 1e20} {
                if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                    incr unconstrained
                    fail "[get_full_name $pin] carries no timed path in mode $input(mode)" unconstrained
                }
                continue
            }
            incr pins
            if {$slack < [lindex $worst($direction) 1]} { set worst($direction) [list [get_full_name $pin] $slack] }
            if {$slack < $limit} { lappend under [list [get_full_name $pin] $slack] }
        }
        if {!$pins} {
            fail "macro $macro has no timed path in mode $input(mode)"
            continue
        }
        lappend rows [list $macro $worst(input) $worst(output) $pins]
        foreach direction {input output} {
            if {[lindex $worst($direction) 0] ne ""} { lappend worst_paths [lindex $worst($direction) 0] }
        }
    }

    foreach item [lsort -real -index 1 $under] {
        fail [format "%s slack %.1f ps is under %.0f ps" {*}$item $limit] pin
    }
    if {[llength $under] > 5} { puts "FAIL  [expr {[llength $under] - 5}] more macro pins are under $limit ps" }

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------

    puts ""
    puts "Worst setup slack at the macro pins, mode $input(mode), slow corner (ps, limit $limit)"
    puts [format "  %-28s %5s %9s  %-12s %9s  %-14s" macro pins into pin "out of" pin]
    set overall 1e30
    foreach row $rows {
        lassign $row macro into out pins
        set text {}
        foreach item [list $into $out] {
            lassign $item pin slack
            if {$pin eq ""} {
                lappend text "        -" ""
            } else {
                lappend text [format "%9.1f" $slack] [lindex [split $pin /] end]
                set overall [expr {min($overall, $slack)}]
            }
        }
        puts [format "  %-28s %5d %s  %-12s %s  %-14s" $macro $pins {*}$text]
    }
    if {$unconstrained > 5} { puts "FAIL  [expr {$unconstrained - 5}] more macro pins carry no timed path" }
    if {$overall > 1e20} { error "no macro pin carries a timed path" }
    puts [format "Worst macro pin slack %.1f ps" $overall]

    if {$input(report) ne ""} {
        set report [open $input(report) w]
        puts $report "Worst setup path at each macro's worst input and output pin, mode $input(mode)"
        close $report
        foreach pin $worst_paths {
            report_checks -through [get_pins $pin] -path_delay max -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $input(report)
        }
        puts "Paths written to $input(report)"
    }

} error]} {
    fail "the check stopped: $error"
}

if {[llength $failures]} {
    puts "MACRO SLACK CHECK FAIL: [llength $failures] findings in mode $input(mode), $input(odb)"
    exit 1
}
puts [format "MACRO SLACK CHECK PASS: worst %.1f ps in mode %s, limit %.0f ps" $overall $input(mode) $limit]
exit 0
