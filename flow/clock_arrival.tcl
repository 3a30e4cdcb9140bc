# =============================================================================
# clock_arrival.tcl : latest rising clock arrival at a pin
# =============================================================================
# Shared by the tree's finishing hook and the global-route report.

# Latest rising clock arrival at a pin in ps, over clocks and corners. The
# caller brings the timing up to date first.
proc clock_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}
