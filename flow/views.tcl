source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set views_dir $::env(CLUSTER_VIEWS)

# The views come from the placed cluster in one corner, with its own SDC minus the clock driver.
set_thread_count $num_threads
read_db $build_dir/detail_place.odb
read_timing $corner
set_flow_constraints
estimate_parasitics -placement

write_timing_model -library_name cor_cluster_$corner -cell_name cor_cluster $views_dir/cor_cluster_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/cor_cluster.lef
}
