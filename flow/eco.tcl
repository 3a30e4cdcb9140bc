# =============================================================================
# eco.tcl : timing and slew repair on the routed database
# =============================================================================
# One round of the ECO (flow.mk, eco-run): COBAR_ECO_ODB is the routed
# database of the round and COBAR_ECO_SPEF its extraction. With
# COBAR_ECO_REPAIR=0 the round only times the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(COBAR_ECO_ODB).odb 5_route.sdc

# Fillers come out before the parasitics are set up. On a database that the
# ECO had routed and filled (run 34), removing them after the placement
# estimate stopped repair_design with EST-0104 (inconsistent parasitics
# state); either step alone passed.
remove_fillers

# On such a database the repairs call into the global router, which
# crashed (GlobalRouter::addDirtyNet, GlobalRouter::getPinGridPositions)
# until it had read the guides (run 35).
if {$::env(COBAR_ECO_ROUND) > 1} { grt::have_routes }
source flow/set_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set round $::env(COBAR_ECO_ROUND)
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt [expr {$round == 1 ? "w" : "a"}]]

# The clock tree is left as routed: a buffer added under a tap would move its
# branch a stage later and spread the skew that the tree script balanced.
# Clock slew is fixed in the tree script. The one exception is the delay
# buffer that flow/eco_paths.tcl puts ahead of a port capture register.

# Margins over the extracted timing, in ps, and over the slew limits, in
# percent. Nets that the repairs change are estimated from placement until
# they are routed and extracted in the next round, so the margins cover that
# estimate alone. Up to run 24 the ECO routed every net again and needed 30 ps
# of setup and 15 ps of hold margin for the reroute (runs/22_release.rst).
set setup_margin 5
set hold_margin  3
set slew_margin  20

