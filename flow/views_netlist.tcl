# =============================================================================
# views_netlist.tcl : routed netlist with and without supply pins
# =============================================================================

foreach name {ODB NETLIST PG_NETLIST} {
    if {![info exists ::env(COBAR_$name)] || $::env(COBAR_$name) eq ""} { error "COBAR_$name is not set" }
}
if {![file exists $::env(COBAR_ODB)]} { error "$::env(COBAR_ODB) is missing" }

read_db $::env(COBAR_ODB)

# Fillers and taps carry no logic and stay out of the netlist for simulation
# and equivalence. The netlist with supplies keeps every instance of the
# layout, as LVS needs.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(COBAR_NETLIST)
write_verilog -include_pwr_gnd $::env(COBAR_PG_NETLIST)
