source [file join [file dirname [info script]] common.tcl]
open_stage scan

# GLOBAL PLACEMENT
set placement_args [list -routability_driven -density $place_density]
if {$place_timing_driven} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# PORT BUFFERS
# Every switching port gets a buffer of its own; buffer_ports leaves clock ports to the tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $buffer_master

# REPAIR
set repair_args {}
if {$place_buffer_gain > 0} {
    lappend repair_args -buffer_gain $place_buffer_gain
}
repair_design {*}$repair_args
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -max_utilization $place_max_utilization

global_connect
estimate_parasitics -placement
close_stage global_place
