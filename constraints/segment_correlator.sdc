# MODE
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set timing_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set timing_mode $::SIGNOFF_MODE }
if {$timing_mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $timing_mode"
}
set shift [expr {$timing_mode eq "shift"}]

# CLOCKS
# The speed grade sets CORE_PERIOD_NS, as a Tcl or environment variable. The 115 MHz grade leaves it unset.
set functional_period 8.695
if {[info exists ::env(CORE_PERIOD_NS)]} { set functional_period $::env(CORE_PERIOD_NS) }
if {[info exists ::CORE_PERIOD_NS]} { set functional_period $::CORE_PERIOD_NS }
set core_period [expr {$shift ? 40.0 : $functional_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SCAN CONTROL
# Scan enable is static within a mode: low in functional timing, high while chains shift.
set_case_analysis $shift [get_ports scan_en]
# Test mode holds every clock gate open during shift and is low in functional timing.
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

# Every port is registered inside, and the top keeps 60% of the period for its side. Shift keeps the top's 16 ns,
# because a chain starts on a falling-edge flop and so has half a period from scan_in.
set core_clock [at_mean_arrival clk_core]
set_port_budget $core_clock [expr {$shift ? 16.0 : 0.6 * $core_period}] \
    {rst_core_n segment* cell_* row_* param_* fill_* state_* scan_en test_mode scan_in* scan_out*}

# SCAN DATA
# scan_in drives nothing until the chains are stitched, and an exception that matches no path is an error.
set scan_loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets scan_in*]]
if {!$shift && [llength $scan_loads]} {
    # The scan-data setup arc of the kit's scan flops has no condition, so it holds even while scan_en is low.
    # In functional timing scan_in reaches nothing that is captured, and the shift mode times it.
    set_false_path -setup -from [get_ports scan_in*]
}
