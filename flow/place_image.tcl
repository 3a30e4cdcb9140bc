# =============================================================================
# place_image.tcl : instance boxes of a placed database, by unit
# =============================================================================
# Writes one line per instance, "unit x0 y0 x1 y1" in um, for place_image.py.
# The unit is the first level of the instance name. Flat synthesis keeps it
# only on flops, so logic and the cells that the flow added form one group.

read_db $::env(COBAR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set file  [open $::env(COBAR_BOXES) w]

set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set name [$inst getName]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(u_[a-z_]+\d*)[./]} $name -> prefix]} {
        set unit $prefix
    } else {
        set unit logic
    }
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" $unit \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        puts $file [format "pin %.3f %.3f %.3f %.3f" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $file
