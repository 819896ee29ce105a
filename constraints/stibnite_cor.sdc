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
    error "stibnite_cor.sdc: unknown mode '$timing_mode', expected func or shift"
}

# CLOCKS
set core_period [expr {$timing_mode eq "shift" ? 10000.0 : 1018.25}]
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# CASE ANALYSIS
if {$case_analysis_on} {
    set test_value [expr {$timing_mode eq "shift" ? 1 : 0}]
    # Shift holds the scan enable and the test mode at 1, functional operation at 0.
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The top's SRAMs have a typical view only, so they take 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# SAMPLES
set sample_inputs [get_ports {sample_*}]
set_input_delay {*}$core_reference -max 560 $sample_inputs
set_input_delay {*}$core_reference -min 0 $sample_inputs

# RESULTS
set_input_delay {*}$core_reference -max 460 [get_ports result_ready]
set_input_delay {*}$core_reference -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_reference -max 460 $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

# RING
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# SCAN
# A chain shifts on one clock, and the ring's registers form chains of their own. Each scan port
# is timed on the clock of the chain behind it, found from the registers it meets.
set ring_registers {}
foreach register [all_registers -clock ring_clk -cells] {
    dict set ring_registers [get_full_name $register] 1
}
set scan_budget [expr {$timing_mode eq "shift" ? 4000 : 460}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set chain_pins [get_fanout -from $port -endpoints_only -flat]
        set delay_command set_input_delay
    } else {
        set chain_pins [get_fanin -to $port -startpoints_only -flat]
        set delay_command set_output_delay
    }
    set reference $core_reference
    set budget $scan_budget
    foreach cell [get_cells -quiet -of_objects $chain_pins] {
        if {[dict exists $ring_registers [get_full_name $cell]]} {
            set reference $ring_reference
            set budget 4000
        }
    }
    $delay_command {*}$reference -max $budget $port
    $delay_command {*}$reference -min 0 $port
}
if {$timing_mode eq "shift"} {
    set_input_delay {*}$core_reference -max 4000 [get_ports scan_en]
    set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# RESETS
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set reset_bound [expr {$timing_mode eq "shift" ? 6000 : 1018.25}]
# Both resets are asynchronous and meet only the first stages of their synchronizers in func, so a
# bound of one core cycle replaces the clocked check. In shift, test_mode bypasses the
# synchronizers and the pins drive the resets directly, within what the scan inputs leave.
set_max_delay -ignore_clock_latency $reset_bound -from $reset_inputs
# No hold check on an asynchronous input, since the synchronizer takes any arrival.
set_false_path -hold -from $reset_inputs

# TEST CONTROLS IN THE FLOW
if {!$case_analysis_on} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay -clock core_clk 0 $test_controls
    # Both are static while the core clock runs at speed, and sign-off holds them by case
    # analysis. They change only in scan test, where the shift clock leaves 6 ns after the
    # 4 ns input budget, so their fan-out trees are bounded to 5 ns and need no gain buffering.
    set_max_delay -ignore_clock_latency 5000 -from $test_controls
    set_false_path -hold -from $test_controls    ;# static, so no hold check
}

# RING TO CORE CROSSINGS
# Every crossing is bounded by one core cycle, which keeps the bits of each Gray pointer within
# one step of each other on both sides and lands each FIFO word before its pointer can be seen.
set crossing_bound 1018.25
set ring_to_core_stages [get_cells -hierarchical {*u_write_sync?stage1* *u_request_sync?stage1*}]
set fifo_storage [get_cells -hierarchical {*u_request_fifo?storage* *u_code_fifo?storage*}]

# The FIFO write pointers and the snapshot request reach the core only through two-stage synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $ring_to_core_stages
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_stages    ;# the synchronizer takes any arrival
# FIFO words are read in the core only after their write pointer has passed the synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_storage -to [get_clocks core_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]    ;# words are stable while read

# CORE TO RING CROSSINGS
set core_to_ring_stages [get_cells -hierarchical {*u_release_sync?stage1* *u_acknowledge_sync?stage1*}]
set status_snapshot [get_cells -hierarchical {*snapshot_core*}]

# The FIFO release pointers and the snapshot acknowledge reach the ring only through two-stage synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $core_to_ring_stages
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_stages    ;# the synchronizer takes any arrival
# The status snapshot holds still from its capture until the ring has seen the acknowledge and copied it.
set_max_delay -ignore_clock_latency $crossing_bound -from $status_snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $status_snapshot -to [get_clocks ring_clk]    ;# the snapshot is stable while copied