proc figures {title} {
    global report
    set setup [sta::format_time [sta::worst_slack_scene slow max] 1]
    set tns   [sta::format_time [sta::total_negative_slack_scene_cmd slow max] 1]
    set hold  [sta::format_time [sta::worst_slack_scene fast min] 1]
    set slews [sta::max_slew_violation_count]
    set caps  [sta::max_capacitance_violation_count]
    puts $report [format "%-34s %9s %10s %9s %6s %6s" $title $setup $tns $hold $slews $caps]
    flush $report
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# Each corner reads the SPEF of flow/eco_extract.tcl by name, as in the final
# report, so that the fast corner's reduction uses its own drivers. Nets that
# the repairs change are estimated from placement, with the layer values of
# the platform.

estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$::env(COBAR_ECO_SPEF)
if {![file exists $spef]} { utl::error FLW 993 "no extracted parasitics in $spef" }
foreach corner [sta::scenes] { read_spef -corner $corner $spef }

# The port budgets count from the register nearest the mean clock arrival.
# The database carries the choice of global routing, which the routed tree
# moves, so the constraints are read again. On run 18's final database a
# cluster input into a register file read 15.0 ps of hold with the old
# choice, 4.4 ps with the constraints read again, and -2.9 ps at sign-off.
set ::clock_tree_built 1
source $::env(COBAR_SDC)
set_propagated_clock [all_clocks]

# The flow constraints give the register files' clock pins their 40 ps setup
# margin as a setup uncertainty on those pins. OpenSTA then takes the pins'
# own uncertainty for hold as well, which the constraints leave at zero, in
# place of the clocks' 8 ps that sign-off's modes apply. In run 36 the ECO
# read +7.0 ps of hold from cl1_req_data[90] into
# u_cq1.u_rf_data1.u_macro/wdata_in[44] at FF, and sign-off -1.1 ps, with
# the same arrival and the 8 ps as the whole difference; four macro inputs
# missed. The ECO repairs hold with those pins' hold uncertainty restored.
# The stages before it repair with the flow constraints as they stand.
if {![info exists macro_clock_pins] || ![llength $macro_clock_pins]} {
    utl::error FLW 991 "the flow constraints named no register-file clock pin"
}
set_clock_uncertainty -hold 8 $macro_clock_pins

if {$round == 1} {
    puts $report "ECO on the routed database, parasitics extracted from it"
    puts $report [format "%-34s %9s %10s %9s %6s %6s" step "setup ps" "TNS ps" "hold ps" slews caps]
}
puts $report "Round $round, $::env(COBAR_ECO_ODB).odb"
figures "routed, extracted"

# A database that meets every target with its own extraction stands as it is.
set met [expr {[sta::worst_slack_scene slow max] >= 0 && [sta::worst_slack_scene fast min] >= 0
               && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$met || !$::env(COBAR_ECO_REPAIR)} {
    puts $report [expr {$met ? "The ECO changed nothing" : "Timed only"}]
    close $report
    exit
}

# -----------------------------------------------------------------------------
# Starting point of every cell and net
# -----------------------------------------------------------------------------
# Nets whose pins are new, moved or resized after the repairs lose their
# wires and are routed again. Everything else keeps its routing.

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc inst_signature {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The size and pin shapes of a master. The threshold-voltage flavours of a
# cell share them, so a cell swapped to another flavour in place keeps its
# wires.
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
}

proc swapped_in_place {before inst} {
    lassign $before master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { return 0 }
    set old [[ord::get_db] findMaster $master]
    return [expr {$old ne "NULL" && [footprint $old] eq [footprint [$inst getMaster]]}]
}

proc routed_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

array set net_before {}
array set inst_before {}
foreach net [routed_nets $block] { set net_before([$net getName]) [net_signature $net] }
foreach inst [$block getInsts] { set inst_before([$inst getName]) [inst_signature $inst] }

# -----------------------------------------------------------------------------
# Slew, capacitance and timing
# -----------------------------------------------------------------------------

repair_design -verbose -slew_margin $slew_margin

# repair_design sizes its buffers on its own estimate of each wire, so it
# leaves nets whose extracted wire is much longer: in run 34, eleven pins on
# four nets at up to 378.4 ps.
# Pins over their slew limit on the parasitics as read
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

# Pins over a slew limit lowered by the margin. The data limit is the
# library's (320 ps); the constraints set only the clock path's.
proc slew_violators_within {limit} {
    set_max_transition $limit [current_design]
    set pins [slew_violators]
    set_max_transition $::slew_limit [current_design]
    return $pins
}

# Centre of a pin in dbu
proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A net that repair_design leaves over the limit on its extracted wire is
# mended in one of two ways. Its driver is sized up in place, to the smallest
# equivalent cell with which every pin of the net passes a limit lowered by
# the margin; or, where no size reaches that, a buffer is put halfway between
# the driver and the centre of the failing loads, and drives every load
# farther from the driver than itself.
#
# Sizing alone was tried first: in a session on run 35's first-round
# database it fixed all eleven pins on their old wires, but once rerouted,
# net16594 (BUFx5 sized to BUFx16f, 8 loads 91 to 196 um along x, 46 fF of
# wire) read 330.6 ps on five pins. Its slew is the wire's: the largest
# driver took it only from 378.4 to 330.6 ps.
set ::slew_limit 320.0
proc repair_slew_extracted {dont_use margin buffer_cell} {
    set dbu $::dbu
    set block [ord::get_db_block]
    set within [expr {$::slew_limit * (1.0 - $margin / 100.0)}]
    set sized {}
    set buffered {}
    set done {}
    foreach pin [slew_violators] {
        set net [get_nets -of_objects [get_pins $pin]]
        set net_name [get_full_name $net]
        if {[lsearch -exact $done $net_name] >= 0} continue
        lappend done $net_name
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        set cell [get_lib_cells -of_objects $inst]
        set area [get_property $cell area]
        set failing {}
        foreach other [slew_violators] {
            if {[get_full_name [get_nets -of_objects [get_pins $other]]] eq $net_name} { lappend failing $other }
        }
        set candidates {}
        foreach candidate [sta::find_equiv_cells $cell] {
            set name [$candidate name]
            set barred [string match CK* $name]
            foreach pattern $dont_use { if {[string match $pattern $name]} { set barred 1 } }
            if {$barred || [get_property $candidate area] <= $area} continue
            lappend candidates [list [get_property $candidate area] $candidate]
        }
        set fixed 0
        foreach candidate [lsort -real -index 0 $candidates] {
            replace_cell $inst [lindex $candidate 1]
            set left 0
            foreach other [slew_violators_within $within] {
                if {[get_full_name [get_nets -of_objects [get_pins $other]]] eq $net_name} { set left 1 }
            }
            if {!$left} { set fixed 1; break }
        }
        if {$fixed} {
            lappend sized "[get_full_name $inst] [get_full_name [get_lib_cells -of_objects $inst]]"
            continue
        }
        replace_cell $inst $cell

        # Buffer halfway to the failing loads
        set db_net [$block findNet $net_name]
        set driver_xy {}
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_xy [pin_xy $iterm]
            } else {
                lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_xy $iterm]]
            }
        }
        if {![llength $driver_xy] || ![llength $failing]} continue
        set sx 0
        set sy 0
        set n 0
        foreach load $loads {
            if {[lsearch -exact $failing [lindex $load 0]] < 0} continue
            lassign [lindex $load 1] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
        if {!$n} {
            utl::warn FLW 992 "slew repair: no load of $net_name matches its failing pins $failing"
            continue
        }
        lassign $driver_xy dx dy
        set bx [expr {($dx + $sx / double($n)) / 2.0}]
        set by [expr {($dy + $sy / double($n)) / 2.0}]
        set reach [distance $driver_xy [list $bx $by]]
        set far {}
        foreach load $loads {
            if {[distance $driver_xy [lindex $load 1]] > $reach} { lappend far [lindex $load 0] }
        }
        if {![llength $far]} continue
        set name slew_buffer_r${::round}_[llength $buffered]
        insert_buffer -net $net_name -buffer_cell $buffer_cell -load_pins [get_pins $far] \
            -location [list [expr {$bx / $dbu}] [expr {$by / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        lappend buffered [format "%s %s at (%.1f, %.1f) um, %d of %d loads, %d failing" $net_name $name \
            [expr {$bx / $dbu}] [expr {$by / $dbu}] [llength $far] [llength $loads] $n]
    }
    return [list $sized $buffered]
}

lassign [repair_slew_extracted $::env(DONT_USE_CELLS) 10 BUFx4f_ASAP7_75t_R] sized buffered
puts $report "Drivers sized up for slew on their extracted wires, to 10% under the limit: [llength $sized]"
foreach line $sized { puts $report "    $line" }
puts $report "Nets buffered for slew where no size reached that: [llength $buffered]"
foreach line $buffered { puts $report "    $line" }
figures "slew and capacitance repaired"

# The flow constraints already give every macro path its 40 ps margin.
repair_timing -setup -setup_margin $setup_margin -verbose
figures "setup repaired"

# What repair_timing leaves: long single-load wires on the failing paths,
# then a later clock for port captures (flow/eco_paths.tcl).
source flow/eco_paths.tcl
set wires [buffer_long_wires $setup_margin 20 100 BUFx4f_ASAP7_75t_L]
puts $report "Long single-load wires buffered on paths under the margin: [llength $wires]"
foreach line $wires { puts $report "    $line" }
figures "long wires buffered"
set delays [delay_port_captures $setup_margin 20 BUFx2_ASAP7_75t_L]
puts $report "Port capture registers clocked later: [llength $delays] entries"
foreach line $delays { puts $report "    $line" }
figures "port captures delayed"

repair_timing -hold -hold_margin $hold_margin -verbose
figures "hold repaired"

# -----------------------------------------------------------------------------
# Legalize the changes only
# -----------------------------------------------------------------------------
# Cells that kept their master and place, or were swapped in place to a cell
# of the same footprint, are locked, so that only new and resized cells move.

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists inst_before($name)] && ($inst_before($name) eq [inst_signature $inst]
            || [swapped_in_place $inst_before($name) $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# -----------------------------------------------------------------------------
# Reroute what changed
# -----------------------------------------------------------------------------

# Nets of new, moved or resized cells, nets whose pins changed and the nets
# taken up beside them are routed again. Nets with a new pin, a pin of a new
# or moved cell, or no guides are planned again (replan); the others keep
# the guides of the flow's global route, also where a cell on them was only
# swapped in place.
#
# A cell swapped in place to a cell of the same footprint keeps its wires.
# In the trials of run 32 the router gave the nets of such cells new
# topologies: the worst path after the ECO ran through net14601 (40 loads),
# which was taken up only because one of its loads had changed flavour, and
# whose far load's input slew grew to 190.7 ps.
set changed_insts 0
set swapped 0
set changed {}
array set reroute {}
array set replan {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists inst_before($name)] && $inst_before($name) eq [inst_signature $inst]} continue
    incr changed_insts
    if {[info exists inst_before($name)] && [swapped_in_place $inst_before($name) $inst]} {
        incr swapped
        continue
    }
    lappend changed $inst
    set moved [expr {![info exists inst_before($name)]
                     || [lrange $inst_before($name) 1 2] ne [lrange [inst_signature $inst] 1 2]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set reroute([$net getName]) $net
            if {$moved} { set replan([$net getName]) 1 }
        }
    }
}

# The signal nets of the cells within 2 um of a changed cell, in its row and
# the rows above and below, are routed again with it, so that no kept wire
# crowds a new pin. In run 27 the router, routing the changed nets alone,
# still stopped with DRT-1231 at a pin of an untouched net away from every
# change.
set halo [expr {round(2.0 * $dbu)}]
array set by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend by_row([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
array set beside {}
foreach inst $changed {
    set box [$inst getBBox]
    foreach row [list [expr {[$box yMin] - [$box getDY]}] [$box yMin] [expr {[$box yMin] + [$box getDY]}]] {
        if {![info exists by_row($row)]} continue
        foreach cell $by_row($row) {
            lassign $cell x0 x1 other
            if {$x1 < [$box xMin] - $halo || $x0 > [$box xMax] + $halo || $other eq $inst} continue
            set beside([$other getName]) 1
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set reroute([$net getName]) $net
            }
        }
    }
}
foreach net [routed_nets $block] {
    set name [$net getName]
    if {![info exists net_before($name)] || $net_before($name) ne [net_signature $net]} {
        set reroute($name) $net
        set replan($name) 1
    }
}

# The router reads a wire that it had ended at a pin with a patch shorter
# than 36 nm, with an extension of its own, as a pin without access point
# (DRT-1231), and stops. Run 27's routed database held 50 such nets,
# among them both nets at which the ECO's router stopped
# (u_bank2.entry_owner[37]/SE and u_bank0.be[186]/D, runs/28_eco_patches.rst),
# and none of the 36,903 pins reached on M2 without such a patch stopped it.
# Those nets are routed again with the changes.
proc patch_nets {block} {
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set previous {}
        set found 0
        while {!$found} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                set extended 0
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
                set extended 1
            } else {
                set previous {}
                continue
            }
            if {[llength $previous]} {
                lassign $previous x0 y0 extended0
                lassign $point x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$length > 0 && $length < 36 && ($extended || $extended0)} { set found 1 }
            }
            set previous [list {*}$point $extended]
        }
        if {$found} { lappend nets $net }
    }
    return $nets
}
# Clock nets keep their wires, so that the tree's arrivals stay as extracted.
set patched 0
foreach net [patch_nets $block] {
    if {[$net getSigType] eq "CLOCK"} continue
    if {![info exists reroute([$net getName])]} {
        set reroute([$net getName]) $net
        incr patched
    }
}
# Length of a net's wire in dbu, summed over its segments
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } else {
            if {$op != $odb::dbWireDecoder_VIA && $op != $odb::dbWireDecoder_TECH_VIA} { set previous {} }
            continue
        }
        if {[llength $previous]} {
            incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
    }
    return $length
}
set destroyed 0
set clock_nets 0
array set wire_before {}
foreach name [array names reroute] {
    set net $reroute($name)
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_before($name) [expr {[wire_length $wire] / double($dbu)}]
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts $report ""
puts $report "Cells new, moved or resized: $changed_insts, $swapped of them swapped in place, with [array size beside] cells beside the others"
puts $report "Nets rerouted: [array size reroute] ($destroyed had wires), $patched of them for their short patches at a pin, $clock_nets of them clock nets"

# With nothing changed the routed database stands as it is.
if {!$changed_insts && [array size reroute] == $patched} {
    puts $report "The ECO changed nothing"
    close $report
    exit
}

# Global routing plans only the nets in replan. The others keep the guides
# that the flow's global route gave them. In run 31 the ECO planned every
# net without a wire again (3,729), and the worst path then ran through such
# a net, untouched by the repairs, that was planned at about 387 um, mostly
# on M2 and M3, where it had been routed at 119.3 um, mostly on M6
# (runs/31_eco_route.rst).
#
# The kept wires take their tracks out of the global router's capacity
# (its resources on M6 fell from 741,040 to 408,474 in run 29's ECO), and the
# flow's layer adjustments would take their share again from what is left,
# down to routing cells of no capacity where run 29's global route had
# filled a layer. The reserve that the adjustments keep for the detailed
# router is spent in the kept wires, so the ECO plans on the free tracks
# without adjustment. Incremental global routing through the repairs
# stopped with GRT-0703 on a resized cell (run 27).
source flow/global_route.tcl
foreach layer {M2 M3 M4 M5 M6 M7} { set_global_routing_layer_adjustment $layer 0 }
#
# In the first trial of this form (run 32, trial 2) every net of a changed
# cell was planned again (241 nets), among them net14601 (40 loads), whose
# guides moved from M4 to M2 (M2 55.9 um, M4 2.3 um, against 22.8 and
# 32.5 um); the path through it lost 19.6 ps once routed.
set planned_nets {}
set kept_guides 0
foreach name [array names reroute] {
    if {[info exists replan($name)] || ![llength [$reroute($name) getGuides]]} {
        lappend planned_nets $name
    } else {
        incr kept_guides
    }
}
puts $report "Nets planned by global routing: [llength $planned_nets]; nets routed on the flow's guides: $kept_guides"
pin_access
# An empty list would let the router plan every net without a wire.
if {[llength $planned_nets]} {
    set_nets_to_route [lsort $planned_nets]
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_r$round.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# A net planned much longer than the wire it had is a detour: count them.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set dx [$box dx]
        set dy [$box dy]
        set length [expr {$length + max($dx, $dy) - min($dx, $dy)}]
    }
    return $length
}
set detours {}
foreach name [array names wire_before] {
    set planned [expr {[guide_length $reroute($name)] / double($dbu)}]
    if {$planned > 1.5 * $wire_before($name) + 10} {
        lappend detours [list $name $wire_before($name) $planned]
    }
}
puts $report "Rerouted nets planned over 1.5 times their former wire and 10 um: [llength $detours]"
foreach detour [lrange [lsort -real -decreasing -index 2 $detours] 0 9] {
    lassign $detour name before planned
    puts $report [format "    %-28s wire %7.1f um, planned %7.1f um" $name $before $planned]
}

# Detailed routing runs in a session of its own (flow/eco_route.tcl): with
# the extracted parasitics still loaded, the router outgrew the machine's
# memory.
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt_r$round.odb
