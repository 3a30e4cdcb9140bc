# =============================================================================
# scan_swap.tcl : replace every flop with its scan twin
# =============================================================================
# ASAP7 has no scan_replace support, so each DFFHQN is rebuilt as the SDFH of
# the same drive and flavour, with the same name and nets. Scan enable goes to
# the scan_enable port now. Scan inputs stay open until the chains are stitched.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 930 "scan_enable has no net" }

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[$master isSequential]} { utl::error FLW 931 "[$inst getName]: $master_name has no scan twin" }
        continue
    }

    # nets by pin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates that synthesis added have their test pin tied low.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr rewired
}

# -----------------------------------------------------------------------------
# Flops per clock
# -----------------------------------------------------------------------------

set per_clock {}
foreach clock [all_clocks] {
    set count 0
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        if {[string match SDFH* [get_property $cell ref_name]]} { incr count }
    }
    dict set per_clock [get_name $clock] $count
}
utl::info FLW 932 "swapped $swapped flops to scan flops, joined $rewired clock gates to scan_enable; per clock: $per_clock"
