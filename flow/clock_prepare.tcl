# =============================================================================
# clock_prepare.tcl : clk tree by script, before the tree builder
# =============================================================================

# The flow sources this hook inside a procedure, so what build_node shares
# with it is declared global.
global macro_boxes region_sinks region_width region_height core node_master quarter_master tap_master tap_size node_fanout branch_limit

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] set_rc.tcl]

# Clock wires are estimated with M5, at its minimum width, as extracted.
set_wire_rc -clock -layer M5

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set node_master  [$db findMaster BUFx16f_ASAP7_75t_SL]
set quarter_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master   [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master  [$db findMaster BUFx4f_ASAP7_75t_SL]
set macro_tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
# ICGx5 has the clock-pin capacitance of ICGx3 (2.2 fF) and more drive: in
# run 17 ICGx3 took up to 48.7 ps and gave 84 ps of slew on nets of 12 flops.
set gate_master  [$db findMaster ICGx5_ASAP7_75t_SL]
set macro_gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
foreach master [list $trunk_master $node_master $quarter_master $tap_master $leaf_master $macro_tap_master $gate_master $macro_gate_master] {
    if {$master eq "NULL"} { utl::error FLW 962 "an SLVT clock cell is missing: ASAP7_USE_VT must name SLVT" }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $inst
}

# Sinks split in halves across their longer side until each group has at
# most size sinks within diameter. A sink is {iterm x y}.
proc sink_groups {sinks size diameter} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $size && max($width, $height) <= $diameter)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
                   [sink_groups [lrange $sorted $half end] $size $diameter]]
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# -----------------------------------------------------------------------------
# Loads of the clk port
# -----------------------------------------------------------------------------
# Synthesis leaves one flat clk net. Clock gates that drive a macro are taken
# off it and get a branch of their own below (macro taps).

set clock_net [[$block findBTerm clk] getNet]
set register_gates {}
set free_sinks {}
set macro_gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
        if {[regexp {^(BUF|INV|HB)} $master]} { utl::error FLW 960 "clk already drives a buffer ([$inst getName])" }
        lassign [centre $inst] x y
        lappend free_sinks [list $iterm $x $y]
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    set drives_macro 0
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} { set drives_macro 1 }
        lassign [centre [$load getInst]] x y
        lappend sinks [list $load $x $y]
    }
    if {$drives_macro} {
        $iterm disconnect
        lassign [centre $inst] x y
        lappend macro_gates [list [$inst findITerm CLK] $x $y]
        continue
    }
    if {[llength $sinks]} { lappend register_gates [list $inst $gated $sinks] }
}
if {![llength $macro_gates]} { utl::error FLW 970 "no clock gate drives a macro clock pin" }

# -----------------------------------------------------------------------------
# Register clock gates
# -----------------------------------------------------------------------------
# Each gate is cloned until every copy drives at most 12 flops within 15 um,
# and each copy is placed in the middle of its flops. The copies take the
# place of leaf buffers, so nothing is built behind them. Within 25 um, run
# 22 left a flop 26.5 um from its copy at 62.2 ps of clock slew at TT.

set split_size     12
set split_diameter [expr {round(15.0 * $dbu)}]
set top_sinks {}
set copies 0
foreach item $register_gates {
    lassign $item inst gated sinks
    $inst swapMaster $gate_master
    $gated setSigType CLOCK
    set groups [sink_groups $sinks $split_size $split_diameter]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        lassign [group_centre $group] x y
        if {$index == 0} {
            place_at $inst $x $y
            lappend top_sinks [list [$inst findITerm CLK] $x $y]
            continue
        }
        set copy [odb::dbInst_create $block $gate_master "[$inst getName]_split$index"]
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        place_at $copy $x $y
        lappend top_sinks [list [$copy findITerm CLK] $x $y]
        incr copies
    }
}

# -----------------------------------------------------------------------------
# Free-running flops
# -----------------------------------------------------------------------------
# Groups of the same size get a leaf buffer each, which stands in the place
# of a gate so that every flop is the same number of stages from the pin.

set leaves 0
foreach group [sink_groups $free_sinks $split_size $split_diameter] {
    lassign [group_centre $group] x y
    set leaf [new_buffer $leaf_master clk_leaf_$leaves $x $y $clock_net]
    set net [[$leaf findITerm Y] getNet]
    foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
    }
    lappend top_sinks [list [$leaf findITerm A] $x $y]
    incr leaves
}
utl::info FLW 969 [format "%d register clock gates split into %d, %d leaf buffers for %d free flops, %d macro gates off the tree" \
    [llength $register_gates] [expr {[llength $register_gates] + $copies}] $leaves [llength $free_sinks] [llength $macro_gates]]

