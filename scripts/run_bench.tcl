#!/usr/bin/env tclsh
# ===========================================================================
# run_bench.tcl : build the testbench once and run every listed run
# ===========================================================================
#
# Usage: tclsh scripts/run_bench.tcl ?-threads N? ?-only NAME? ?-extra FILE ...?
#                                    ?-run PLUSARGS ...? ?-depth D?

package require json

set threads 4
set only    ""
set extra   {}
set runs    {}
set depth   ""
set index   0
while {$index < [llength $argv]} {
    set option [lindex $argv $index]
    set value  [lindex $argv [expr {$index + 1}]]
    switch -- $option {
        -threads { set threads $value }
        -only    { set only $value }
        -extra   { lappend extra $value }
        -run     { lappend runs $value }
        -depth   { set depth $value }
        default  { puts stderr "run_bench: unknown option $option"; exit 2 }
    }
    incr index 2
}

# ---------------------------------------------------------------------------
# Design description
# ---------------------------------------------------------------------------
set handle [open design.json r]
set design [json::json2dict [read $handle]]
close $handle

set bench    [dict get $design bench]
set period   [dict get [lindex [dict get $design clocks] 0] period_ns]
set models   [lsort [glob -nocomplain tb/models/*.sv]]
set sources  [concat [dict get $design files] $models $extra [dict get $bench files]]
set folder   build/bench
file mkdir $folder

# Another BANK_DEPTH builds from a copy of the top with that default, in a
# folder of its own, because the bench instantiates the top without
# parameters.
if {$depth ne ""} {
    set folder build/bench_depth$depth
    file mkdir $folder
    set top [lsearch -inline [dict get $design files] *rtl/cobar_mob.sv]
    set handle [open $top r]
    set text [read $handle]
    close $handle
    set count [regsub {parameter int BANK_DEPTH = [0-9]+} $text "parameter int BANK_DEPTH = $depth" text]
    if {$count != 1} {
        puts stderr "run_bench: no BANK_DEPTH default in $top"
        exit 2
    }
    set handle [open $folder/cobar_mob.sv w]
    puts -nonewline $handle $text
    close $handle
    set sources [lreplace $sources [lsearch $sources $top] [lsearch $sources $top] $folder/cobar_mob.sv]
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
set command [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale [dict get $bench timescale] --top-module [dict get $bench top] \
    -j $threads --build-jobs $threads -Mdir $folder/obj -o bench {*}$sources]
puts "run_bench: building [dict get $bench top] from [llength $sources] files"
if {[catch {exec {*}$command >& $folder/build.log} message]} {
    puts "run_bench: build failed, see $folder/build.log"
    puts [exec tail -n 30 $folder/build.log]
    puts "0 passed, 1 failed"
    exit 1
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# -run replaces the listed runs, for cases kept outside them
if {[llength $runs] == 0} {
    set runs [dict get $bench plusargs]
}
set passed 0
set failed 0
foreach plusargs $runs {
    set name [string map {"+" "" " " ","} $plusargs]
    if {$only ne "" && ![string match *$only* $name]} {
        continue
    }
    set log   $folder/[string map {= _ , _} $name].log
    set start [clock milliseconds]
    set status [catch {exec timeout 120 $folder/obj/bench {*}$plusargs +period_ns=$period >& $log} result options]
    set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
    set handle [open $log r]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    # Verilator closes with its own report lines after $finish
    set verdicts [lsearch -all -inline -not -regexp $lines {^(FIGURE |- (Verilator|S i m|.*: Verilog )|\s*$)}]
    set last [string trim [lindex $verdicts end]]
    set bad [lsearch -regexp $lines {BENCH FAIL|%Error|\$error|Assertion failed}]
    if {$status == 0 && $last eq "BENCH PASS" && $bad < 0} {
        incr passed
        set verdict PASS
        set message ""
    } else {
        incr failed
        set verdict FAIL
        if {$status && [lindex [dict get $options -errorcode] 2] == 124} {
            set message "timed out after 120 s"
        } elseif {$bad >= 0} {
            set message [string trim [lindex $lines $bad]]
        } elseif {$last ne ""} {
            set message "ends with: $last"
        } else {
            set message "no output"
        }
    }
    foreach line [lsearch -all -inline -regexp $lines {^FIGURE }] {
        puts "  $name: $line"
    }
    puts [string trimright [format "%-4s %-60s %6s s  %s" $verdict $name $seconds $message]]
}
if {$passed + $failed == 0} {
    puts "run_bench: no run matches"
    incr failed
}
puts "$passed passed, $failed failed"
if {$failed > 0} {
    puts "run_bench: logs in $folder"
}
exit [expr {$failed > 0}]
