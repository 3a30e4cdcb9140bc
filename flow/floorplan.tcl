# =============================================================================
# floorplan.tcl : frozen outline and its utilization
# =============================================================================
# Runs before initialize_floorplan. The flops are swapped to scan flops only
# after the floorplan, so their scan twins are counted here.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Cell and macro area
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline was fixed at RTL freeze (COBAR_DIE_AREA and COBAR_CORE_AREA), so
# hold buffers and ECO cells never move it. The utilization that it gives the
# netlist is reported against the 52% it was sized for.

set ::env(DIE_AREA)  $::env(COBAR_DIE_AREA)
set ::env(CORE_AREA) $::env(COBAR_CORE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
utl::info FLW 901 [format "cells with scan flops %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::info FLW 902 [format "core %.3f x %.3f um at %.1f%% (sized for %s%%), die %s" \
                       [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
                       [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
                       $::env(COBAR_UTILIZATION) $::env(DIE_AREA)]
