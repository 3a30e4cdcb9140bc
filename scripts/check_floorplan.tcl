# =============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# =============================================================================
# flow.mk passes the databases, the flow settings and the stage in COBAR_*
# variables. Every finding and every error ends with a non-zero exit.

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target(utilization)   52.0
set target(tolerance)     0.5
set target(aspect)        1.6
set target(halo)          2.0
set target(channel_rows)  6.0
set target(edge_distance) 20.0
set target(corner)        10.0
set target(top_signal)    M7
set target(clk_flops)     14700
set target(chains)        16
set target(chain_length)  1000

# Each kind of finding prints its first five cases and then only counts.
set failures {}
array set shown {}
proc fail {message {kind ""}} {
    global failures shown
    lappend failures $message
    if {$kind eq ""} { set kind $message }
    if {[incr shown($kind)] <= 5} { puts "FAIL  $message" }
}
proc pass {message} { puts "PASS  $message" }

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDefUnits]}] }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Corners of an instance, row or rectangle in database units.
proc box_of {object} {
    if {[catch {$object getBBox} box]} { set box $object }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grown {box distance} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}

# Value of NAME in the flow settings, as assigned there.
proc setting {name} {
    set file [open $::env(COBAR_CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)" $text -> value]} {
        error "$name is not set in $::env(COBAR_CONFIG)"
    }
    return $value
}

