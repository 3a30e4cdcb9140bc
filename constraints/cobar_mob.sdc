# =============================================================================
# cobar_mob.sdc : clocks, port budgets and derates of every mode
# =============================================================================
# Times are in ps and loads in fF. The mode file sets cobar_mode first.

source /opt/signoff/sdc.tcl

if {![info exists cobar_mode] || $cobar_mode ni {func bist shift flow}} {
    error "cobar_mob.sdc: set cobar_mode to func, bist, shift or flow before sourcing"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {$cobar_mode eq "shift"} {
    set clk_period     10000
    set axi_clk_period 10000
} else {
    set clk_period     1111
    set axi_clk_period 2222
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

# axi_clk is clk divided by two outside the block with rising edges aligned,
# so the two clocks stay in one group and every path between them is timed.

set setup_uncertainty 33
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every pin of the clock network, clock pins of registers, gates and macros
# included, stays within 60 ps of transition.
set_max_transition -clock_path 60 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry twice the margin.
# The derate is set on the instances, which write_sdc keeps for later stages.
set register_files [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
if {![llength $register_files]} { error "cobar_mob.sdc: no register-file instance to derate" }
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

switch $cobar_mode {
    func {
        # Functional use holds both test pins low, so scan and BIST paths are not timed.
        set_case_analysis 0 [get_ports scan_enable]
        # The wrappers select the functional macro inputs.
        set_case_analysis 0 [get_ports mbist_mode]
    }
    bist {
        # BIST runs with scan off.
        set_case_analysis 0 [get_ports scan_enable]
        # The wrappers select the BIST controllers, and only their macro paths are timed.
        set_case_analysis 1 [get_ports mbist_mode]
    }
    shift {
        # Scan shift holds every scan flop on its scan input.
        set_case_analysis 1 [get_ports scan_enable]
        # BIST is off while the chains shift.
        set_case_analysis 0 [get_ports mbist_mode]
    }
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Each budget is the delay outside the block, counted from the mean clock
# arrival at the registers. Minimum delays are zero.

set budget(cluster)   445
set budget(cache)     555
set budget(sequencer) 500
set budget(axi)       1100
set budget(test)      500
# The resets gate the handshake outputs in their first cycle, so they must
# come from the core's reset registers beside the southwest corner.
set budget(reset)     150

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

proc port_budget {clock delay inputs outputs} {
    if {![llength $inputs] && ![llength $outputs]} { error "port_budget: no port to constrain" }
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0      $outputs
    }
}

# clusters 0 to 3, west and east edges
port_budget $core_clock $budget(cluster) \
    [get_ports -filter "direction == input"  cl*_*] \
    [get_ports -filter "direction == output" cl*_*]

# data-cache banks 0 to 3, north edge
port_budget $core_clock $budget(cache) \
    [get_ports -filter "direction == input"  dc*_*] \
    [get_ports -filter "direction == output" dc*_*]

# sequencer, south edge
port_budget $core_clock $budget(sequencer) \
    [get_ports -filter "direction == input"  sq_*] \
    [get_ports -filter "direction == output" sq_*]

# AXI4-Lite slave and interrupt on axi_clk
port_budget $axi_clock $budget(axi) \
    [get_ports -filter "direction == input"  s_axi_*] \
    [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]

# test ports on clk, except the scan ports of the last chain, which holds the
# axi_clk flops and is timed on axi_clk
set axi_chain 15
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == $axi_chain} continue
    lappend scan_inputs  "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
port_budget $core_clock $budget(test) \
    [get_ports [concat $scan_inputs scan_enable mbist_mode]] \
    [get_ports $scan_outputs]
port_budget $axi_clock $budget(test) \
    [get_ports "scan_in\[$axi_chain\]"] \
    [get_ports "scan_out\[$axi_chain\]"]

# synchronous resets
port_budget $core_clock $budget(reset) [get_ports rst_n]     {}
port_budget $axi_clock  $budget(reset) [get_ports axi_rst_n] {}

# -----------------------------------------------------------------------------
# Implementation only
# -----------------------------------------------------------------------------

if {$cobar_mode eq "flow"} {
    # scan_enable and mbist_mode are static in every mode (interface
    # specification, section 2.6), the sign-off modes hold them by case
    # analysis, and the testbench asserts that they change only while rst_n is
    # low. No path from them is timed here, so repair spends nothing on paths
    # that sign-off never sees. Their values stay free, so that the scan and
    # BIST paths are still repaired beside the functional ones.
    set_false_path -from [get_ports {scan_enable mbist_mode}]

    # Every path into or out of a register file must keep 40 ps of setup slack
    # (specification, section 6), so every repair before routing works to it.
    # Paths out of a macro get a path delay of the period less the margin,
    # which OpenSTA checks with both clock latencies and the uncertainty.
    # Paths into a macro get the margin as setup uncertainty on its clock
    # pins, because a path delay to a macro input is checked without the
    # capture clock's latency.
    set macro_margin 40
    set_max_delay [expr {$clk_period - $macro_margin}] -from $register_files
    set macro_clock_pins {}
    foreach pin [get_pins -of_objects $register_files -filter "direction == input"] {
        if {[string match *clk [get_property $pin lib_pin_name]]} { lappend macro_clock_pins $pin }
    }
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $macro_margin}] $macro_clock_pins
}
