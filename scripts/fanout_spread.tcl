# =============================================================================
# fanout_spread.tcl : signal nets whose driver stands far from its sinks
# =============================================================================
# A report, not a check. For every signal net of at least COBAR_FANOUT sinks
# it gives the driver's distance to the centre of its sinks and their spread
# (Manhattan, um), worst 40 by distance.
#
#   COBAR_ODB=... [COBAR_FANOUT=16] openroad -exit -no_splash scripts/fanout_spread.tcl

set db [odb::dbDatabase_create]
odb::read_db $db $::env(COBAR_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDefUnits]
set fanout [expr {[info exists ::env(COBAR_FANOUT)] ? $::env(COBAR_FANOUT) : 16}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks [$iterm getInst] }
    }
    if {$driver eq "" || [llength $sinks] < $fanout} continue
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [centre $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [centre $driver] dx dy
    set distance [expr {(abs($dx - $cx) + abs($dy - $cy)) / $dbu}]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lappend rows [list [$net getName] [$driver getName] [[$driver getMaster] getName] [llength $sinks] $distance $spread]
}
set rows [lsort -real -decreasing -index 4 $rows]
puts "Signal nets of $fanout sinks or more: [llength $rows]"
set far 0
foreach row $rows { if {[lindex $row 4] > 20.0} { incr far } }
puts "Drivers over 20 um from the centre of their sinks: $far"
puts [format "%-28s %-22s %-22s %6s %9s %9s" net driver cell sinks "dist um" "spread um"]
foreach row [lrange $rows 0 39] { puts [format "%-28s %-22s %-22s %6d %9.1f %9.1f" {*}$row] }
