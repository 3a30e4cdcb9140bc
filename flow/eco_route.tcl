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

# Every net is routed again from its guides: the unchanged nets keep those of
# the first global route, and the changed ones got new guides in eco.tcl.
# Routed incrementally around the kept wiring, the router stalled at 75
# violations on M1 to M3 (run 17, and run 15 before it), while the routing
# stage's full route of the same netlist finished clean in 45 minutes.
set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts $report "Nets routed again from their guides: $rerouted"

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
