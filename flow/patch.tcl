source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] keepout.tcl]

# HOLD PATCH
# The trim mends hold by slowing cells, but it cannot slow a path whose data cells are already in
# the slowest flavour (run h: a port path into a scan input, through a hold buffer and the port's
# input buffer, both RVT). Each endpoint still under the hold margin after the trim gets a hold
# buffer ahead of it, beside the capturing pin. The changed nets get new guides, the others keep
# the ECO's, and every signal net is routed again on its guides, as in the ECO (routed.tcl says
# why). With no such endpoint, the trim's database passes through as it is.
set patch_hold_margin 3                  ;# ps, the trim's hold margin
set patch_setup_floor 50                 ;# ps of setup slack that an endpoint needs for a buffer
set patch_buffer BUFx2_ASAP7_75t_R       ;# the cell that the ECO's hold repair uses
set patch_rounds 3
set patch_max_endpoints 40               ;# more than this is a job for the ECO, not a patch

open_extracted trim.odb eco.spef
set block [ord::get_db_block]

set summary_before [slack_slew_summary]

# Endpoints under the margin at either corner, each once, with its worst slack.
proc hold_endpoints {margin} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
                          -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $endpoints $name]} {
            dict set endpoints $name [get_property $path_end slack]
        }
    }
    return $endpoints
}

set inserted {}
set refused {}
set touched_nets {}
set endpoints [hold_endpoints $patch_hold_margin]
if {[dict size $endpoints] > $patch_max_endpoints} {
    error "patch: [dict size $endpoints] hold endpoints under $patch_hold_margin ps, more than a patch should mend"
}

if {[dict size $endpoints] > 0} {
    # Incremental global routing starts before the first edit, so that new nets get guides.
    set_routing_layers -clock M2-$max_routing_layer
    set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment
    set keepouts [add_sram_pin_keepouts]
    global_route -start_incremental

    set masters_before [instance_masters]
    for {set round 0} {$round < $patch_rounds && [dict size $endpoints] > 0} {incr round} {
        set changed 0
        dict for {name slack} $endpoints {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                dict set refused $name "port, left"
                continue
            }
            if {[get_property $pin slack_max] < $patch_setup_floor} {
                dict set refused $name [format "setup slack %.1f ps under the %d ps floor" \
                    [get_property $pin slack_max] $patch_setup_floor]
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set iterm [$inst findITerm [lindex [split $name /] end]]
            set net [$iterm getNet]
            set index [llength $inserted]
            insert_buffer -buffer_cell $patch_buffer -net [$net getName] -load_pins [list $pin] \
                -buffer_name patch_hold_$index -net_name patch_hold_net_$index
            # The new net's name gets a number appended, so the net and its driver are found from
            # the load; the buffer goes beside the load and is legalized below.
            set new_net [$iterm getNet]
            set buffer NULL
            foreach other [$new_net getITerms] {
                if {[$other isOutputSignal]} {
                    set buffer [$other getInst]
                }
            }
            if {$buffer eq "NULL" || $new_net eq $net} {
                error "patch: no buffer found ahead of $name"
            }
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set touched_nets [$net getName] 1
            dict set touched_nets [$new_net getName] 1
            lappend inserted [list [$buffer getName] $name [format %.2f $slack] \
                [format %.2f [get_property $pin slack_min]]]
            incr changed
        }
        if {$changed == 0} break
        set endpoints [dict filter [hold_endpoints $patch_hold_margin] script {name slack} {
            expr {![dict exists $refused $name]}
        }]
    }

    # Only the new buffers move.
    legalize_changed $masters_before
    global_route -end_incremental -congestion_report_file $build_dir/patch_congestion.rpt

    set cleared [clear_signal_wires]
    puts "patch: [llength $inserted] buffers, [dict size $touched_nets] nets changed, $cleared nets to route again"
    set violations [route_and_check patch]
    remove_sram_pin_keepouts $keepouts
    write_db $build_dir/patch.odb
    read_extracted patch
    set source patch.spef
} else {
    set violations 0
    set cleared 0
    write_db $build_dir/patch.odb
    # The database is the trim's, so the ECO's extraction describes it; the retrim reads it here.
    file copy -force $build_dir/eco.spef $build_dir/patch.spef
    set source eco.spef
}

# RESULTS
write_late_report patch 20
set report [open $build_dir/patch.rpt a]
puts $report "patch: [llength $inserted] hold buffers ($patch_buffer), [dict size $touched_nets] nets changed, $cleared nets routed again, routing violations $violations"
puts $report "before the patch, on eco.spef:"
foreach line $summary_before {
    puts $report "  $line"
}
puts $report "after the patch, on $source:"
foreach line [slack_slew_summary] {
    puts $report "  $line"
}
puts $report "buffers (name, endpoint, hold slack before, estimate after):"
foreach buffer $inserted {
    puts $report "  [join $buffer { }]"
}
puts $report "endpoints left:"
dict for {name reason} $refused {
    puts $report "  $name: $reason"
}
close $report