if {[catch {

read_db $::env(COBAR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [box_of [$block getCoreArea]]
set die   [box_of [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die  die_x0 die_y0 die_x1 die_y1
set halo  [expr {round($target(halo) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

foreach {name box} [list core $core die $die] {
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {abs($width - $target(aspect) * $height) > 1} {
        fail [format "%s is %.3f x %.3f um, not %.1f:1" $name [um $width] [um $height] $target(aspect)]
    } else {
        pass [format "%s is %.3f x %.3f um, %.1f:1 with the long side east-west" $name [um $width] [um $height] $target(aspect)]
    }
}

# The starting utilization counts the synthesized cells as their scan twins
# and the macros, over the placed core.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(COBAR_SYNTH_ODB)
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$synth_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start [expr {100.0 * $start_area / $core_area}]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]

if {abs($start - $target(utilization)) > $target(tolerance)} {
    fail [format "starting utilization %.1f%%, target %.1f%%" $start $target(utilization)]
} else {
    pass [format "starting utilization %.1f%% (placed now %.1f%% with buffers and taps)" $start $placed]
}
foreach {name value} [list COBAR_UTILIZATION $target(utilization) COBAR_ASPECT_RATIO $target(aspect)] {
    if {[setting $name] != $value} { fail "flow setting $name is [setting $name], not $value" }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# No row may come within the halo of a macro, and once the cells are legal
# none may either.

set intrusions 0
foreach macro $macros {
    set zone [grown [box_of $macro] $halo]
    foreach row [$block getRows] {
        if {[overlaps [box_of $row] $zone]} {
            incr intrusions
            fail "row [$row getName] enters the keep-out of [$macro getName]" row_keep_out
        }
    }
}
if {$::env(COBAR_LEGAL)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [box_of $inst]
        foreach macro $macros {
            if {[overlaps $box [grown [box_of $macro] $halo]]} {
                incr intrusions
                fail "[$inst getName] lies within $target(halo) um of [$macro getName]" cell_keep_out
            }
        }
    }
}
if {!$intrusions} { pass "nothing within $target(halo) um of the [llength $macros] macros" }

# -----------------------------------------------------------------------------
# Macro groups
# -----------------------------------------------------------------------------

set groups {}
foreach macro $macros {
    set name [$macro getName]
    if {[$macro getOrient] ni {R0 MY}} { fail "$name is placed [$macro getOrient], not R0 or MY" }
    if {[regexp {u_cq(\d)[./]u_rf_(?:data\d|payload)[./]u_macro$} $name -> cluster]} {
        dict lappend groups cluster$cluster $macro
    } elseif {[regexp {u_replay[./]u_rf_record\d[./]u_macro$} $name]} {
        dict lappend groups replay $macro
    } else {
        fail "$name belongs to no macro group"
    }
}

set core_middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set core_middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set edge_distance [expr {$target(edge_distance) * $dbu}]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]

foreach group {cluster0 cluster1 cluster2 cluster3 replay} {
    if {![dict exists $groups $group]} { fail "no macros for $group"; continue }
    set members [dict get $groups $group]
    set expected [expr {$group eq "replay" ? 2 : 4}]
    if {[llength $members] != $expected} { fail "$group has [llength $members] macros, not $expected"; continue }

    # two facing columns
    set columns {}
    foreach macro $members { dict lappend columns [lindex [box_of $macro] 0] $macro }
    if {[dict size $columns] != 2} { fail "$group does not form two columns"; continue }
    lassign [lsort -integer [dict keys $columns]] west_x east_x
    set west [dict get $columns $west_x]
    set east [dict get $columns $east_x]
    set faced 1
    foreach macro $west { if {[$macro getOrient] ne "MY"} { set faced 0 } }
    foreach macro $east { if {[$macro getOrient] ne "R0"} { set faced 0 } }
    if {!$faced} { fail "$group columns do not face each other (west MY, east R0)" }

    set group_box [box_of [lindex $members 0]]
    foreach macro $members {
        lassign [box_of $macro] x0 y0 x1 y1
        lassign $group_box gx0 gy0 gx1 gy1
        set group_box [list [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
    }
    lassign $group_box gx0 gy0 gx1 gy1

    # channel rows beyond the halos
    set channel_x0 [expr {$west_x + [[[lindex $west 0] getMaster] getWidth] + $halo}]
    set channel_x1 [expr {$east_x - $halo}]
    set channel_width [um [expr {$channel_x1 - $channel_x0}]]
    set full_rows 0
    foreach row [$block getRows] {
        lassign [box_of $row] rx0 ry0 rx1 ry1
        if {$ry0 < $gy0 || $ry1 > $gy1} continue
        if {[um [expr {min($rx1, $channel_x1) - max($rx0, $channel_x0)}]] >= $target(channel_rows)} { incr full_rows }
    }
    set needed [expr {($gy1 - $gy0) / $row_height - 1}]
    if {$channel_width < $target(channel_rows) || $full_rows < $needed} {
        fail [format "%s channel holds %.2f um of rows (%d of %d rows), under %.1f um" \
                  $group $channel_width $full_rows $needed $target(channel_rows)]
    }

    # place in the floorplan
    set centre_x [expr {($gx0 + $gx1) / 2.0}]
    set centre_y [expr {($gy0 + $gy1) / 2.0}]
    if {$group eq "replay"} {
        set where [expr {abs($centre_x - $core_middle_x) < 0.15 * ($core_x1 - $core_x0) && $centre_y < $core_middle_y}]
        set wanted "south centre"
    } else {
        set cluster [string index $group end]
        set west_side [expr {$cluster < 2}]
        set north     [expr {$cluster % 2 == 0}]
        set at_edge   [expr {$west_side ? $gx0 - $core_x0 <= $edge_distance : $core_x1 - $gx1 <= $edge_distance}]
        set in_half   [expr {$north ? $centre_y > $core_middle_y : $centre_y < $core_middle_y}]
        set where     [expr {$at_edge && $in_half}]
        set wanted    "[expr {$west_side ? "west" : "east"}] edge, [expr {$north ? "north" : "south"}] half"
    }
    if {!$where} { fail "$group is not at the $wanted" }
    if {$faced && $where && $channel_width >= $target(channel_rows) && $full_rows >= $needed} {
        pass [format "%s faces a %.2f um channel of rows at the %s" $group $channel_width $wanted]
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
    upvar die die
    lassign $die x0 y0 x1 y1
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape xMin] == $x0} {
                lappend sides [list west $layer [$shape yMin]]
            } elseif {[$shape xMax] == $x1} {
                lappend sides [list east $layer [$shape yMin]]
            } elseif {[$shape yMin] == $y0} {
                lappend sides [list south $layer [$shape xMin]]
            } elseif {[$shape yMax] == $y1} {
                lappend sides [list north $layer [$shape xMin]]
            } else {
                lappend sides [list inside $layer 0]
            }
        }
    }
    return $sides
}

set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
set misplaced 0
set bank_span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set sides [pin_side $bterm]
    if {[llength $sides] != 1} { fail "port $name has [llength $sides] pin shapes"; incr misplaced; continue }
    lassign [lindex $sides 0] side layer along

    switch -glob -- $name {
        cl0_* - cl1_* { set wanted west }
        cl2_* - cl3_* { set wanted east }
        dc*           { set wanted north }
        default       { set wanted south }
    }
    set ok [expr {$side eq $wanted}]
    if {$side in {west east} && $layer ni {M4 M6}} { set ok 0 }
    if {$side in {north south} && $layer ni {M5 M7}} { set ok 0 }
    if {[string match {cl[02]_*} $name] && $along < $middle_y} { set ok 0 }
    if {[string match {cl[13]_*} $name] && $along > $middle_y} { set ok 0 }
    if {$name in {clk axi_clk rst_n axi_rst_n} && $along > $target(corner) * $dbu} { set ok 0 }
    if {[regexp {^dc(\d)_} $name -> bank]} {
        dict lappend bank_span $bank $along
    }
    if {!$ok} {
        incr misplaced
        fail "port $name is on the $side edge on $layer at [um $along] um" port
    }
}
for {set bank 0} {$bank < 3} {incr bank} {
    set next [expr {$bank + 1}]
    if {[tcl::mathfunc::max {*}[dict get $bank_span $bank]] >= [tcl::mathfunc::min {*}[dict get $bank_span $next]]} {
        incr misplaced
        fail "cache bank $bank pins are not west of bank $next"
    }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] ports on their edges and layers, cache banks in order" }

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Highest routing level that a routed wire reaches, vias included.
proc wire_top_level {wire decoder} {
    set top 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
    }
    return $top
}

set top_level [[[ord::get_db_tech] findLayer $target(top_signal)] getRoutingLevel]
set decoder   [odb::dbWireDecoder]
set layer_faults 0
if {[setting MAX_ROUTING_LAYER] ne $target(top_signal)} {
    incr layer_faults
    fail "flow setting MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $target(top_signal)"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set layer [$shape getTechLayer]
            } elseif {[$shape getTechVia] ne "NULL"} {
                set layer [[$shape getTechVia] getTopLayer]
            } else {
                set layer [[$shape getBlockVia] getTopLayer]
            }
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                incr layer_faults
                fail "signal net [$net getName] has a special wire on [$layer getName]" signal_layer
            }
        }
    }
    # Global routing leaves guides and detailed routing leaves wires, and
    # either must stay at or below the top signal layer.
    if {!$supply} {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > $top_level} {
                incr layer_faults
                fail "signal net [$net getName] has a route guide on [[$guide getLayer] getName]" signal_guide
                break
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_top_level $wire $decoder] > $top_level} {
            incr layer_faults
            fail "signal net [$net getName] is routed above $target(top_signal)" signal_wire
        }
    }
    if {$supply} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    if {[[$shape getTechLayer] getName] ne "M9"} {
                        incr layer_faults
                        fail "supply pin of [$net getName] on [[$shape getTechLayer] getName], not M9" supply_pin
                    }
                }
            }
        }
    }
}
if {!$layer_faults} { pass "signals end at $target(top_signal); M8 and M9 carry only the supply mesh and its pins" }

