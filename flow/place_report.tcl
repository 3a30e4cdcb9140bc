# =============================================================================
# place_report.tcl : timing and area of the placed design
# =============================================================================
# The constraints are read again from their source so that the report uses
# the same derates as sign-off.

global_connect

source $::env(COBAR_SDC)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set file [open $report w]
puts $file "Setup at the slow corner, hold at the fast corner, parasitics from placement"
close $file

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report

source flow/path_summary.tcl
