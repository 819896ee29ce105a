source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] keepout.tcl]
open_late_stage cts

# GLOBAL ROUTE
set_routing_layers -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment
set keepouts [add_sram_pin_keepouts]
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $place_max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_timing.rpt

global_connect
remove_sram_pin_keepouts $keepouts
estimate_parasitics -global_routing
close_late_stage global_route
