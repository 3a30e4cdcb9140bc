# =============================================================================
# final_timing.tcl : timing with the extracted parasitics at each corner
# =============================================================================

# The flow reads the SPEF once for both corners, which leaves hold at the fast
# corner a few ps off. It is read again for each corner by name.

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { utl::error FLW 980 "no extracted parasitics in $spef" }
foreach corner [sta::corners] { read_spef -corner [$corner name] $spef }

set report $::env(REPORTS_DIR)/6_final_corners.rpt
set file [open $report w]
puts $file "Setup and hold with the flow constraints, parasitics from $spef"
close $file

foreach corner [sta::corners] {
    set name [$corner name]
    report_worst_slack -max -corner $name -digits 1 >> $report
    report_worst_slack -min -corner $name -digits 1 >> $report
}
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -digits 1 -fields {slew cap} >> $report
