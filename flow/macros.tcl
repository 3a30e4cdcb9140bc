# =============================================================================
# macros.tcl : register-file macro placement by cluster
# =============================================================================
# Each group of macros forms two columns whose pin edges face one shared
# channel: the west column is mirrored (MY) and the east column unrotated (R0).
# A macro is never turned by 90 degrees, because its M4 pins would leave the
# track grid. The rows within 2 um of a macro are cut later by tapcell.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_xmin [expr {double([$core xMin]) / $dbu}]
set core_ymin [expr {double([$core yMin]) / $dbu}]
set core_xmax [expr {double([$core xMax]) / $dbu}]
set core_ymax [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_ymax - $core_ymin}]
set core_width  [expr {$core_xmax - $core_xmin}]

# Distance from the core edge to the outer column, kept for the port registers.
set port_strip 8.0

# Space between the two columns: 2 um halos on both sides of 10 um of rows
# for the BIST multiplexers, the owner read register and hold buffers.
set channel 14.0

# -----------------------------------------------------------------------------
# Find the macros by master and hierarchy
# -----------------------------------------------------------------------------

set cluster_macros {}
set replay_macros  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_cq(\d)[./]u_rf_(data\d|payload)[./]u_macro$} $name -> cluster word]} {
        dict set cluster_macros $cluster $word $inst
    } elseif {[regexp {u_replay[./]u_rf_record(\d)[./]u_macro$} $name -> record]} {
        dict set replay_macros $record $inst
    } else {
        utl::error FLW 920 "macro $name ([$master getName]) belongs to no planned group"
    }
}
if {[dict size $cluster_macros] != 4 || [dict size $replay_macros] != 2} {
    utl::error FLW 921 "expected four cluster groups and two replay macros"
}

proc place_column {insts x y orientation} {
    foreach inst $insts {
        set height [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height}]
    }
}

# -----------------------------------------------------------------------------
# Cluster groups
# -----------------------------------------------------------------------------
# Clusters 0 and 1 sit on the west edge, 2 and 3 on the east edge, with 0 and
# 2 in the north half. Store data A and B form the column next to the edge,
# and store data C and the load payload the column next to the centre.

set macro_width  [expr {double([[[dict get $cluster_macros 0 data0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[dict get $cluster_macros 0 data0] getMaster] getHeight]) / $dbu}]
set group_width  [expr {2 * $macro_width + $channel}]

dict for {cluster words} $cluster_macros {
    set north [expr {$cluster % 2 == 0}]
    set west  [expr {$cluster < 2}]
    set centre_y [expr {$core_ymin + ($north ? 0.75 : 0.25) * $core_height}]
    set y [expr {$centre_y - $macro_height}]

    set outer [list [dict get $words data0] [dict get $words data1]]
    set inner [list [dict get $words data2] [dict get $words payload]]
    if {$west} {
        set left_x  [expr {$core_xmin + $port_strip}]
        set west_column $outer
        set east_column $inner
    } else {
        set left_x  [expr {$core_xmax - $port_strip - $group_width}]
        set west_column $inner
        set east_column $outer
    }
    place_column $west_column $left_x $y MY
    place_column $east_column [expr {$left_x + $macro_width + $channel}] $y R0
}

# -----------------------------------------------------------------------------
# Replay records
# -----------------------------------------------------------------------------
# The two 64x64 macros stand in the south centre above the sequencer pins,
# again as a mirrored pair around one channel.

set record_width [expr {double([[[dict get $replay_macros 0] getMaster] getWidth]) / $dbu}]
set middle_x [expr {$core_xmin + $core_width / 2}]
set y [expr {$core_ymin + $port_strip}]
place_column [list [dict get $replay_macros 0]] [expr {$middle_x - $channel / 2 - $record_width}] $y MY
place_column [list [dict get $replay_macros 1]] [expr {$middle_x + $channel / 2}] $y R0
