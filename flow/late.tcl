source [file join [file dirname [info script]] ${level}_late.tcl]

# CORNERS
# From the clock tree on, repair sees the slow and the fast corner together. Views of a
# hardened block are still written one corner a session (views.tcl).
proc read_corners {} {
    suppress_message STA 1212
    define_corners ss ff
    foreach corner {ss ff} {
        foreach file [concat [liberty_files $corner] [macro_liberty_files $corner]] {
            read_liberty -corner $corner $file
        }
    }
}

proc open_late_stage {stage {tree_built 1}} {
    global build_dir num_threads
    set_thread_count $num_threads
    read_db $build_dir/$stage.odb
    read_corners
    set ::clock_tree_built $tree_built
    set_flow_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# CLOCK TREE
# Nets of the ungated tree below a clock port: buffers and inverters only, no clock gate.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set nets [list $start]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getMTerm] ne "NULL"} {
        set geometry [$iterm getBBox]
        return [list [expr {([$geometry xMin] + [$geometry xMax]) / 2}] [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net of the ungated tree
# whose estimated arrival at the pin comes closest to the registers' median less the advance, so
# that it leads its interface registers without delay cells on the data side. Nearness weighs in
# too: an SRAM clock pin carries 25 fF, and a long branch to it is slow.
proc hang_sram_clocks {port pins advance_ps buffer} {
    set block [ord::get_db_block]
    set tree [clock_tree_nets $port]
    set by_net [leaf_arrivals $port]
    set all {}
    dict for {net values} $by_net { lappend all {*}$values }
    set target [expr {[median $all] - $advance_ps}]
    set candidates {}
    foreach net $tree {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $port ss]} continue
        lappend candidates [list $net $driver [expr {[dict get $arrivals $port ss] * 1e12}]]
    }
    set count 0
    foreach pin $pins {
        lassign [iterm_location $pin] x y
        set best {}
        set best_score 1e18
        foreach candidate $candidates {
            lassign $candidate net driver arrival
            lassign [iterm_location $driver] dx dy
            set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
            set estimate [expr {$arrival + 0.3 * $distance + 20.0}]
            set score [expr {abs($estimate - $target) + 0.2 * $distance}]
            if {$score < $best_score} {
                set best $candidate
                set best_score $score
                set best_estimate $estimate
            }
        }
        lassign $best net driver arrival
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] sram_clock_buffer_$count]
        set macro [[$pin getInst] getBBox]
        set side [expr {$x < ([$macro xMin] + [$macro xMax]) / 2 ? -1 : 1}]
        $inst setLocation [expr {$x + $side * [dbu 3.0]}] $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set local [odb::dbNet_create $block sram_clock_$count]
        [$inst findITerm Y] connect $local
        $pin connect $local
        incr count
        puts [format "sram clock %s from %s: driver at %.1f ps, estimate %.1f ps, target %.1f ps" \
            [[$pin getInst] getName] [$net getName] $arrival $best_estimate $target]
    }
}

# REPORTS
proc corner_slack_lines {} {
    set lines {}
    foreach corner {ss ff} {
        set line "corner $corner:"
        foreach {check delay} {setup max hold min} {
            # One path comes back for each group: the worst of them is the corner's.
            set slack inf
            foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [expr {min($slack, [get_property $path_end slack])}]
            }
            if {$slack ne "inf"} {
                set slack [format %.1f $slack]
            }
            append line " $check wns $slack ps"
        }
        lappend lines $line
    }
    return $lines
}

proc write_late_report {stage {path_count 20}} {
    global build_dir
    write_stage_report $stage $path_count
    set report [open $build_dir/$stage.rpt a]
    foreach line [corner_slack_lines] {
        puts $report $line
    }
    puts $report [format "hold wns %.1f ps, tns %.1f ps (both corners)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
    close $report
    report_clock_skew > $build_dir/${stage}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_drv.rpt
}

proc close_late_stage {stage {path_count 20}} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_late_report $stage $path_count
}

# SKEW TRIM
# The tree builder balances gated branches coarsely. Each round takes the registers' median
# arrival at the slow corner as the target, drops a delay buffer from an ungated chain whose
# registers arrive late, and puts one buffer ahead of every leaf net whose registers arrive early.
proc leaf_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set by_net {}
    dict for {pin corners} $pins {
        if {![dict exists $corners ss]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend by_net $net [expr {[dict get $corners ss] * 1e12}]
    }
    return $by_net
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc delay_chain_above {net} {
    set chain {}
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && $driver ne ""} {
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]]} {
            lappend chain $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq ""} break
        set upstream [$input getNet]
        if {$upstream eq "NULL"} break
        set driver [$upstream getFirstOutput]
    }
    return $chain
}

# Nets below a clock cell that reach register or SRAM clock pins, through buffers, inverters and
# clock gates.
proc leaf_nets_below {inst} {
    set leaves {}
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|ICG)} [[$sink getMaster] getName]]} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc drop_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        error "delay buffer [$inst getName] drives a port"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc trim_clock_skew {clock rounds window buffer} {
    set block [ord::get_db_block]
    set added 0
    set dropped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set by_net [leaf_arrivals $clock]
        set all {}
        dict for {net values} $by_net { lappend all {*}$values }
        set target [median $all]
        set sorted [lsort -real $all]
        puts [format "skew trim round %d: registers %.1f to %.1f ps, median %.1f" $round \
            [lindex $sorted 0] [lindex $sorted end] $target]

        # Late ungated chains
        # A delay buffer goes only where every leaf below it is late: one that also drives early
        # or centred leaves would move them out of the window, and the rounds would swing.
        set changed 0
        set seen {}
        dict for {net values} $by_net {
            if {[mean $values] - $target <= $window} continue
            set chain [delay_chain_above $net]
            if {[llength $chain] == 0} continue
            set inst [lindex $chain 0]
            if {[dict exists $seen [$inst getName]]} continue
            set all_late 1
            foreach leaf [leaf_nets_below $inst] {
                if {[dict exists $by_net $leaf] && [mean [dict get $by_net $leaf]] - $target <= $window} {
                    set all_late 0
                    break
                }
            }
            if {$all_late} {
                dict set seen [$inst getName] 1
            }
        }
        foreach name [dict keys $seen] {
            drop_buffer [$block findInst $name]
            incr dropped
            incr changed
        }
        if {$changed > 0} continue

        # Early leaves
        dict for {net values} $by_net {
            if {$target - [mean $values] <= $window} continue
            # Only the net's register and SRAM pins move: where the net also drives tree buffers,
            # their subtrees are not early with it.
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            insert_buffer -buffer_cell $buffer -net [$net getName] -load_pins $loads \
                -buffer_name clock_trim_$added -net_name clock_trim_net_$added
            incr added
            incr changed
        }
        if {$changed == 0} break
    }
    puts "skew trim: $dropped delay buffers dropped, $added leaf buffers added"
}
