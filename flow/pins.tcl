# =============================================================================
# pins.tcl : port pins by interface and edge
# =============================================================================
# Every port is placed here, in order along its own stretch of edge, and
# fixed. West and east pins alternate between M4 and M6, north and south pins
# between M5 and M7.

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Pins stay 3 um clear of each corner and of the halfway mark.
set clearance 3.0

# Snapping each pin to its track is routine, so its message is held back.
suppress_message PPL 70

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {![llength $names]} { utl::error FLW 910 "no port matches $patterns" }
    return [lsort -dictionary $names]
}

# Spreads the pins evenly from start to end (um) along one edge.
proc place_along {edge start end names} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
    switch $edge {
        west  { set layers {M4 M6}; set fixed 0.0 }
        east  { set layers {M4 M6}; set fixed $width }
        south { set layers {M5 M7}; set fixed 0.0 }
        north { set layers {M5 M7}; set fixed $height }
    }
    set step [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % 2}]]
        set wire [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        if {$edge in {west east}} {
            set location [list $fixed $along]
            set size [list 0.2 $wire]
        } else {
            set location [list $along $fixed]
            set size [list $wire 0.2]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# -----------------------------------------------------------------------------
# Clusters, west and east
# -----------------------------------------------------------------------------
# Clusters 0 and 2 take the north half of their edge, 1 and 3 the south half.

set middle [expr {$height / 2}]
place_along west [expr {$middle + $clearance}] [expr {$height - $clearance}] [ports_matching cl0_*]
place_along west $clearance                    [expr {$middle - $clearance}] [ports_matching cl1_*]
place_along east [expr {$middle + $clearance}] [expr {$height - $clearance}] [ports_matching cl2_*]
place_along east $clearance                    [expr {$middle - $clearance}] [ports_matching cl3_*]

# -----------------------------------------------------------------------------
# Data-cache banks, north
# -----------------------------------------------------------------------------
# The cache pins take the middle 60% of the edge, between the cluster macro
# groups, so that each match bank can sit under its own bank's pins. Bank 0
# is westmost.

set span [expr {0.6 * $width / 4}]
for {set bank 0} {$bank < 4} {incr bank} {
    set start [expr {0.2 * $width + $bank * $span}]
    place_along north [expr {$start + $clearance}] [expr {$start + $span - $clearance}] [ports_matching dc${bank}_*]
}

# -----------------------------------------------------------------------------
# Clocks, resets, AXI4-Lite, sequencer and test, south
# -----------------------------------------------------------------------------
# The clocks and resets enter at the southwest corner, where the core's clock
# spine ends. The AXI4-Lite pins follow them, the sequencer pins sit at the
# middle above the replay unit, and the test pins lie east of the middle.

place_along south $clearance [expr {$clearance + 2.0}] {clk axi_clk rst_n axi_rst_n}
place_along south [expr {$clearance + 4.0}] [expr {0.25 * $width}] [ports_matching {s_axi_* irq}]
place_along south [expr {0.45 * $width}]    [expr {0.55 * $width}] [ports_matching sq_*]
place_along south [expr {0.65 * $width}]    [expr {0.80 * $width}] \
    [ports_matching {scan_in* scan_out* scan_enable mbist_mode}]

unsuppress_message PPL 70
