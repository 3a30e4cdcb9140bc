# =============================================================================
# check_slvt.tcl : SLVT share of the standard cells
# =============================================================================
# Run by checks.mk in openroad with COBAR_ODB in the environment.

set limit 25.0
set odb   [lindex [array get ::env COBAR_ODB] 1]

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL  $message"
}

if {[catch {

    if {$odb eq ""} { error "COBAR_ODB names no database" }
    if {![file exists $odb]} { error "database $odb is missing" }
    read_db $odb
    set block [ord::get_db_block]

    # -------------------------------------------------------------------------
    # Count by threshold voltage
    # -------------------------------------------------------------------------
    # Fill, decap and tap cells are CORE SPACER and CORE WELLTAP in the kit's
    # LEF. They are physical only and not counted.

    array set count {R 0 L 0 SL 0 SRAM 0}
    array set masters {}
    set physical 0
    set unknown  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {[string match BLOCK* $type]} continue
        if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            incr physical
            continue
        }
        if {![string match CORE* $type]} {
            fail "[$inst getName] is a $type cell ([$master getName]), neither standard cell nor macro"
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
            incr unknown
            if {$unknown <= 5} { fail "[$inst getName] has master [$master getName] of no known threshold voltage" }
            continue
        }
        incr count($flavour)
        if {$flavour eq "SL"} { incr masters([$master getName]) }
    }
    if {$unknown > 5} { fail "[expr {$unknown - 5}] more cells of no known threshold voltage" }

    set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
    if {$cells == 0} { error "no standard cell in $odb" }
    set share [expr {100.0 * $count(SL) / $cells}]

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------

    puts "Standard cells by threshold voltage ($physical fill, decap and tap cells left out)"
    puts [format "  %-6s %8s %8s" flavour cells share]
    foreach {flavour label} {R RVT L LVT SL SLVT SRAM SRAM} {
        puts [format "  %-6s %8d %7.2f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
    }
    puts [format "  %-6s %8d" total $cells]

    if {$count(SL)} {
        puts "SLVT masters"
        foreach name [lsort [array names masters]] { puts [format "  %-28s %6d" $name $masters($name)] }
    }

    if {$share > $limit} {
        fail [format "SLVT share %.2f%% is over the limit of %.0f%%" $share $limit]
    }

} error]} {
    fail "the check stopped: $error"
}

if {[llength $failures]} {
    puts "SLVT CHECK FAIL: [llength $failures] findings in $odb"
    exit 1
}
puts [format "SLVT CHECK PASS: %.2f%% SLVT (%d of %d cells), limit %.0f%%" $share $count(SL) $cells $limit]
exit 0