# -----------------------------------------------------------------------------
# H-tree
# -----------------------------------------------------------------------------
# The core is cut into 8 x 8 tap regions of about 27 x 17 um. From the
# middle of the core the root drives the middles of the four quadrants, and
# each node below drives the middles of the four quarters of its region,
# so every tap region lies at
# the same wire distance from the root. Each tap drives the gates and leaf
# buffers of its region, split over more taps where they are many, and
# stands in the middle of its group; the last node is doubled where it would
# drive more than six taps. Regions without a sink get no tap, and
# branches without a tap no node.
#
# A branch longer than branch_limit gets a repeater half way. In run 17 the
# root's two 55 um branches and the quarter nodes' 45 um branches shared one
# net each of 109 and 108 um; routed around congestion to 269 and up to
# 240 um, they reached 140 to 148 ps of slew and cost about 46 ps each. The
# repeaters come at the same levels on every path, so the tree stays
# balanced. Runs 26 to 29 left the quarter nodes' 44 um branches without
# repeaters on wide wires; the extraction gives a wide wire the resistance
# of a minimum-width one (below), and run 29's routed quarter nets reached
# 122.2 ps of slew at the last nodes. With 40 um every branch below the root
# and the quarter nodes has a repeater (run 32).

set tap_size     16
# Run 19's last nodes drove up to twelve taps over 54 x 34 um, and their tap
# inputs were the worst clock pins (up to 81.8 ps of slew). With six taps a
# node and the wide wires below, run 20's trial left 9 tree pins over 60 ps
# at global route instead of 58, and took skew from 104.0 to 88.4 ps.
# On the minimum-width rules, six taps a node left the worst tap input at
# 59.4 ps from the global routes of run 32 (variant D), and at 71.2 ps in
# run 33's global route after the flow's repairs; four taps a node gave
# 41.5 ps (variant F).
set node_fanout  4
set branch_limit [expr {40.0 * $dbu}]
set columns     8
set core [$block getCoreArea]
set region_width  [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $columns}]

array set region_sinks {}
foreach sink $top_sinks {
    lassign $sink iterm x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
    set row    [expr {min($columns - 1, max(0, int(($y - [$core yMin]) / $region_height)))}]
    lappend region_sinks($column,$row) $sink
    $iterm disconnect
}

# A region's sinks split at every macro that stands between them, so that no
# tap drives sinks on both sides of a macro. In run 27 a tap east of
# u_replay.u_rf_record1 drove a leaf buffer west of it, and global routing
# took that net 40 um north round the macro (guide 4.2 times the spanning
# tree, 100.9 ps at the leaf's input). Run 30 tried this split with the wide
# rules and global route overflowed near u_cq2's register files; on the
# spaced minimum-width rules below it ended without overflow and left no
# clock pin over 60 ps (run 32, variant D).
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc macro_sides {sinks} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set west {}
        set east {}
        set beside 0
        foreach sink $sinks {
            lassign $sink iterm x y
            if {$y >= $y0 && $y <= $y1 && $x < $x0} { set beside [expr {$beside | 1}] }
            if {$y >= $y0 && $y <= $y1 && $x > $x1} { set beside [expr {$beside | 2}] }
            if {$x < ($x0 + $x1) / 2} { lappend west $sink } else { lappend east $sink }
        }
        if {$beside == 3} {
            return [concat [macro_sides $west] [macro_sides $east]]
        }
    }
    return [list $sinks]
}

# Whether a tap region of the width by height from (column, row) has a sink.
proc region_has_sinks {column row width height} {
    global region_sinks
    for {set dx 0} {$dx < $width} {incr dx} {
        for {set dy 0} {$dy < $height} {incr dy} {
            if {[info exists region_sinks([expr {$column + $dx}],[expr {$row + $dy}])]} { return 1 }
        }
    }
    return 0
}

