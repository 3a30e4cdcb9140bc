# =============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# =============================================================================

# Extraction rewrites every net's wire in its own order, and the router read
# such wires back with nearly two million violations (run 15). It therefore
# runs in a session of its own, which writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(COBAR_ECO_ODB).odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(COBAR_ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
