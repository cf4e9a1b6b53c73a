# MODE
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set timing_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set timing_mode $::SIGNOFF_MODE }
if {$timing_mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $timing_mode"
}
set shift [expr {$timing_mode eq "shift"}]

# CLOCKS
# clk_cfg is clk_core divided by two outside the block with rising edges aligned, so the two are timed together.
# The speed grade sets CORE_PERIOD_NS, as a Tcl or environment variable, and clk_cfg follows it at twice the period.
# The 115 MHz grade leaves it unset.
set functional_period 8.695
if {[info exists ::env(CORE_PERIOD_NS)]} { set functional_period $::env(CORE_PERIOD_NS) }
if {[info exists ::CORE_PERIOD_NS]} { set functional_period $::CORE_PERIOD_NS }
set core_period [expr {$shift ? 40.0 : $functional_period}]
set cfg_period [expr {$shift ? 40.0 : 2 * $functional_period}]
set det_period [expr {$shift ? 40.0 : 12.5}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
create_clock -name clk_det -period $det_period [get_ports clk_det]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SCAN CONTROL
# Scan enable is static within a mode: low in functional timing, high while chains shift.
set_case_analysis $shift [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizers during shift, and is low in functional
# timing.
set_case_analysis $shift [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc set_port_budget {reference delay patterns} {
    get_ports $patterns ;# warns of a pattern that matches nothing
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0.0 $outputs
    }
}

# Chains 0 to 15 pass through the partitions on clk_core. The top's own chains follow in the order of the clock names:
# 16 on clk_cfg, 17 to 22 on clk_core and 23 on clk_det.
set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
    if {$chain != 16} {
        lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set cfg_chains {scan_in[16] scan_out[16]}
set det_chains {scan_in[23] scan_out[23]}

# clk_core: memory controller, scan converter, scan
set core_clock [at_mean_arrival clk_core]
set_port_budget $core_clock [expr {$shift ? 16.0 : 3.5}] {fill_* wb_*}
set_port_budget $core_clock [expr {$shift ? 16.0 : 4.35}] {conv_*}
set_port_budget $core_clock [expr {$shift ? 16.0 : 0.4 * $core_period}] [list scan_en test_mode {*}$core_chains]

# clk_cfg: AXI4-Lite, scan
set cfg_clock [at_mean_arrival clk_cfg]
set_port_budget $cfg_clock [expr {$shift ? 16.0 : 8.7}] {cfg_*}
set_port_budget $cfg_clock [expr {$shift ? 16.0 : 0.4 * $cfg_period}] $cfg_chains

# clk_det: detector stream, scan
set det_clock [at_mean_arrival clk_det]
set_port_budget $det_clock [expr {$shift ? 16.0 : 5.6}] {det_*}
set_port_budget $det_clock [expr {$shift ? 16.0 : 0.4 * $det_period}] $det_chains

# RESETS
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock 0.0 [get_ports rst_cfg_n]
set_input_delay {*}$det_clock 0.0 [get_ports rst_det_n]
set resets [get_ports {rst_core_n rst_cfg_n rst_det_n}]
# The resets assert asynchronously and release through one synchronizer per domain (bypassed in test mode), so the
# path from each pin is bounded like a crossing.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from $resets

# DETECTOR CROSSINGS
# clk_det is asynchronous. Gray pointers, and the row tags they qualify, cross into clk_core through two-flop
# synchronizers. The bound lies under the shortest period on either side, so the bits of a pointer land within one
# capture cycle of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_det] -to [get_clocks {clk_core clk_cfg}]
# The same bound for the read pointer and the flush handshake going back to clk_det.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_det]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_det] -to [get_clocks {clk_core clk_cfg}]
# Nor in the other direction.
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_det]

# SCAN DATA
# scan_in drives nothing until the chains are stitched, and an exception that matches no path is an error.
set scan_loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets scan_in*]]
if {!$shift && [llength $scan_loads]} {
    # The scan-data setup arc of the kit's scan flops has no condition, so it holds even while scan_en is low.
    # In functional timing scan_in reaches nothing that is captured, and the shift mode times it.
    set_false_path -setup -from [get_ports scan_in*]
}
