# =============================================================================
# views_read_lef.tcl : read the abstract back and check its pins
# =============================================================================

foreach name {TECH_LEF LEF PINS} {
    if {![info exists ::env(COBAR_$name)] || $::env(COBAR_$name) eq ""} { error "COBAR_$name is not set" }
    if {![file exists $::env(COBAR_$name)]} { error "$::env(COBAR_$name) is missing" }
}

set failures 0
proc fail {message} {
    incr ::failures
    if {$::failures <= 20} { puts "FAIL  $message" }
}

read_lef $::env(COBAR_TECH_LEF)
read_lef $::env(COBAR_LEF)

set master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster cobar_mob]] ne "NULL"} { set master $found }
}
if {$master eq "NULL"} { error "$::env(COBAR_LEF) holds no macro cobar_mob" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts "cobar_mob: class [$master getType], [expr {double($width) / $units}] x [expr {double($height) / $units}] um"
if {[$master getType] ne "BLOCK"} { fail "class is [$master getType], not BLOCK" }

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
# M1 to M7 are covered over the whole block, and M8 and M9 hold only the
# supply pins.

set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M8 M9}} { fail "obstruction on $layer" }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $layer 1
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer]} { fail "$layer is not obstructed over the whole block" }
}

# -----------------------------------------------------------------------------
# Pins against the pin list
# -----------------------------------------------------------------------------
# Every pin of the list has its shape on the listed layer, centred on the
# listed point, and no pin is missing from the list.

set in [open $::env(COBAR_PINS)]
set listed {}
set rows 0
foreach line [split [read $in] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge order name kind direction layer x y
    dict lappend listed $name [list $edge $direction $layer $x $y]
    incr rows
}
close $in
if {!$rows} { error "$::env(COBAR_PINS) lists no pin" }

set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $listed $name]} { fail "$name is not in the pin list"; continue }
    set entries [dict get $listed $name]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
            set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
            lappend shapes [list [[$box getTechLayer] getName] $x $y]
        }
    }
    set signal [expr {[$mterm getSigType] eq "SIGNAL"}]
    if {$signal} {
        lassign [lindex $entries 0] edge direction layer x y
        if {[llength $entries] != 1 || [llength $shapes] != 1} {
            fail "$name has [llength $shapes] shapes and [llength $entries] rows, not one each"
            continue
        }
        if {[string tolower [$mterm getIoType]] ne $direction} { fail "$name is [$mterm getIoType], listed as $direction" }
        if {[lindex $shapes 0] ne [list $layer $x $y]} { fail "$name is at [lindex $shapes 0], listed at $layer $x $y" }
        if {$layer ni {M4 M5 M6 M7}} { fail "$name is on $layer" }
    } else {
        set expected [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        if {[$mterm getSigType] ne $expected} { fail "$name is [$mterm getSigType], not $expected" }
        set wanted [lsort [lmap entry $entries { lrange $entry 2 4 }]]
        if {[lsort $shapes] ne $wanted} { fail "$name has [llength $shapes] shapes that differ from its [llength $entries] listed straps" }
        foreach shape $shapes { dict set supply_layers [lindex $shape 0] 1 }
    }
    dict unset listed $name
}
foreach name [dict keys $listed] { fail "$name of the pin list is not in the abstract" }
if {[lsort [dict keys $supply_layers]] ne {M8 M9}} { fail "supply pins are on [dict keys $supply_layers], not M8 and M9" }

puts "[llength [$master getMTerms]] pins checked against $rows rows of $::env(COBAR_PINS)"
if {$failures} { error "$failures findings in $::env(COBAR_LEF)" }
puts "LEF READ-BACK PASS"