# Node of the region of width by height taps from (column, row), fed by
# input_net. The cuts list the splits still to come, from x, y and xy. It
# returns the number of taps below.
proc build_node {column row width height cuts input_net} {
    global macro_boxes region_sinks region_width region_height core node_master quarter_master tap_master tap_size node_fanout branch_limit
    if {![region_has_sinks $column $row $width $height]} { return 0 }
    set x [expr {[$core xMin] + ($column + $width / 2.0) * $region_width}]
    set y [expr {[$core yMin] + ($row + $height / 2.0) * $region_height}]

    set cuts [lassign $cuts cut]
    set half_width  [expr {$cut eq "y" ? $width : $width / 2}]
    set half_height [expr {$cut eq "x" ? $height : $height / 2}]
    if {[llength $cuts]} {
        set master [expr {[llength $cuts] == 1 ? $quarter_master : $node_master}]
        set node [new_buffer $master clk_node_[llength $cuts]_${column}_$row $x $y $input_net]
        set net [[$node findITerm Y] getNet]
        set taps 0
        for {set dx 0} {$dx < $width} {incr dx $half_width} {
            for {set dy 0} {$dy < $height} {incr dy $half_height} {
                set child_column [expr {$column + $dx}]
                set child_row    [expr {$row + $dy}]
                if {![region_has_sinks $child_column $child_row $half_width $half_height]} continue
                set child_x [expr {[$core xMin] + ($child_column + $half_width / 2.0) * $region_width}]
                set child_y [expr {[$core yMin] + ($child_row + $half_height / 2.0) * $region_height}]
                set child_net $net
                if {abs($child_x - $x) + abs($child_y - $y) > $branch_limit} {
                    set repeater [new_buffer $node_master clk_rep_[llength $cuts]_${child_column}_$child_row \
                        [expr {($x + $child_x) / 2.0}] [expr {($y + $child_y) / 2.0}] $net]
                    set child_net [[$repeater findITerm Y] getNet]
                }
                incr taps [build_node $child_column $child_row $half_width $half_height $cuts $child_net]
            }
        }
        return $taps
    }

    # Last node level: the taps of its quarters, at most tap_size sinks each,
    # shared out over as many nodes as keep each to node_fanout taps.
    set taps {}
    for {set dx 0} {$dx < $width} {incr dx $half_width} {
        for {set dy 0} {$dy < $height} {incr dy $half_height} {
            set tap_column [expr {$column + $dx}]
            set tap_row    [expr {$row + $dy}]
            if {![info exists region_sinks($tap_column,$tap_row)]} continue
            set index 0
            foreach sinks [macro_sides $region_sinks($tap_column,$tap_row)] {
                set count [expr {int(ceil([llength $sinks] / double($tap_size)))}]
                foreach group [sink_groups $sinks [expr {int(ceil([llength $sinks] / double($count)))}] [expr {1 << 30}]] {
                    lappend taps [list $tap_column $tap_row $index $group]
                    incr index
                }
            }
        }
    }
    set nodes [expr {int(ceil([llength $taps] / double($node_fanout)))}]
    set share [expr {int(ceil([llength $taps] / double($nodes)))}]
    for {set node_index 0} {$node_index < $nodes} {incr node_index} {
        set node [new_buffer $node_master clk_node_0_${column}_${row}_$node_index $x $y $input_net]
        set net [[$node findITerm Y] getNet]
        foreach tap [lrange $taps [expr {$node_index * $share}] [expr {($node_index + 1) * $share - 1}]] {
            lassign $tap tap_column tap_row index group
            lassign [group_centre $group] tap_x tap_y
            set buffer [new_buffer $tap_master clk_tap_${tap_column}_${tap_row}_$index $tap_x $tap_y $net]
            set tap_net [[$buffer findITerm Y] getNet]
            foreach sink $group { [lindex $sink 0] connect $tap_net }
        }
    }
    return [llength $taps]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The clk pin sits at the southwest corner. Buffers at most 90 um apart carry
# the clock to the middle of the core, where the root of the H-tree stands.
#
# The root drives the middles of the four quadrants, through a repeater
# each, and those the middles of their quarters (cuts xy xy xy). With the
# west and east halves as a level of their own (x y xy xy, runs 17 to 29)
# the global routes gave 357.3 ps of insertion once estimated with the
# extraction's resistance; without that level, 341.9 ps (run 32, variants A
# and C).

set trunk_step 90.0
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, double([$core xMin])) / $dbu}]
set pin_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, double([$core yMin])) / $dbu}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {($pin_x + $share * ($root_x - $pin_x)) * $dbu}]
    set y [expr {($pin_y + $share * ($root_y - $pin_y)) * $dbu}]
    set net [[[new_buffer $trunk_master clk_trunk_$stage $x $y $net] findITerm Y] getNet]
}
set taps [build_node 0 0 $columns $columns {xy xy xy} $net]

set placed 0
foreach name [array names region_sinks] { incr placed [llength $region_sinks($name)] }
if {$placed != [llength $top_sinks]} { utl::error FLW 961 "H-tree reached $placed of [llength $top_sinks] sinks" }
set repeaters 0
foreach inst [$block getInsts] { if {[string match clk_rep_* [$inst getName]]} { incr repeaters } }
utl::info FLW 978 [format "clk trunk of %d %s over %.0f um, H-tree with %d repeaters and %d taps for %d sinks" \
    $stages [$trunk_master getName] $length $repeaters $taps [llength $top_sinks]]

