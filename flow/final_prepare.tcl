# =============================================================================
# final_prepare.tcl : supply mesh resistance for the final report
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's IR drop
# analysis (PSM-0021). These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
