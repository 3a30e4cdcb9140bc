# =============================================================================
# views_read_netlist.tcl : link a hand-off netlist against the kit's LEF
# =============================================================================

foreach name {LEFS NETLIST PINS SUPPLIES} {
    if {![info exists ::env(COBAR_$name)] || $::env(COBAR_$name) eq ""} { error "COBAR_$name is not set" }
}
foreach file [concat $::env(COBAR_LEFS) $::env(COBAR_NETLIST) $::env(COBAR_PINS)] {
    if {![file exists $file]} { error "$file is missing" }
}

set failures 0
proc fail {message} {
    incr ::failures
    if {$::failures <= 20} { puts "FAIL  $message" }
}

foreach lef $::env(COBAR_LEFS) { read_lef $lef }
read_verilog $::env(COBAR_NETLIST)
link_design cobar_mob
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Ports against the pin list
# -----------------------------------------------------------------------------

set in [open $::env(COBAR_PINS)]
set listed {}
foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order name kind direction
    if {$kind ne "supply"} { dict set listed $name $direction }
}
close $in
if {![dict size $listed]} { error "$::env(COBAR_PINS) lists no signal pin" }

set supplies 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} { incr supplies; continue }
    if {![dict exists $listed $name]} { fail "port $name is not in the pin list"; continue }
    set direction [string tolower [$bterm getIoType]]
    if {$direction ne [dict get $listed $name]} { fail "port $name is $direction, listed as [dict get $listed $name]" }
    dict unset listed $name
}
foreach name [dict keys $listed] { fail "pin $name of the list is not a port of the netlist" }

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# With supplies, each instance's supply pins are tied to VDD and VSS.

set instances [llength [$block getInsts]]
if {$::env(COBAR_SUPPLIES)} {
    if {$supplies != 2} { fail "$supplies supply ports, not VDD and VSS" }
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {[incr open] <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted" }
            }
        }
    }
    if {$open} { fail "$open supply pins are not on their supply" }
} elseif {$supplies} {
    fail "$supplies supply ports in a netlist without supplies"
}

puts "[llength [$block getBTerms]] ports, $instances instances in $::env(COBAR_NETLIST)"
if {$failures} { error "$failures findings in $::env(COBAR_NETLIST)" }
puts "NETLIST READ-BACK PASS"
