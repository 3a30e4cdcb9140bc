# =============================================================================
# cobar_mob_bist.sdc : at-speed memory BIST mode constraints
# =============================================================================

set cobar_mode bist
source constraints/cobar_mob.sdc
