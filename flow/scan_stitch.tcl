# =============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# =============================================================================
# Runs after global placement, so that repair and detailed placement see the
# chain nets. SDFH has only QN, so every flop inverts the shifted bit and a
# chain of odd length inverts its pattern.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set chain_count    16
set chain_limit    1000
set port_buffer    BUFx2_ASAP7_75t_L
set serpentine_columns 4

# -----------------------------------------------------------------------------
# Clock gates on scan_enable
# -----------------------------------------------------------------------------

# The port is buffered by now, so a gate counts as joined when its SE net is
# the port net or lies behind buffers on it. A gate tied low goes to the
# output of the port buffer.

set scan_enable [[$block findBTerm scan_enable] getNet]
set enable_nets [list $scan_enable]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} continue
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend enable_nets [$output getNet] }
    }
}
set gate_enable [lindex $enable_nets [expr {[llength $enable_nets] > 1}]]

set rejoined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] in $enable_nets} continue
    $test disconnect
    $test connect $gate_enable
    incr rejoined
}

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------
# The clock nets are traced from each clock port through buffers, inverters
# and clock gates down to the flop clock pins.

proc clock_flops {net clock flops_name visited_name} {
    upvar $flops_name flops $visited_name visited
    if {[info exists visited([$net getName])]} return
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match SDFH* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { dict set flops $inst $clock }
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            utl::error FLW 950 "[$inst getName] is a [$master getName], which has no scan input"
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                clock_flops [$output getNet] $clock flops visited
            }
        }
    }
}

set flops {}
foreach clock {clk axi_clk} {
    array unset visited
    clock_flops [[$block findBTerm $clock] getNet] $clock flops visited
}

set unclocked 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flops $inst]} { incr unclocked }
}
if {$unclocked} { utl::error FLW 951 "$unclocked scan flops are reached by neither clk nor axi_clk" }

# -----------------------------------------------------------------------------
# First stages of crossings
# -----------------------------------------------------------------------------
# A flop whose D comes, through buffers only, from a flop of the other clock
# must not end a chain, because the crossing check allows such a first stage
# no load outside its own domain.

proc driver_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set name [[$driver getMaster] getName]
        if {[string match SDFH* $name]} { return $driver }
        if {![regexp {^(BUF|INV)} $name]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc first_stage {inst flops} {
    set source [driver_flop [[$inst findITerm D] getNet]]
    return [expr {$source ne "" && [dict get $flops $source] ne [dict get $flops $inst]}]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# The clk flops are cut into vertical strips of equal count, one chain each,
# west to east. Each strip is walked in serpentine columns, up and down, so a
# chain starts and ends near the south edge where the scan ports are. The last
# chain holds the axi_clk flops, and the constraints time its ports on axi_clk.

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts columns} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set order {}
    set size [llength $by_x]
    for {set column 0} {$column < $columns} {incr column} {
        set part [lrange $by_x [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 2 $part] { lappend order [lindex $item 0] }
    }
    return $order
}

set clk_flops {}
set axi_flops {}
dict for {inst clock} $flops {
    if {$clock eq "clk"} { lappend clk_flops $inst } else { lappend axi_flops $inst }
}

set strips [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 [lmap inst $clk_flops { list $inst {*}[location $inst] }]]
set total [llength $by_x]
set chains {}
for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $by_x [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
    lappend chains [list clk [serpentine [lmap item $part { lindex $item 0 }] $serpentine_columns]]
}
lappend chains [list axi_clk [serpentine $axi_flops 2]]

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------
# A first stage at the end of a chain changes places with the nearest flop
# before it that is not one.

set reordered 0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] clock order
    set last [expr {[llength $order] - 1}]
    if {$last < 0} { utl::error FLW 952 "chain $index has no flop" }
    if {[llength $order] > $chain_limit} {
        utl::error FLW 953 "chain $index on $clock would hold [llength $order] flops, over $chain_limit"
    }
    if {![first_stage [lindex $order $last] $flops]} continue
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![first_stage [lindex $order $other] $flops]} break
    }
    if {$other < 0} { utl::error FLW 954 "chain $index holds only first stages of crossings" }
    set swap [lindex $order $other]
    lset order $other [lindex $order $last]
    lset order $last $swap
    lset chains $index [list $clock $order]
    incr reordered
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Each scan port gets a buffer beside its pin. The RTL ties scan_out low, and
# that tie cell is removed.

proc pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master location} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign $location x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster $port_buffer]
if {$buffer_master eq "NULL"} { utl::error FLW 955 "no master $port_buffer" }

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-7s %6s %-9s  %-50s %s" chain clock length inverts "first flop" "last flop"]

for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] clock order

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 956 "scan_in or scan_out \[$index\] is missing" }

    # input buffer
    set input_net [$scan_in getNet]
    if {[llength [$input_net getITerms]]} { utl::error FLW 957 "scan_in\[$index\] already drives [llength [$input_net getITerms]] pins" }
    set buffer [add_buffer "scan_in_buffer_$index" $buffer_master [pin_location $scan_in]]
    [$buffer findITerm A] connect $input_net
    set net [output_net $buffer Y]

    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { utl::error FLW 958 "[$inst getName] is already on a chain" }
        $si connect $net
        set net [output_net $inst QN]
    }

    # output buffer in place of the tie cell
    set output_net [$scan_out getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            utl::error FLW 959 "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set buffer [add_buffer "scan_out_buffer_$index" $buffer_master [pin_location $scan_out]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output_net

    set length [llength $order]
    puts $report [format "%-5d %-7s %6d %-9s  %-50s %s" $index $clock $length [expr {$length % 2 ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

global_connect

utl::info FLW 960 "stitched [dict size $flops] flops into $chain_count chains, [llength $clk_flops] on clk and\
    [llength $axi_flops] on axi_clk; $reordered chain ends moved off crossings, $rejoined clock gates joined to scan_enable"
