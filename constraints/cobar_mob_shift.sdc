# =============================================================================
# cobar_mob_shift.sdc : scan shift mode constraints
# =============================================================================

set cobar_mode shift
source constraints/cobar_mob.sdc
