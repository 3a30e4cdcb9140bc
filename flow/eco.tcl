# =============================================================================
# eco.tcl : timing and slew repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

# The clock tree is left as routed: a buffer added under a tap would move its
# branch a stage later and spread the skew that the tree script balanced.
# Clock slew is fixed in the tree script.

# Margins over the extracted timing, in ps, and over the slew limits, in
# percent. The ECO routes the whole block again from its guides, and in run
# 17 that moved the worst setup path by 24 ps and hold by up to 22 ps (its
# extraction then also lacked the clock-tree nets), and left 14 data pins
# over the slew limit where the repair had met it without margin. In run 19
# the reroute moved the worst setup paths by up to 26 ps (+15.0 ps repaired,
# -4.8 ps at sign-off) and hold at FF by about 10 ps (+15.0 to +4.9 ps), so
# setup is repaired to 30 ps. Routing only the changed nets and their
# neighbours kept the rest fixed but did not converge: on run 19's database
# the router's first pass found 46,265 violations, more than the full
# reroute's 35,855, and a pass took 12 minutes (run 21).
set setup_margin 30
set hold_margin  15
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
set spef $::env(RESULTS_DIR)/5_4_eco_start.spef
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

puts $report "ECO on the routed database, parasitics extracted from it"
puts $report [format "%-34s %9s %10s %9s %6s %6s" step "setup ps" "TNS ps" "hold ps" slews caps]
figures "routed, extracted"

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

proc routed_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

remove_fillers
array set net_before {}
array set inst_before {}
foreach net [routed_nets $block] { set net_before([$net getName]) [net_signature $net] }
foreach inst [$block getInsts] { set inst_before([$inst getName]) [inst_signature $inst] }

# -----------------------------------------------------------------------------
# Slew, capacitance and timing
# -----------------------------------------------------------------------------

repair_design -verbose -slew_margin $slew_margin
figures "slew and capacitance repaired"

# The flow constraints already give every macro path its 40 ps margin.
repair_timing -setup -setup_margin $setup_margin -verbose
figures "setup repaired"

repair_timing -hold -hold_margin $hold_margin -verbose
figures "hold repaired"

# -----------------------------------------------------------------------------
# Legalize the changes only
# -----------------------------------------------------------------------------
# Cells that kept their master and place are locked, so that only new and
# resized cells move.

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists inst_before($name)] && $inst_before($name) eq [inst_signature $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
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

set changed_insts 0
array set reroute {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists inst_before($name)] && $inst_before($name) eq [inst_signature $inst]} continue
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { set reroute([$net getName]) $net }
    }
}
foreach net [routed_nets $block] {
    set name [$net getName]
    if {![info exists net_before($name)] || $net_before($name) ne [net_signature $net]} {
        set reroute($name) $net
    }
}
set destroyed 0
foreach name [array names reroute] {
    set wire [$reroute($name) getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts $report ""
puts $report "Cells new, moved or resized: $changed_insts"
puts $report "Nets rerouted: [array size reroute] ($destroyed had wires)"

# With nothing changed the routed database stands as it is.
if {!$changed_insts && ![array size reroute]} {
    puts $report "The ECO changed nothing"
    close $report
    exit
}

# Global routing, with the flow's layers and capacities, plans the nets that
# lost their wires and leaves routed nets alone. Incremental global routing
# through the repairs stopped with GRT-0703 on a resized cell.
source flow/global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Detailed routing runs in a session of its own (flow/eco_route.tcl): with
# the extracted parasitics still loaded, the router outgrew the machine's
# memory.
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
