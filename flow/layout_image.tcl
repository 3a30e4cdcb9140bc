# =============================================================================
# layout_image.tcl : geometry of a finished database for layout_image.py
# =============================================================================
# One record a line, coordinates in um:
#   design NAME
#   die|core x0 y0 x1 y1
#   macro GROUP NAME x0 y0 x1 y1
#   cell UNIT x y
#   clock KIND NET x0 y0 x1 y1      routed segment
#   flight KIND NET x0 y0 x1 y1     driver to load
#   supply NET LAYER x0 y0 x1 y1

read_db $::env(COBAR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set file  [open $::env(COBAR_GEOMETRY) w]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts $file "design [$block getName]"
puts $file "die [box_um [$block getDieArea]]"
puts $file "core [box_um [$block getCoreArea]]"

# -----------------------------------------------------------------------------
# Macros and unit cells
# -----------------------------------------------------------------------------
# The unit is the first level of the instance name. Flat synthesis keeps it
# mainly on flops, so the unnamed logic is left out.

set macros 0
set cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        regexp {^u_([a-z]+[0-9]*)[./]} $name -> group
        if {![info exists group]} { set group other }
        puts $file "macro $group $name [box_um [$inst getBBox]]"
        unset group
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {![regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} continue
    set box [$inst getBBox]
    puts $file "cell $unit [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    incr cells
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Trunk and scripted H-tree by name, and the levels that the tree builder
# grew below them (clknet_*_clk_trunk_* and the like). The nets of the taps,
# leaves and clock gates are left out because they would cover the core.

proc clock_kind {name} {
    if {$name eq "clk" || [string match clk_trunk_* $name]} { return trunk }
    if {[string match clk_node_* $name] || [string match clk_rep_* $name]} { return htree }
    if {[regexp {^clknet_.*clk_(trunk|node|tap|macro_tap)_} $name] && ![string match *leaf* $name]} { return builder }
    return ""
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# A segment joins the last point to the next one on a routing layer. A via
# keeps the point and changes the layer, a new path or branch drops it.
proc routed_segments {file kind net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last  {}
    set count 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                             $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
            continue
        }
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $point ne $last} {
            puts $file "clock $kind [$net getName] [um [lindex $last 0]] [um [lindex $last 1]] [um [lindex $point 0]] [um [lindex $point 1]]"
            incr count
        }
        set last $point
    }
    return $count
}

# A net without wires is drawn from its driver to each load instead.
set clock_nets 0
set unrouted   0
set trunk_lines 0
foreach net [$block getNets] {
    set name [$net getName]
    set kind [clock_kind $name]
    if {$kind eq ""} continue
    incr clock_nets
    set lines 0
    if {[$net getWire] ne "NULL"} { set lines [routed_segments $file $kind $net] }

    if {!$lines} {
        incr unrouted
        set driver {}
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [iterm_centre $iterm] } else { lappend loads [iterm_centre $iterm] }
        }
        if {$driver ne ""} {
            foreach load $loads { puts $file "flight $kind $name $driver $load" }
            set lines [llength $loads]
        }
    }
    if {[string match clk_trunk_* $name]} { incr trunk_lines $lines }
}

# -----------------------------------------------------------------------------
# Supply mesh
# -----------------------------------------------------------------------------

set stripes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            puts $file "supply [$net getName] $layer [box_um $sbox]"
            incr stripes
        }
    }
}
close $file

utl::info FLW 995 "layout geometry: $macros macros, $cells unit cells, $clock_nets clock nets ($unrouted unrouted), $trunk_lines trunk lines, $stripes M8/M9 stripes"
if {!$macros || !$cells || !$trunk_lines || !$stripes} {
    utl::error FLW 996 "layout geometry is incomplete: macros, unit cells, clk_trunk_* wires and M8/M9 stripes are all required"
}