# -----------------------------------------------------------------------------
# Macro taps
# -----------------------------------------------------------------------------
# The macros are clocked about 40 ps ahead of the registers (specification,
# section 9). Their gates hang on taps of their own, driven from the repeater
# of their quadrant nearest to them or, without repeaters, from the quarter
# node, two levels above the register taps, so that no macro load slows the
# register tree. At most four gates within 25 um share a tap: in run 17 taps
# of up to eight gates over 40 um gave the gates up to 99.8 ps of clock slew.

# The repeaters below a quadrant node, by the tap region they feed.
proc quadrant_drivers {block column row} {
    set drivers {}
    foreach dx {0 2} {
        foreach dy {0 2} {
            set repeater [$block findInst clk_rep_1_[expr {$column + $dx}]_[expr {$row + $dy}]]
            if {$repeater ne "NULL"} { lappend drivers $repeater }
        }
    }
    if {![llength $drivers]} {
        set node [$block findInst clk_node_1_${column}_$row]
        if {$node ne "NULL"} { lappend drivers $node }
    }
    return $drivers
}

set macro_taps 0
foreach quadrant {{0 0} {0 4} {4 0} {4 4}} {
    lassign $quadrant column row
    set drivers [quadrant_drivers $block $column $row]
    set sinks {}
    foreach gate $macro_gates {
        lassign $gate iterm x y
        set gate_column [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 0 : 4}]
        set gate_row    [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? 0 : 4}]
        if {$gate_column == $column && $gate_row == $row} { lappend sinks $gate }
    }
    if {![llength $sinks]} continue
    if {![llength $drivers]} { utl::error FLW 963 "no H-tree node in quadrant ($column, $row) for [llength $sinks] macro gates" }
    foreach group [sink_groups $sinks 4 [expr {round(25.0 * $dbu)}]] {
        lassign [group_centre $group] x y
        set driver ""
        set nearest ""
        foreach candidate $drivers {
            lassign [centre $candidate] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set driver $candidate
            }
        }
        set tap [new_buffer $macro_tap_master clk_macro_tap_$macro_taps $x $y [[$driver findITerm Y] getNet]]
        foreach sink $group {
            set gate [[lindex $sink 0] getInst]
            $gate swapMaster $macro_gate_master
            [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
        }
        incr macro_taps
    }
}
utl::info FLW 979 "[llength $macro_gates] macro clock gates on $macro_taps macro taps"

# -----------------------------------------------------------------------------
# Wide wires on the upper tree
# -----------------------------------------------------------------------------
# create_ndr takes a layer or a first:last range followed by a value in um
# or a *N multiple. The rule of runs 20 to 25 was written as M4:2X, which
# create_ndr does not parse (ODB-1009), so those trees kept minimum-width
# wires. The width tables of M4 to M7 allow 0.024 or 0.12 um and up on M4
# and M5 and 0.032 or 0.16 um and up on M6 and M7.
#
# Runs 26 to 29 routed the trunk at 0.288 um on M7 and the nodes and
# repeaters at 0.12 and 0.16 um. The extraction rules of the kit (and of
# sign-off) hold one width a layer, the minimum, and the extracted
# resistance of a wire does not fall with its width: run 29's first trunk
# net, routed at 0.12 um on M4 and M5, extracted at 2,051.8 ohm where the
# global-route estimate, which divides by the width, gave 526.7 ohm. The
# routed tree therefore arrived 39 ps after its global routes (353.9 against
# 314.9 ps). The rules keep the minimum width, so that the estimates read
# what sign-off reads, and the spacing of 0.072 um beside the wire, which
# lowers its coupling (run 32). The port net rides with the trunk.
create_ndr -name clk_trunk -width {M4:M5 0.024 M6:M7 0.032} -spacing {M4:M7 0.072}
create_ndr -name clk_wide  -width {M4:M5 0.024 M6:M7 0.032} -spacing {M4:M7 0.072}

set trunk_nets [list [$clock_net getName]]
set wide_nets {}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    } elseif {[regexp {^clk_(node|rep)_} [$inst getName]]} {
        lappend wide_nets [[[$inst findITerm Y] getNet] getName]
    }
}
foreach name $trunk_nets { assign_ndr -ndr clk_trunk -net $name }
foreach name $wide_nets  { assign_ndr -ndr clk_wide -net $name }
utl::info FLW 977 "[llength $trunk_nets] trunk nets on clk_trunk, [llength $wide_nets] node and repeater nets on clk_wide, node fanout $node_fanout"
