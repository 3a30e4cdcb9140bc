# =============================================================================
# floorplan.tcl : core outline sized from the netlist with scan flops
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
# The height is a whole number of rows. Because 1.6 rows is exactly eight
# sites, the width then falls on the site grid with no rounding.

set site        [lindex [[lindex [$db getLibs] 0] getSites] 0]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(COBAR_UTILIZATION) / 100.0}]
set aspect      $::env(COBAR_ASPECT_RATIO)

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set rows        [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$aspect * $core_height}]

# Margins of five rows and forty sites keep the die at the same ratio.
set margin_y    [expr {5 * $row_height}]
set margin_x    [expr {$aspect * $margin_y}]

set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 901 [format "cells with scan flops %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::info FLW 902 [format "core %.3f x %.3f um (%d rows) at %.1f%%, die %s" \
                       $core_width $core_height $rows $::env(COBAR_UTILIZATION) $::env(DIE_AREA)]
