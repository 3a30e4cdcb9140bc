# =============================================================================
# check_place.tcl : constraints, macros and supplies of a placed database
# =============================================================================
# flow.mk passes the database, constraints, libraries and stage in COBAR_*
# variables. Every finding and every error ends with a non-zero exit.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

if {[catch {

    foreach lib $::env(COBAR_LIBS) { read_liberty $lib }
    read_db $::env(COBAR_ODB)
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # -------------------------------------------------------------------------
    # Constraints
    # -------------------------------------------------------------------------
    # Every warning while the constraints are read counts, because OpenSTA
    # only warns when a name matches nothing.

    utl::redirectStringBegin
    read_sdc $::env(COBAR_SDC)
    set messages [utl::redirectStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} { fail "constraints: $line" }
    }

    # check_setup lists each kind of problem under a header line. Scan inputs
    # that have no net yet wait for the chain stitching and are only counted.
    set open_scan_inputs {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            dict set open_scan_inputs [string map {\\ {}} [$inst getName]]/SI 1
        }
    }
    # The flow constraints time no path from the static mode pins, so the
    # endpoints that only they reach (scan enables) are counted, not failed.
    set static_loads {}
    foreach pin [get_fanout -from [get_ports {scan_enable mbist_mode}] -endpoints_only -flat] {
        dict set static_loads [string map {\\ {}} [get_full_name $pin]] 1
    }
    set static_only 0

    utl::redirectStringBegin
    check_setup -verbose
    set report [utl::redirectStringEnd]
    set kind ""
    set unstitched 0
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:are|is) \d+ (.+)\.$} $line -> kind]} continue
        if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            if {$kind eq "unconstrained endpoints" && [dict exists $open_scan_inputs $name]} {
                incr unstitched
                continue
            }
            if {$kind eq "unconstrained endpoints" && [dict exists $static_loads [string map {\\ {}} $name]]} {
                incr static_only
                continue
            }
            fail "$kind: $name"
            continue
        }
        fail "check_setup: unread line '$line'"
    }
    puts "note: $unstitched scan inputs are not stitched yet"
    puts "note: $static_only endpoints are reached only from scan_enable or mbist_mode, which are not timed"

    # -------------------------------------------------------------------------
    # Macros
    # -------------------------------------------------------------------------

    set core   [$block getCoreArea]
    set grid   [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        lappend macros $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            fail "macro $name is turned by 90 degrees ([$inst getOrient])"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    puts "note: [llength $macros] macros checked"

    # -------------------------------------------------------------------------
    # Supplies
    # -------------------------------------------------------------------------

    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_pins
                if {$open_pins <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open_pins > 20} { fail "[expr {$open_pins - 20}] more supply pins are open" }

    # Before detailed placement the cells are off their rows, so only the grid
    # itself is traced.
    set grid_options [expr {$::env(COBAR_LEGAL) ? {} : {-floorplanning}}]

    # M8 and M9 carry no resistance in the platform, which the grid check needs.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} { fail "no supply net $net"; continue }
        if {![llength [[$block findNet $net] getBTerms]]} { fail "supply net $net has no pin" }
        if {[catch {check_power_grid -net $net {*}$grid_options} result] || !$result} {
            fail "check_power_grid finds $net unconnected: $result"
        }
    }

} error]} {
    fail "the check stopped: $error"
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] findings in $::env(COBAR_ODB)"
    exit 1
}
puts "CHECK PASS: $::env(COBAR_ODB)"
exit 0
