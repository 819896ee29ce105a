# SESSION ON A ROUTED DATABASE
# Both corners, with the given extraction read for each before the constraints, so that the port
# budgets count from the clock arrival with the wires read, as sign-off chooses them.
proc open_extracted {odb spef} {
    global build_dir num_threads
    set_thread_count $num_threads
    read_db $build_dir/$odb
    read_corners
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/$spef
    }
    set ::clock_tree_built 1
    set_flow_constraints
    set_propagated_clock [all_clocks]
}

# Each corner's worst setup and hold slack, then the design-rule counts.
proc slack_slew_summary {} {
    set lines [corner_slack_lines]
    lappend lines [format "slew violations %d, capacitance violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $lines
}

# MASTERS AND LEGALIZATION
proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that kept their name and master since the snapshot are locked, so that only new and
# resized cells move.
proc legalize_changed {masters_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# PARASITICS OF A ROUTED STAGE
# Extraction runs in a session of its own, since it drops the router's patches from the database
# in hand. Its result is read for each corner, because a session with two corners otherwise
# annotates only the first.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc read_extracted {stage} {
    global build_dir extract_script
    set log $build_dir/${stage}_extract.log
    if {[catch {exec env EXTRACT_STAGE=$stage openroad -no_init -exit $extract_script > $log 2>@1}]} {
        error "extraction of $stage.odb failed, see $log"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/$stage.spef
    }
}

# The constraints are read again once a stage's extraction is in, so that the port budgets count
# from the register nearest the mean arrival with the wires read, as sign-off chooses it. Until
# run q the ECO kept the reference chosen when it opened the database, without wires: 6.2 ps
# after the top's mean at FF and 10.0 at SS.
proc read_routed_timing {stage} {
    read_extracted $stage
    set_flow_constraints
    set_propagated_clock [all_clocks]
}

# WIRES
# The router does not keep a routed database's wires apart from its own. In the ECO, a trial that
# kept the unchanged nets' wires swept the whole block on every pass, and each retry doubled the
# M1 and M2 spacing violations; in the hold patch of run i, such a trial for three changed nets
# left 406 M1 and M2 spacing violations that two passes did not reduce. So every signal net loses
# its wires and is routed again on its guides, which incremental global routing keeps for the
# unchanged nets.
proc clear_signal_wires {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    return $cleared
}

# DETAILED ROUTE
# The stage stops on any routing violation, and on any net of two or more pins left without
# wires: the router leaves a net that has no guides unrouted without reporting a violation (run
# h's first ECO try left 157 new clock leaves and tie nets so).
proc route_and_check {stage} {
    global build_dir
    set block [ord::get_db_block]
    set drc_report $build_dir/${stage}_drc.rpt
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    if {![file exists $drc_report]} {
        error "$stage: the router wrote no violation report"
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$violations > 0} {
        error "$stage: $violations routing violations remain, see $drc_report"
    }
    check_antennas -report_file $build_dir/${stage}_antennas.rpt

    set open_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend open_nets [$net getName]
        }
    }
    if {[llength $open_nets] > 0} {
        error "$stage: [llength $open_nets] nets have no wires after routing: [lrange $open_nets 0 9]"
    }
    return $violations
}
