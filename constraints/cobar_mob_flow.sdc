# =============================================================================
# cobar_mob_flow.sdc : implementation constraints with the test pins free
# =============================================================================
# No test pin is held, so the flow repairs functional and BIST paths together
# and the scan paths for hold. The sign-off modes hold the test pins.

set cobar_mode flow
source constraints/cobar_mob.sdc
