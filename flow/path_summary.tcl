# =============================================================================
# path_summary.tcl : worst setup path of each failing register group
# =============================================================================
# Endpoints are grouped by register name without bit indices, and each group
# is listed once with its worst path: start, end, logic levels and slack.
# The list goes to 3_place_paths.rpt in the reports folder.

proc register_group {pin_name} {
    regsub {/[A-Za-z_0-9]+$} $pin_name {} name
    regsub -all {\\?\[\d+\\?\]} $name {[*]} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}

set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set path   [$path_end path]
    set pins   [$path pins]
    set end    [get_full_name [lindex $pins 0]]
    set group  [register_group $end]
    if {[dict exists $groups $group]} {
        dict with groups $group { incr endpoints }
        continue
    }
    set levels 0
    foreach pin $pins {
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} { incr levels }
    }
    # The pins run from the end back to the clock port, so the start is the
    # launching register's clock pin or else the input port.
    set start [get_full_name [lindex $pins end]]
    foreach pin [lrange [lreverse $pins] 0 1] {
        if {[string match */CLK [get_full_name $pin]]} { set start [get_full_name $pin] }
    }
    dict set groups $group [dict create slack [$path_end slack] endpoints 1 levels [expr {$levels - 1}] \
        start [register_group $start]]
}

set summary [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
puts $summary [format "%-9s %-6s %-6s  %-48s %s" "slack ps" "ends" "levels" "start" "end group"]
dict for {group data} $groups {
    puts $summary [format "%9.1f %6d %6d  %-48s %s" [sta::time_sta_ui [dict get $data slack]] \
                       [dict get $data endpoints] [dict get $data levels] [dict get $data start] $group]
}
close $summary
