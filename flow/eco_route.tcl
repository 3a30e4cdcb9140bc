# =============================================================================
# eco_route.tcl : detailed routing and fill after the ECO
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
if {![grt::have_routes]} { utl::error FLW 992 "5_4_eco_grt.odb holds no global routes" }

# Cells that the repairs added have no supply connections yet. Their supply
# pins then short to the rails, and the router's first pass reported nearly
# two million violations and outgrew the machine's memory.
global_connect
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]

# The router can stop on a pin of an untouched net that has no access point
# (DRT-1231). make eco lists such pins from the log, and their nets are routed
# again, from their first guides, on the next attempt.
set block [ord::get_db_block]
set stuck_file $::env(RESULTS_DIR)/5_4_eco_stuck_pins.txt
set stuck {}
if {[file exists $stuck_file]} {
    set file [open $stuck_file]
    set stuck [split [string trim [read $file]] \n]
    close $file
}
foreach pin $stuck {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 994 "no instance for the stuck pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "Untouched nets routed again for a pin without access: [llength $stuck]"

# Every net still carries its guides from the first global route, and the
# router routes each net that has guides again, over its old wires. Only the
# nets whose wires the ECO removed keep their guides.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } else {
        incr unrouted
    }
}
puts $report "Nets to route: $unrouted"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# New wires can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
puts $report "Antenna repair rounds: $rounds"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

if {![design_is_routed]} { utl::error FLW 990 "nets are left unrouted after the ECO" }
set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [llength [lsearch -all [split [read $file] \n] "violation type:*"]]
close $file
puts $report "Router violations after the ECO: $violations"
if {$violations} { utl::error FLW 991 "$violations router violations after the ECO" }

# -----------------------------------------------------------------------------
# Fill and save
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
