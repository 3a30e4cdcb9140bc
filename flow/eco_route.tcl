# =============================================================================
# eco_route.tcl : detailed routing and fill after an ECO round
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(COBAR_ECO_ROUND)
load_design 5_4_eco_grt_r$round.odb 5_route.sdc
if {![grt::have_routes]} { utl::error FLW 992 "5_4_eco_grt_r$round.odb holds no global routes" }

# Cells that the repairs added have no supply connections yet. Their supply
# pins then short to the rails, and the router's first pass reported nearly
# two million violations and outgrew the machine's memory.
global_connect
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
set block [ord::get_db_block]
set drc_file $::env(REPORTS_DIR)/5_4_eco_drc_r$round.rpt
set route_args [list -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1]

proc violation_count {file} {
    if {![file exists $file]} { return 0 }
    set stream [open $file]
    set count [llength [lsearch -all [split [read $stream] \n] "violation type:*"]]
    close $stream
    return $count
}

# Nets named at the router's violations, and the nets of cells named there
proc violation_nets {block file} {
    set nets {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
            } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
                }
            }
        }
    }
    close $stream
    return [lsort -unique $nets]
}

proc reroute_all {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# -----------------------------------------------------------------------------
# Changed nets alone
# -----------------------------------------------------------------------------
# Every other net keeps its wires, and with them the timing that the round
# measured. The access points are those that flow/eco.tcl found after its
# legalization and stored in the database, so the router does not search
# them again (7 minutes a call in run 27). The router stops with DRT-1231
# at a kept wire that ends at its pin with a short patch of its own
# (runs/28_eco_patches.rst); flow/eco.tcl routes those nets again with the
# changes. Should it still stop so, the nets of the named cell and of its
# neighbours lose their wires, within a halo that grows by 2 um each time,
# and the route starts again, up to twice. The router gets the routing
# stage's 64 passes: every new call sweeps the whole die again in its first
# two passes (13 and 12 minutes for 6 nets in run 29), while passes with a
# few dozen violations take under a minute. Run 29's ECO stopped after 8
# passes at 33 violations, and two calls for the 6 nets named at them left 26.
# Where violations remain after 64 passes, the nets named at them are routed
# again, up to three times. Only then is every net routed again.

# Signal nets of a cell and of the cells within halo um of it in its row and
# the rows above and below lose their wires.
proc take_up_around {block inst halo} {
    set dbu [$block getDefUnits]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo * $dbu}]
    set x1 [expr {[$box xMax] + $halo * $dbu}]
    set y0 [expr {[$box yMin] - [$box getDY]}]
    set y1 [expr {[$box yMax] + [$box getDY]}]
    set taken 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
    }
    return $taken
}

proc route_changes {block report route_args} {
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args -no_pin_access -droute_end_iter 64} message]
        set log [utl::teeStringEnd]
        if {!$failed} { return 1 }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            puts $report "Routing the changed nets stopped: $message"
            return 0
        }
        foreach {match pin} $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                puts $report "Routing stopped at $pin, whose cell was not found"
                return 0
            }
            set taken [take_up_around $block $inst [expr {$attempt * 2.0}]]
            puts $report "No access point at $pin: $taken nets of the cell and its neighbours within [expr {$attempt * 2}] um routed again"
            flush $report
        }
    }
    puts $report "Routing the changed nets stopped twice without access points"
    return 0
}

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts $report "Nets to route: $unrouted"
flush $report

set full [expr {![route_changes $block $report $route_args]}]
if {!$full} {
    set violations [violation_count $drc_file]
    puts $report "Router violations after routing the changed nets: $violations"
    set attempt 0
    while {$violations && $attempt < 3} {
        incr attempt
        set taken 0
        foreach net [violation_nets $block $drc_file] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        puts $report "Attempt $attempt: $taken nets at the violations routed again"
        flush $report
        if {!$taken} break
        if {![route_changes $block $report $route_args]} {
            set full 1
            break
        }
        set violations [violation_count $drc_file]
        puts $report "Router violations after attempt $attempt: $violations"
    }
    if {$violations} { set full 1 }
}

# -----------------------------------------------------------------------------
# Every net, as the last resort
# -----------------------------------------------------------------------------
# The next round then extracts and repairs the rerouted database.

if {$full} {
    puts $report "Every net routed again from its guides: [reroute_all $block]"
    flush $report
    detailed_route {*}$route_args -droute_end_iter 64
}
puts $report "Routing of round $round: [expr {$full ? "every net" : "changed nets only"}]"

# New wires can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args -droute_end_iter 64
    incr rounds
}
puts $report "Antenna repair rounds: $rounds"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

if {![design_is_routed]} { utl::error FLW 990 "nets are left unrouted after the ECO" }
set violations [violation_count $drc_file]
puts $report "Router violations after round $round: $violations"
if {$violations} { utl::error FLW 991 "$violations router violations after the ECO" }

# -----------------------------------------------------------------------------
# Fill and save
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_r$round.odb