# -----------------------------------------------------------------------------
# Scan flops and chains
# -----------------------------------------------------------------------------

# Flops per clock port, traced through buffers, inverters and clock gates.
proc clock_sinks {net visited_name} {
    upvar $visited_name visited
    set flops {}
    if {[info exists visited([$net getName])]} { return {} }
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend flops $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend flops {*}[clock_sinks [$output getNet] visited]
            }
        }
    }
    return $flops
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
            && ![string match ICG* [$master getName]]} {
        incr plain
        fail "[$inst getName] is a [$master getName], not a scan flop" plain_flop
    }
}
foreach clock {clk axi_clk} {
    array unset visited
    set count($clock) [llength [lsort -unique [clock_sinks [[$block findBTerm $clock] getNet] visited]]]
}
if {$count(clk) > $target(clk_flops)} { fail "$count(clk) flops on clk, over $target(clk_flops)" }
if {!$plain && $count(clk) <= $target(clk_flops)} {
    pass "every flop is a scan flop: $count(clk) on clk (at most $target(clk_flops)), $count(axi_clk) on axi_clk"
}

# Chains run from scan_in[k] through the SI pins to scan_out[k], through any
# buffers or inverters on the way.
set stitched 0
set open_si 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    if {[$si getNet] eq "NULL"} { incr open_si } else { incr stitched }
}

proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_scan_pins [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Ports that a net reaches through buffers and inverters, such as the
# output buffer between the last flop of a chain and its scan_out port.
proc scan_ports {net {depth 0}} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    if {$depth > 20} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_ports [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

if {!$stitched && !$::env(COBAR_CHAINS)} {
    puts "NOTE  scan chains are not stitched in this database; chain lengths not checked"
} elseif {$open_si} {
    fail "$open_si scan inputs are open and $stitched stitched"
} else {
    set chain_faults 0
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        incr chains
        set length 0
        set net [$bterm getNet]
        while {1} {
            set next [next_scan_pins $net]
            if {[llength $next] != 1} break
            incr length
            set net [[[lindex $next 0] findITerm QN] getNet]
            if {$net eq "NULL" || $length > 100000} break
        }
        set ends [expr {$net ne "NULL" && "scan_out\[$index\]" in [scan_ports $net]}]
        if {!$ends} { incr chain_faults; fail "chain $index does not end at scan_out\[$index\] after $length flops" }
        if {$length > $target(chain_length)} { incr chain_faults; fail "chain $index holds $length flops" }
    }
    if {$chains != $target(chains)} { incr chain_faults; fail "$chains chains, not $target(chains)" }
    if {!$chain_faults} { pass "$chains chains, none over $target(chain_length) flops" }
}

} error]} {
    fail "the check stopped: $error"
}

foreach kind [array names shown] {
    if {$shown($kind) > 5} { puts "FAIL  ... and [expr {$shown($kind) - 5}] more of the kind above ($kind)" }
}
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] findings in $::env(COBAR_ODB)"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $::env(COBAR_ODB)"
exit 0
