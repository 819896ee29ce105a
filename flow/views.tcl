source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set views_dir $::env(CLUSTER_VIEWS)

# The views come from the cluster in one corner, with its own SDC minus the clock driver: from
# the placed database with ideal clocks, the globally routed one with estimated wires, or the
# final one with extracted wires.
set source $::env(VIEW_SOURCE)
set_thread_count $num_threads
read_db $build_dir/$source.odb
read_timing $corner
set ::clock_tree_built [expr {$source ne "detail_place"}]
set_flow_constraints
switch $source {
    detail_place {
        estimate_parasitics -placement
    }
    global_route {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    default {
        set_propagated_clock [all_clocks]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    }
}

write_timing_model -library_name cor_cluster_$corner -cell_name cor_cluster $views_dir/cor_cluster_$corner.lib

# The top's trunk delivers the cluster pins this much ahead of its own registers.
set channel [open $views_dir/cor_cluster_latency_$corner.txt w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel

# The abstract comes from the placed database alone. Repair adds SLVT cells later, whose implant
# layers would change the obstructions of an abstract that the top's database already holds.
if {$corner eq "ss" && $source eq "detail_place"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/cor_cluster.lef
}
