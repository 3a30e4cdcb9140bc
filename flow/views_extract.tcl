# =============================================================================
# views_extract.tcl : parasitics of the routed block at one corner
# =============================================================================

foreach name {ODB RULES CORNER SPEF} {
    if {![info exists ::env(COBAR_$name)] || $::env(COBAR_$name) eq ""} { error "COBAR_$name is not set" }
}
foreach file [list $::env(COBAR_ODB) $::env(COBAR_RULES)] {
    if {![file exists $file]} { error "$file is missing" }
}

read_db $::env(COBAR_ODB)

# The kit has one set of extraction rules, model 0, which serves every corner.
define_process_corner -ext_model_index 0 $::env(COBAR_CORNER)
extract_parasitics -ext_model_file $::env(COBAR_RULES)
write_spef $::env(COBAR_SPEF)

if {![file exists $::env(COBAR_SPEF)] || [file size $::env(COBAR_SPEF)] == 0} {
    error "no parasitics written to $::env(COBAR_SPEF)"
}
