source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set views_dir $::env(CLUSTER_VIEWS)

# The views come from the cluster in one corner, with its own SDC minus the clock driver: from
# the placed database with ideal clocks, the globally routed one with estimated wires, or the
# final one with the final stage's extraction. Extraction alone leaves the timer without wires,
# so the SPEF is read back, and before the constraints, whose port budgets count from the clock
# arrival.
set source $::env(VIEW_SOURCE)
set_thread_count $num_threads
read_db $build_dir/$source.odb
read_timing $corner
set ::clock_tree_built [expr {$source ne "detail_place"}]
if {$source eq "final"} {
    read_spef $build_dir/final.spef
}
set_flow_constraints
switch $source {
    detail_place {
        estimate_parasitics -placement
    }
    global_route {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    final {
        set_propagated_clock [all_clocks]
    }
    default {
        error "views: unknown source $source"
    }
}
report_parasitic_annotation

write_timing_model -library_name cor_cluster_$corner -cell_name cor_cluster $views_dir/cor_cluster_$corner.lib

# The top's trunk delivers the cluster pins this much ahead of its own registers.
set channel [open $views_dir/cor_cluster_latency_$corner.txt w]
puts $channel [format %.1f [mean_clock_arrival core_clk]]
close $channel

# The placed database's obstructions stop at the core, but the router later uses the margins
# round it, and the top then routed over the cluster's wires there (run e's LVS shorts). Every
# metal layer's obstruction therefore covers the whole die; the pins at the edge stay reachable,
# as they did inside the old obstruction.
proc cover_die_with_obstructions {lef} {
    set die [[ord::get_db_block] getDieArea]
    set box [format "RECT  %.3f %.3f %.3f %.3f ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set result {}
    set in_obstruction 0
    set metal 0
    set covered 0
    foreach line $lines {
        set word [lindex $line 0]
        if {$word eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $word eq "END"} {
            set in_obstruction 0
        } elseif {$in_obstruction && $word eq "LAYER"} {
            set metal [regexp {^M[0-9]+$} [lindex $line 1]]
            if {$metal} {
                lappend result $line "     $box"
                incr covered
                continue
            }
        } elseif {$in_obstruction && $metal && $word eq "RECT"} {
            continue
        }
        lappend result $line
    }
    if {$covered == 0} {
        error "views: no metal obstruction in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $result \n]
    close $channel
}

# The abstract comes from the placed database alone. Repair adds SLVT cells later, whose implant
# layers would change the obstructions of an abstract that the top's database already holds.
if {$corner eq "ss" && $source eq "detail_place"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/cor_cluster.lef
    cover_die_with_obstructions $views_dir/cor_cluster.lef
}
