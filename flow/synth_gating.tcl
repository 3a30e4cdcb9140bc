# =============================================================================
# synth_gating.tcl : clock gates on shared register enables
# =============================================================================
# Sourced by yosys before synthesis when COBAR_CLOCK_GATING is 1. Each enable
# that loads at least four flops in one module gets an ICG, whose test pin is
# tied low here and joined to scan_enable by the scan swap after floorplan.

if {[info exists ::env(COBAR_CLOCK_GATING)] && $::env(COBAR_CLOCK_GATING)} {
    yosys proc
    yosys opt_expr
    yosys opt_clean
    yosys opt_dff -nosdff
    yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
}
