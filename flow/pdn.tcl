# =============================================================================
# pdn.tcl : power grid from M1 rails to the M8/M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The supply pins are the M9 straps. Narrow M7 straps every 5.4 um join the
# M6 straps to the M8 and M9 mesh, because pdngen builds no via stack from M6
# to M9, and they leave about 90% of the M7 tracks to signals. In run 17
# signals used 14% of M7, and at 10.8 um the static drop reached 3.87% at the
# register files, which draw two thirds of the power: their current ran up
# to 5.4 um along M6 and M7 to the next crossing.

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's spacing rules want wider cut pitches than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Register-file macros
# -----------------------------------------------------------------------------
# Each macro's supply pins are horizontal M4 bars across its width. M5 straps
# every 2.7 um cross them, which carries well over 20 mW for a group of four.
# They are 0.216 um wide, 1.8 times the core's, for more cuts onto the bars:
# a register file draws 3.5 to 4.6 mW (run 17's power at the workload).

define_pdn_grid -name register_files -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe  -grid register_files -layer M5 -width 0.216 -spacing 1.134 -pitch 2.7 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
