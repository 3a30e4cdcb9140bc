# =============================================================================
# route_gap_paths.tcl : worst endpoints of a globally routed or routed database
# =============================================================================
# A report, not a check. With COBAR_GAP_SOURCE=grt it reads 5_1_grt.odb with
# the global routes' parasitics, with routed it reads 5_3_fillcell.odb with
# the SPEF that the ECO's first round extracted from it (COBAR_GAP_SPEF). The
# constraints are read again once the parasitics stand, as the ECO and
# sign-off do. Each endpoint's worst setup path at the slow corner and worst
# hold path at the fast corner go to COBAR_GAP_OUT, one line each. Run it
# through the stock flow's loader:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
#       FLOW_VARIANT=VARIANT run RUN_SCRIPT=scripts/route_gap_paths.tcl

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(COBAR_GAP_SOURCE)
if {$source eq "grt"} {
    load_design 5_1_grt.odb 5_1_grt.sdc
    if {[info exists ::env(COBAR_GAP_RC)]} { source $::env(COBAR_GAP_RC) }
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} elseif {$source eq "routed"} {
    load_design 5_3_fillcell.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set spef $::env(RESULTS_DIR)/$::env(COBAR_GAP_SPEF)
    if {![file exists $spef]} { error "no extracted parasitics in $spef" }
    foreach corner [sta::scenes] { read_spef -corner $corner $spef }
} else {
    error "COBAR_GAP_SOURCE must be grt or routed"
}
set ::clock_tree_built 1
source $::env(COBAR_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc pin_kind {pin} {
    if {[sta::Pin_is_top_level_port $pin]} { return port }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return macro }
    return cell
}

proc write_paths {out check corner limit} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    foreach end $ends {
        set pins [[$end path] pins]
        set end_pin [lindex $pins 0]

        # The list runs from the endpoint back through the launching clock
        # path. The startpoint is the nearest register clock pin or data port.
        set start 0
        foreach pin $pins {
            if {[sta::Pin_is_top_level_port $pin]} {
                if {[get_full_name $pin] ni {clk axi_clk}} break
            } elseif {[get_property $pin is_register_clock]} {
                break
            }
            incr start
        }
        set start_pin [lindex $pins $start]
        set buffers 0
        set cells 0
        foreach pin [lrange $pins 0 $start] {
            if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
            incr cells
            set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            if {[regexp {^(BUF|HB)} $master]} { incr buffers }
        }
        puts $out [format "%s\t%s\t%s\t%.2f\t%s\t%s\t%d\t%d\t%.2f" $check [get_full_name $end_pin] [get_full_name $start_pin] \
            [expr {[$end slack] * 1e12}] [pin_kind $start_pin] [pin_kind $end_pin] $cells $buffers \
            [expr {[$end data_arrival_time] * 1e12}]]
    }
    return [llength $ends]
}

set out [open $::env(COBAR_GAP_OUT) w]
puts $out "check\tendpoint\tstartpoint\tslack_ps\tstart_kind\tend_kind\tcells\tbuffers\tarrival_ps"
set setup [write_paths $out setup slow 60]
set hold  [write_paths $out hold fast 30]
close $out
puts "route_gap_paths: $source, $setup setup endpoints under 60 ps, $hold hold endpoints under 30 ps"
