# =============================================================================
# cobar_mob_flow.sdc : implementation constraints, test pins left free
# =============================================================================
# The flow repairs the functional and BIST paths together and the scan paths
# for hold, so no test pin is held here. The sign-off modes hold them.

set cobar_mode flow
source constraints/cobar_mob.sdc

# scan_enable and mbist_mode are static in every mode and change only while
# the block is idle, so no path starts at them.
set_false_path -from [get_ports {scan_enable mbist_mode}]
