# =============================================================================
# clock_prepare.tcl : wire estimate, trunk and clock gates before the tree
# =============================================================================

# -----------------------------------------------------------------------------
# Clock wire estimate
# -----------------------------------------------------------------------------
# The platform's clock wire resistance is about that of M2. The tree is routed
# on M5 to M7, so it is estimated with M5 (19 ohm/um against 51).

set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The clk pin sits at the southwest corner, about 170 um from the middle of
# its registers. A chain of large buffers, one every 100 um at most, carries
# the clock from the pin to that middle, and the tree is built from the last
# of them. The first one takes the pin's wire off the port's weak driver.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step   100.0

set clock_net [[$block findBTerm clk] getNet]
set sum_x 0.0
set sum_y 0.0
set loads 0
foreach iterm [$clock_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
}
if {!$loads} { utl::error FLW 977 "the clk port drives nothing" }
set middle_x [expr {$sum_x / $loads / $dbu}]
set middle_y [expr {$sum_y / $loads / $dbu}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set pin_x [expr {max($pin_x, double([$core xMin]) / $dbu)}]
set pin_y [expr {max($pin_y, double([$core yMin]) / $dbu)}]

set length [expr {abs($middle_x - $pin_x) + abs($middle_y - $pin_y)}]
set stages [expr {max(2, int(ceil($length / $trunk_step)) + 1)}]
set net_name [$clock_net getName]
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / ($stages - 1)}]
    set x [expr {$pin_x + $share * ($middle_x - $pin_x)}]
    set y [expr {$pin_y + $share * ($middle_y - $pin_y)}]
    insert_buffer -net $net_name -buffer_cell $trunk_buffer -location [list $x $y] \
        -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage

    # The new buffer is now the only load of the net, and drives the next.
    set buffer [[lindex [[$block findNet $net_name] getITerms] 0] getInst]
    set net_name [[[$buffer findITerm Y] getNet] getName]
}
utl::info FLW 978 [format "clk trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f), %.0f um" \
    $stages $trunk_buffer $pin_x $pin_y $middle_x $middle_y $length]

# -----------------------------------------------------------------------------
# Clock gates of the registers
# -----------------------------------------------------------------------------
# Synthesis maps every clock gate to the smallest RVT one, which drives the
# root of its gated tree slowly. Each is made an LVT gate of three times the
# drive.

set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getMaster] ne $gate_master} { $inst swapMaster $gate_master; incr resized }
}

# -----------------------------------------------------------------------------
# Macro clock gates
# -----------------------------------------------------------------------------
# The gates in the register-file wrappers drive the macro clock pins. Their
# clock inputs are taken off the tree here, so that the tree builder balances
# the registers alone, and clock_finish.tcl hangs them back where the macros
# are clocked ahead of the registers that drive them. It finds them again by
# their open clock input.

set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set drives_macro 0
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
    }
    if {!$drives_macro} continue
    [$inst findITerm CLK] disconnect
    incr gates
}
if {!$gates} { utl::error FLW 970 "no clock gate drives a macro clock pin" }
utl::info FLW 971 "$resized clock gates made [$gate_master getName], $gates macro clock gates taken off the tree"
