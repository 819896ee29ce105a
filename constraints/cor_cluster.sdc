# MODE
# Sign-off names the mode in SIGNOFF_MODE and then holds the test inputs by case analysis. The
# flow reads this file without it, in func timing with scan_en and test_mode free, so that the
# shift paths get hold repair.
set timing_mode func
set case_analysis_on 0
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
    set case_analysis_on 1
}
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
    set case_analysis_on 1
}
if {$timing_mode ni {func shift}} {
    error "cor_cluster.sdc: unknown mode '$timing_mode', expected func or shift"
}

# CORE CLOCK
set core_period [expr {$timing_mode eq "shift" ? 10000.0 : 1018.25}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CASE ANALYSIS
# The cluster has no synchronizer for test_mode to bypass, so the port may reach no cell. It is
# held, and bounded in the flow, only where it does, since a constraint on it would otherwise
# match nothing.
set test_controls [get_ports scan_en]
if {[llength [get_fanout -from [get_ports test_mode] -flat -endpoints_only]] > 0} {
    set test_controls [get_ports {scan_en test_mode}]
}
if {$case_analysis_on} {
    set test_value [expr {$timing_mode eq "shift" ? 1 : 0}]
    # Shift holds the scan enable and the test mode at 1, functional operation at 0.
    set_case_analysis $test_value $test_controls
}

# DRIVERS AND LOADS
# The cluster's timing views are written without a driver on the clock port, because the view
# would count its delay into every arc and the top already drives that pin with its own tree.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The context banks have a typical view only, so they take 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# SPINE INPUTS
set spine_inputs [get_ports {rst_n smp_* code_* issue_* test_mode}]
set_input_delay {*}$core_reference -max 450 $spine_inputs
set_input_delay {*}$core_reference -min 70 $spine_inputs

# RETURN PORT
# Outputs leave at most 300 ps after the mean clock arrival, and not before 20 ps after it.
set return_outputs [get_ports {ret_*}]
set_output_delay {*}$core_reference -max [expr {$core_period - 300}] $return_outputs
set_output_delay {*}$core_reference -min -20 $return_outputs

# SCAN
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_reference -max 5000 [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$core_reference -min 70 [get_ports {scan_en scan_in[*]}]
    set_output_delay {*}$core_reference -max 5000 $scan_outputs
    set_output_delay {*}$core_reference -min -20 $scan_outputs
} else {
    set_input_delay {*}$core_reference -max 450 $scan_inputs
    set_input_delay {*}$core_reference -min 70 $scan_inputs
    set_output_delay {*}$core_reference -max [expr {$core_period - 300}] $scan_outputs
    set_output_delay {*}$core_reference -min -20 $scan_outputs
}

# TEST CONTROLS IN THE FLOW
if {!$case_analysis_on} {
    set_input_delay -clock core_clk 0 [get_ports scan_en]
    # Both are static while the core clock runs at speed, and sign-off holds them by case
    # analysis. They change only in scan test, where the shift clock leaves 6 ns after the
    # 4 ns input budget, so their fan-out trees are bounded to 5 ns and need no gain buffering.
    set_max_delay -ignore_clock_latency 5000 -from $test_controls
    set_false_path -hold -from $test_controls    ;# static, so no hold check
}
