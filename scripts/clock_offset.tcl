# =============================================================================
# clock_offset.tcl : allowed axi_clk offset from the crossing slacks
# =============================================================================
# A report, not a check. Run by checks.mk in openroad once for each corner.
# With COBAR_STA it takes the layout, Liberty, parasitics and constraints
# that a sign-off run read for one mode and corner, from the settings at the
# head of that run's timing script (timing/MODE/CORNER/sta.tcl), so that its
# slacks are sign-off's; otherwise from COBAR_ODB, COBAR_LIBS, COBAR_SPEF and
# COBAR_SDC.
# An axi_clk edge that comes d late at its pin adds d to the setup slack and
# takes d from the hold slack of the paths from clk to axi_clk, and the other
# way round for the paths from axi_clk to clk, so the allowed lateness is the
# least of those two slacks that it takes from, and likewise for earliness.

foreach name {ODB LIBS SDC SPEF CORNER STA} {
    set input([string tolower $name]) [lindex [array get ::env COBAR_$name] 1]
}

proc worst_slack {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $delay path from $from to $to" }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

if {[catch {

    # Design, libraries and constraints
    if {$input(sta) ne ""} {
        if {![file exists $input(sta)]} { error "sign-off timing script '$input(sta)' is missing" }
        set handle [open $input(sta) r]
        set settings {}
        foreach line [split [read $handle] \n] {
            if {[regexp {^set ::so::(odb|libs|spef|sdc) } $line]} { append settings $line \n }
        }
        close $handle
        namespace eval ::so {}
        eval $settings
        foreach name {odb libs spef sdc} {
            if {![info exists ::so::$name]} { error "$input(sta) sets no ::so::$name" }
        }
        if {[llength $::so::sdc] != 1} { error "$input(sta) reads [llength $::so::sdc] SDC files, one expected" }
        set input(odb)  $::so::odb
        set input(libs) $::so::libs
        set input(spef) $::so::spef
        set input(sdc)  [lindex $::so::sdc 0]
        if {$input(spef) eq ""} { error "$input(sta) reads no parasitics" }
    }
    if {![file exists $input(odb)]} { error "database '$input(odb)' is missing" }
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

    if {$input(spef) ne ""} {
        if {![file exists $input(spef)]} { error "SPEF $input(spef) is missing" }
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $input(spef)] 1]
        read_spef $input(spef)
        sta::set_path_divider /
        set parasitics "from $input(spef)"
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set ::clock_tree_built 1
    read_sdc $input(sdc)
    set_propagated_clock [all_clocks]

    # Crossing slacks
    set setup_into [worst_slack clk axi_clk max]
    set hold_into  [worst_slack clk axi_clk min]
    set setup_from [worst_slack axi_clk clk max]
    set hold_from  [worst_slack axi_clk clk min]
    set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set worst_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set late  [expr {min($hold_into, $setup_from)}]
    set early [expr {min($setup_into, $hold_from)}]

    puts "Corner $input(corner), constraints $input(sdc), parasitics $parasitics"
    puts [format "  %-18s %9s %9s" paths setup hold]
    puts [format "  %-18s %9.1f %9.1f" "clk to axi_clk" $setup_into $hold_into]
    puts [format "  %-18s %9.1f %9.1f" "axi_clk to clk" $setup_from $hold_from]
    puts [format "  %-18s %9.1f %9.1f" "all paths" $worst_setup $worst_hold]
    puts [format "CLOCK OFFSET %s: axi_clk may come %.1f ps late or %.1f ps early at its pin" \
              $input(corner) $late $early]
    if {$late < 0 || $early < 0} { puts "The crossing paths already fail at zero offset" }

} error]} {
    puts "CLOCK OFFSET FAIL: $error"
    exit 1
}
exit 0
