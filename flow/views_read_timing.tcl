# =============================================================================
# views_read_timing.tcl : read timing models and constraints in sta
# =============================================================================
# With COBAR_MODEL set, the model is checked against the pin list. With
# COBAR_SDC set, the constraints are read on the netlist instead.

foreach name {PINS} {
    if {![info exists ::env(COBAR_$name)] || $::env(COBAR_$name) eq ""} { error "COBAR_$name is not set" }
}

# The kit's Liberty files draw one warning for each timing group from an
# output pin. Any other warning fails the read-back.
suppress_msg 1212

set failures 0
proc fail {message} {
    incr ::failures
    if {$::failures <= 20} { puts "FAIL  $message" }
}

set in [open $::env(COBAR_PINS)]
set listed {}
foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order name kind direction
    if {$kind ne "supply"} { dict set listed $name $direction }
}
close $in
if {![dict size $listed]} { error "$::env(COBAR_PINS) lists no signal pin" }

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The model has the ports of the pin list, an insertion delay on each clock,
# and setup, hold and clock-to-output arcs.

if {[info exists ::env(COBAR_MODEL)]} {
    set model $::env(COBAR_MODEL)
    if {![file exists $model]} { error "$model is missing" }
    set library [file rootname [file tail $model]]
    read_liberty $model
    if {[sta::find_liberty $library] eq "NULL"} { error "$model holds no library $library" }
    set cells [get_lib_cells -quiet $library/cobar_mob]
    if {![llength $cells]} { error "library $library has no cell cobar_mob" }
    set cell [lindex $cells 0]

    foreach pin [get_lib_pins $library/cobar_mob/*] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        set name [get_name $pin]
        if {$name in {VDD VSS}} continue
        if {![dict exists $listed $name]} { fail "$name is not in the pin list"; continue }
        set direction [get_property $pin direction]
        if {$direction ne [dict get $listed $name]} { fail "$name is $direction, listed as [dict get $listed $name]" }
        dict unset listed $name
    }
    foreach name [dict keys $listed] { fail "$name of the pin list is not a pin of $library" }

    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        set to [[$arcs to] name]
        dict incr roles [$arcs role]
        dict incr roles "[$arcs role] $to"
    }
    foreach clock {clk axi_clk} {
        foreach side {min max} {
            if {![dict exists $roles "$side clock tree path $clock"]} { fail "$clock has no $side insertion delay" }
        }
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} { fail "no $role arc" }
    }
    puts "$library: [dict get $roles setup] setup, [dict get $roles hold] hold and\
          [dict get $roles {Reg Clk to Q}] clock-to-output arcs"
    if {$failures} { error "$failures findings in $model" }
    puts "LIBERTY READ-BACK PASS"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The constraints are read on the netlist with the corner's Liberty. Both
# clocks must be defined, and every port must be a port of the netlist.

if {[info exists ::env(COBAR_SDC)]} {
    foreach name {LIBS NETLIST} {
        if {![info exists ::env(COBAR_$name)] || $::env(COBAR_$name) eq ""} { error "COBAR_$name is not set" }
    }
    foreach file [concat $::env(COBAR_LIBS) $::env(COBAR_NETLIST) $::env(COBAR_SDC)] {
        if {![file exists $file]} { error "$file is missing" }
    }
    foreach library $::env(COBAR_LIBS) { read_liberty $library }
    read_verilog $::env(COBAR_NETLIST)
    link_design cobar_mob
    read_sdc $::env(COBAR_SDC)

    foreach clock {clk axi_clk} {
        set found [get_clocks -quiet $clock]
        if {![llength $found]} { fail "no clock $clock"; continue }
        puts "$clock: period [get_property $found period]"
    }
    foreach port [get_ports *] {
        set name [get_name $port]
        if {[dict exists $listed $name]} { dict unset listed $name } else { fail "port $name is not in the pin list" }
    }
    foreach name [dict keys $listed] { fail "$name of the pin list is not a port of the netlist" }
    if {$failures} { error "$failures findings in $::env(COBAR_SDC)" }
    puts "SDC READ-BACK PASS"
}
