# =============================================================================
# check_faults.tcl : damaged databases for the sign-off check self-test
# =============================================================================
# Run by checks.mk in openroad with COBAR_ODB, COBAR_FAULT (slvt or clock) and
# COBAR_DAMAGED in the environment.

read_db $::env(COBAR_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

switch $::env(COBAR_FAULT) {
    slvt {
        # Every third standard cell becomes its SLVT twin, a third of the
        # cells against a limit of a quarter.
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set index 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base]} continue
            if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
            if {[incr index] % 3} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} { error "no SLVT twin of $name" }
            $inst swapMaster $twin
            incr swapped
        }
        puts "check_faults: $swapped cells swapped to SLVT"
    }
    clock {
        # The first flop by name loses its clock.
        set flops {}
        foreach inst [$block getInsts] {
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            lappend flops [$inst getName]
        }
        set victim [lindex [lsort $flops] 0]
        set pin [[$block findInst $victim] findITerm CLK]
        $pin disconnect
        $pin connect [odb::dbNet_create $block check_fault_open_clock]
        puts "check_faults: clock pin of [string map {\\ {}} $victim] left open"
    }
    default {
        error "COBAR_FAULT is '$::env(COBAR_FAULT)', not slvt or clock"
    }
}

write_db $::env(COBAR_DAMAGED)
