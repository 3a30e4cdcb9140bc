# =============================================================================
# floorplan_faults.tcl : plants floorplan faults in a placed database copy
# =============================================================================
# Reads COBAR_ODB and writes COBAR_DAMAGED with three faults that the
# floorplan check must report.

read_db $::env(COBAR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# macro column turned away from its channel
set macro [$block findInst u_cq1.u_rf_data0.u_macro]
set left [[$macro getBBox] xMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $left - [[$macro getBBox] xMin]}] $y
$macro setPlacementStatus FIRM

# cluster 2 request pin moved to the west edge
set wire [expr {double([[[ord::get_db_tech] findLayer M4] getWidth]) / $dbu}]
place_pin -pin_name cl2_req_valid -layer M4 -location [list 0 20.0] -pin_size [list 0.2 $wire] -force_to_die_boundary

# standard cell moved into the keep-out of a replay macro
set record [[$block findInst u_replay.u_rf_record1.u_macro] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$record xMax] + round(0.5 * $dbu)}] [$record yMin]
        break
    }
}

write_db $::env(COBAR_DAMAGED)
