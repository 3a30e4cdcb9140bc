# =============================================================================
# cobar_mob_views.sdc : mode constraints for timing-model extraction
# =============================================================================
# The session sets views_mode to func, bist or shift first.

if {![info exists views_mode] || $views_mode ni {func bist shift}} {
    error "cobar_mob_views.sdc: set views_mode to func, bist or shift before reading"
}

# write_timing_model counts the driver of the clock port into every arc of
# the model, and the core's own timing counts it again. The mode constraints
# are therefore read with set_driving_cell as a no-op, which leaves every
# input with an ideal driver.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source constraints/cobar_mob_$views_mode.sdc
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
