# =============================================================================
# final_timing.tcl : timing with the extracted parasitics at each corner
# =============================================================================

# The flow reads the SPEF once for both corners, and the parasitics are then
# reduced with the slow corner's drivers, which leaves the fast corner a few
# ps off. The SPEF is read again for each corner by name.

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { utl::error FLW 980 "no extracted parasitics in $spef" }
set corners [sta::scenes]
if {[lsort $corners] ne {fast slow}} { utl::error FLW 981 "corners are '$corners', not slow and fast" }
foreach corner $corners { read_spef -corner $corner $spef }

# -----------------------------------------------------------------------------
# Worst and total slack by corner
# -----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/6_final_corners.rpt
set file [open $report w]
puts $file "Setup and hold with the flow constraints, parasitics from $spef (ps)"
puts $file [format "  %-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
    set figures {}
    foreach side {max min} {
        lappend figures [sta::format_time [sta::worst_slack_scene $corner $side] 1]
        lappend figures [sta::format_time [sta::total_negative_slack_scene_cmd $corner $side] 1]
    }
    puts $file [format "  %-6s %10s %10s %10s %10s" $corner {*}$figures]
}
puts $file ""
close $file

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -digits 1 -fields {slew cap} >> $report
utl::info FLW 982 "setup and hold by corner written to $report"
