# =============================================================================
# cobar_mob_func.sdc : functional mode constraints
# =============================================================================

set cobar_mode func
source constraints/cobar_mob.sdc
