source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
open_late_stage route
set block [ord::get_db_block]

source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] keepout.tcl]
set level_eco [file join [file dirname [info script]] ${level}_eco.tcl]
if {[file exists $level_eco]} {
    source $level_eco
}

proc timing_summary {} {
    set lines [corner_slack_lines]
    lappend lines [format "slew violations %d, capacitance violations %d, worst clock slew %.1f ps at SS" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [worst_clock_slew]]
    return $lines
}

proc worst_clock_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

read_routed_timing route
set summary_before [timing_summary]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_before_drv.rpt

# SNAPSHOT
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}

set masters_before [instance_masters]
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# CLOCK LEAVES
# Repair leaves clock nets alone. A leaf whose sinks are over the slew target at SS keeps its
# driver for the sinks near it, and a copy of the driver beside the outlying ones takes those,
# so that the long wire to them leaves the leaf.
proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_clock_leaves {slew_target_ps} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $slew_target_ps} {
            dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set split 0
    foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        set driver NULL
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts "eco: clock leaf $name has no buffer driver and is left as it is"
            continue
        }
        lassign [iterm_center $driver] driver_x driver_y
        set distances {}
        foreach iterm $sinks {
            lassign [iterm_center $iterm] x y
            lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }
        set median [lindex [lsort -integer $distances] [expr {[llength $distances] / 2}]]
        set reach [expr {max(2 * $median, 10 * [$block getDbUnitsPerMicron])}]
        set outliers {}
        foreach iterm $sinks distance $distances {
            if {$distance > $reach} {
                lappend outliers $iterm
            }
        }
        if {[llength $outliers] == 0 || [llength $outliers] == [llength $sinks]} {
            puts "eco: clock leaf $name has no outlying sink and is left as it is"
            continue
        }

        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        set x 0
        set y 0
        foreach iterm $outliers {
            lassign [iterm_center $iterm] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set count [llength $outliers]
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
        $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
        $copy setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block ${name}_split]
        $leaf setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $leaf
        foreach iterm $outliers {
            $iterm disconnect
            $iterm connect $leaf
        }
        puts "eco: clock leaf $name: $count of [llength $sinks] sinks moved to [$copy getName]"
        incr split
    }
    return $split
}

# Incremental global routing starts before the first edit: a net made before it gets no guides,
# and the detailed router then leaves it without wires and without a violation (run h's first
# try left 157 new clock leaves and tie nets unrouted).
set_routing_layers -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $route_adjustment
set keepouts [add_sram_pin_keepouts]
global_route -start_incremental

set clock_leaves_split [split_clock_leaves $eco_clock_slew_ps]
set early_leaves 0
if {[info procs balance_early_leaves] ne ""} {
    set early_leaves [balance_early_leaves]
}
set balanced_leaves 0
if {[info procs balance_routed_leaves] ne ""} {
    set balanced_leaves [balance_routed_leaves]
}

# TIES
# Each load of a crowded tie net gets a tie cell of its own beside it.
if {[info exists eco_tie_max_fanout]} {
    foreach tie [list $tie_low $tie_high] {
        lassign $tie master port
        set crowded 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set net [[$inst findITerm $port] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $eco_tie_max_fanout} {
                incr crowded
            }
        }
        if {$crowded > 0} {
            repair_tie_fanout -max_fanout $eco_tie_max_fanout $master/$port
        }
    }
}

# SLOW DRIVERS
# The repair judges a net by its own estimate of the wire. In the clean build of run k it left a
# BUFx2 driving five loads 60 um away at 324 ps by the route's extraction, over the 320 ps
# limit. So a buffer or inverter whose net still has a pin over the limit less the margin is
# upsized one step at a time, as long as the worst slew on its net falls. The net keeps its
# extracted wire, so the slew is judged on that.
set driver_sizes {BUF {x2 x3 x4 x5 x6f x8 x10 x12} INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc upsize_slow_drivers {margin_percent} {
    global driver_sizes
    set threshold [expr {320.0 * (1.0 - $margin_percent / 100.0)}]
    set db [ord::get_db]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $threshold} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    set upsized 0
    foreach name [dict keys $nets] {
        if {[[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK"} continue
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        while {[regexp {^(BUF|INV)(x[0-9a-z]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind size suffix]} {
            set sizes [dict get $driver_sizes $kind]
            set index [lsearch -exact $sizes $size]
            if {$index < 0 || $index + 1 >= [llength $sizes]} break
            set master [$inst getMaster]
            set next [$db findMaster $kind[lindex $sizes [expr {$index + 1}]]$suffix]
            if {$next eq "NULL"} break
            set before [worst_load_slew $net]
            $inst swapMaster $next
            if {[worst_load_slew $net] >= $before} {
                $inst swapMaster $master
                break
            }
            incr upsized
            if {[worst_load_slew $net] <= $threshold} break
        }
    }
    puts "upsize_slow_drivers: [dict size $nets] nets over [format %.0f $threshold] ps, $upsized steps"
    return $upsized
}

# REPAIR
# Extracted wires leave less doubt than the estimates of the earlier stages, so the slew and
# capacitance margins are smaller here. A net that the repair changes has no parasitics until
# the next extraction, and part of the margin covers its new wire.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set upsized [upsize_slow_drivers $eco_slew_margin]
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $place_max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $place_max_utilization

# LEGALIZATION
legalize_changed $masters_before

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]

# ROUTES
# Incremental global routing gives the changed nets new guides and keeps the others'. Every signal
# net then loses its wires and is routed again on its guides (routed.tcl says why).
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {!([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
        incr changed
    }
}
set changes "$added cells added, $resized resized ($upsized upsizing steps for slew), $removed removed, $clock_leaves_split clock leaves split, $early_leaves early leaves delayed, $balanced_leaves leaves balanced, $changed nets changed"
puts "eco: $changes"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

set unrouted [clear_signal_wires]
puts "eco: wires of $unrouted nets removed"

# DETAILED ROUTE
set violations [route_and_check eco]
remove_sram_pin_keepouts $keepouts

# RESULTS
# The database is written before its own extraction, which is read back for the report.
write_db $build_dir/eco.odb
read_extracted eco
write_late_report eco 20

set report [open $build_dir/eco.rpt a]
puts $report "eco: $changes"
puts $report "eco: all $unrouted routed signal nets routed again on their guides, routing violations $violations"
puts $report "before the eco, on route.spef:"
foreach line $summary_before {
    puts $report "  $line"
}
puts $report "after the eco, on eco.spef:"
foreach line [timing_summary] {
    puts $report "  $line"
}
close $report
