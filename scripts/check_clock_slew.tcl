# =============================================================================
# check_clock_slew.tcl : clock network slew against the SDC's limit
# =============================================================================
# Run by checks.mk in openroad once for each mode and corner, with COBAR_ODB,
# COBAR_LIBS, COBAR_SDC, COBAR_MODE, COBAR_CORNER, COBAR_SPEF, COBAR_CLOCKS
# and COBAR_WORK in the environment.

foreach name {ODB LIBS SDC MODE CORNER SPEF CLOCKS WORK} {
    set input([string tolower $name]) [lindex [array get ::env COBAR_$name] 1]
}
set label "mode $input(mode), corner $input(corner)"

set failures {}
array set shown {}
proc fail {message {kind ""}} {
    global failures shown
    lappend failures $message
    if {$kind eq ""} { set kind $message }
    if {[incr shown($kind)] <= 10} { puts "FAIL  $message" }
}

# Input pins on the net that a pin drives. A top-level port has no net in
# the timer's own view, so its net is taken from the database.
proc loads {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        set port [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { return {} }
        set net [get_nets [[$port getNet] getName]]
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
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

    puts "$label, clocks $input(clocks), parasitics $parasitics, constraints $input(sdc)"

    # -------------------------------------------------------------------------
    # Limit
    # -------------------------------------------------------------------------
    # The constraints are written back out, so that a limit set through any
    # variable, loop or sourced file is seen as the timer holds it.

    file mkdir $input(work)
    set written [file join $input(work) constraints_$input(mode)_$input(corner).sdc]
    write_sdc $written
    set file [open $written]
    set lines [split [read $file] \n]
    close $file

    set limits {}
    foreach line $lines {
        if {![string match "set_max_transition *" $line] || ![string match "* -clock_path *" $line]} continue
        if {![regexp {\s(\d+(?:\.\d+)?)\s+\[get_clocks \{?([^\]\}]+)\}?\]$} $line -> value clocks]} {
            error "unread limit line: $line"
        }
        foreach clock $clocks {
            if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} { dict set limits $clock $value }
        }
    }

    # -------------------------------------------------------------------------
    # Slew at every clock network pin
    # -------------------------------------------------------------------------
    # The pins are found by tracing each clock forward from its source through
    # buffers, inverters, gates and multiplexers to the register and macro
    # clock pins. The slew is the worse of rise and fall at this corner.

    set pins  {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            foreach load [loads $source] { lappend queue $load [get_name $clock] }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue pin clock]
        set name [get_full_name $pin]
        if {[dict exists $pins $name $clock]} continue
        dict set pins $name $clock $pin

        if {[get_property $pin direction] eq "output"} {
            foreach load [loads $pin] { lappend queue $load $clock }
            continue
        }
        if {[get_property [sta::Pin_liberty_port $pin] is_register_clock]} continue
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[sta::is_clock $output]} { lappend queue $output $clock }
        }
    }
    if {![dict size $pins]} { error "no clock network pin found" }

    set worst   {}
    set counted {}
    set over    {}
    dict for {name clocks} $pins {
        dict for {clock pin} $clocks {
            set slew [get_property $pin slew_max]
            if {$slew eq ""} { error "no slew at $name" }
            if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 1]} {
                dict set worst $clock [list $name $slew]
            }
            dict incr counted $clock
            if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
                lappend over [list $name $clock $slew]
            }
        }
    }
    foreach item [lsort -real -decreasing -index 2 $over] {
        lassign $item name clock slew
        fail [format "%s slew %.1f ps on %s is over %.1f ps" $name $slew $clock [dict get $limits $clock]] over
    }
    if {[llength $over] > 10} { puts "FAIL  [expr {[llength $over] - 10}] more clock pins are over the limit" }

    puts ""
    puts "Clock network slew, $label (ps)"
    puts [format "  %-8s %6s %8s %8s   %s" clock pins limit worst "at"]
    dict for {clock item} $worst {
        set value [expr {[dict exists $limits $clock] ? [format %.1f [dict get $limits $clock]] : "none"}]
        puts [format "  %-8s %6d %8s %8.1f   %s" $clock [dict get $counted $clock] $value [lindex $item 1] [lindex $item 0]]
    }

} error]} {
    fail "the check stopped: $error"
}

puts ""
if {[llength $failures]} {
    puts "CLOCK SLEW CHECK FAIL: [llength $failures] findings, $label, $input(odb)"
    exit 1
}
if {![dict size $limits]} {
    puts "note: the constraints set no clock-path transition limit (set_max_transition -clock_path), so nothing is judged"
    puts "CLOCK SLEW CHECK PASS: no limit in the constraints, $label"
    exit 0
}
puts "CLOCK SLEW CHECK PASS: every clock pin within its limit, $label"
exit 0
