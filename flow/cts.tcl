source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
open_late_stage detail_place 0
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far from the registers they
# talk to, so their clock pins leave the net now and join the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $pdn_sram_masters} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
set hard_clock_pins {}
if {[info procs detach_block_clocks] ne ""} {
    set hard_clock_pins [detach_block_clocks]
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
    -dont_use_dummy_load

# SKEW
# Port budgets follow the built tree, so the constraints are read again from here on.
set ::clock_tree_built 1
set_flow_constraints
set_propagated_clock [all_clocks]
trim_clock_skew $core_clock $cts_trim_rounds $cts_trim_window_ps $cts_trim_buffer
estimate_parasitics -placement
hang_sram_clocks $core_clock $sram_clock_pins $cts_sram_advance_ps $cts_sram_buffer
if {[llength $hard_clock_pins] > 0} {
    build_block_trunk $hard_clock_pins
}
detailed_placement

# REPAIR
# The reference register for the port budgets is chosen again on the finished tree.
set_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $place_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
close_late_stage cts
