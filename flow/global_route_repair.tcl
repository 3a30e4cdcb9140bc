# =============================================================================
# global_route_repair.tcl : second timing repair on the global routes
# =============================================================================
# The stock stage repairs once and then legalizes and routes the changed nets
# again. In run 24 that took setup from +0.0 ps, as the repair saw it, to
# -16.8 ps. The repair is therefore run again on the rerouted nets, with the
# same margins, and the guides are written anew.

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Run 44's second repair resized 39 cells, and its incremental route then
# stopped the stage with GRT-0116, a first route without overflow
# notwithstanding. An overflow left here is reported and goes to detailed
# routing, whose violations sign-off judges.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
source [file join [file dirname [info script]] global_route_report.tcl]
