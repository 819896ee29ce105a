source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] routed.tcl]

# THRESHOLD-VOLTAGE TRIM
# The last setup, hold and slew misses after the ECO are mended by swapping cells between the
# kit's LVT, RVT and SLVT flavours. The three share every footprint and pin shape, so the placement
# and the routes stay as they are, and the ECO stage's extraction still holds. The port budgets
# are chosen with the wires read, as sign-off chooses them, so the SPEF comes before the
# constraints. The stage runs twice: on the ECO's database, and as the retrim on the patch's
# (flow/retrim.tcl), whose routing of every net moves hold by a few ps.
if {![info exists trim_source]} {
    set trim_source eco
    set trim_stage trim
}
open_extracted $trim_source.odb $trim_source.spef
set block [ord::get_db_block]

# Margins: setup and hold in ps, slew in percent of the 320 ps limit. Each is also the guard that
# the other kind of swap keeps.
set trim_setup_margin 3
set trim_hold_margin 3
set trim_slew_margin 2

set summary_before [slack_slew_summary]

# FLAVOURS
# Faster means LVT to SLVT or RVT to LVT; slower the reverse.
proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        return $tag
    }
    return ""
}

proc flavour_step {master direction} {
    set tag [flavour_of $master]
    if {$tag eq ""} {
        return ""
    }
    set next [dict get [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}] $tag]
    if {$next eq ""} {
        return ""
    }
    set name [regsub {_(L|R|SL)$} $master _$next]
    if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

# Cells on clock nets (the tree, its gates and the registers) and the macros are left alone.
proc swappable {inst} {
    set master [[$inst getMaster] getName]
    if {[flavour_of $master] eq "" || [[$inst getMaster] isBlock]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set swaps {}
proc swap {inst master reason} {
    global swaps
    set name [$inst getName]
    set from [[$inst getMaster] getName]
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    lappend swaps [list $name $from $master $reason]
}

proc undo_swap {inst master} {
    global swaps
    replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
    set swaps [lrange $swaps 0 end-1]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

proc pin_slack {pin delay} {
    return [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
}

# The instances along a path's data side, slowest stage first. A register that launches the
# path comes first, as its clock-to-output stage, and is marked as the launch.
proc path_stages {path_end} {
    set block [ord::get_db_block]
    set start [get_full_name [get_property $path_end startpoint]]
    set stages {}
    set launch {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            if {[get_full_name $pin] eq $start} {
                set previous $arrival
                if {![get_property $pin is_port]} {
                    set launch [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                }
            }
            continue
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ne "NULL" && $inst ne ""} {
                lappend stages [list $inst [expr {$arrival - $previous}] data]
            }
        }
        set previous $arrival
    }
    set stages [lsort -real -decreasing -index 1 $stages]
    if {$launch ne "" && $launch ne "NULL"} {
        set stages [linsert [lsearch -all -inline -not -index 0 $stages $launch] 0 [list $launch 0.0 launch]]
    }
    return $stages
}

# SETUP AND HOLD
# For setup, the slowest stages of each path under the margin go one flavour faster; for hold,
# its data stages go one flavour slower, and then the launching register, whose clock pin stays on
# the tree. A swap stays only where it gains through the cell and the other check's slack through
# it stays above the guard.
proc trim_paths {check margin guard rounds} {
    if {$check eq "setup"} {
        lassign {max min faster} delay other direction
    } else {
        lassign {min max slower} delay other direction
    }
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
        # A swap rebuilds the timing graph under the path ends, so they are read out first.
        set paths {}
        foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
            lappend paths [list [get_full_name [get_property $path_end endpoint]] [path_stages $path_end]]
        }
        if {[llength $paths] == 0} break
        set changed 0
        foreach path $paths {
            lassign $path endpoint_name stages
            set endpoint [get_pins -quiet $endpoint_name]
            if {$endpoint eq ""} {
                set endpoint [get_ports $endpoint_name]
            }
            set candidates [lsearch -all -inline -not -index 2 $stages launch]
            if {$check eq "hold"} {
                lappend candidates {*}[lsearch -all -inline -index 2 $stages launch]
            }
            foreach stage $candidates {
                if {[pin_slack $endpoint $delay] >= $margin} break
                set inst [lindex $stage 0]
                if {[lindex $stage 2] ne "launch" && ![swappable $inst]} continue
                if {[lindex $stage 2] eq "launch" && ([[$inst getMaster] isBlock] || [flavour_of [[$inst getMaster] getName]] eq "")} continue
                set master [[$inst getMaster] getName]
                set next [flavour_step $master $direction]
                if {$next eq ""} continue
                set out [output_pin $inst]
                if {$out eq ""} continue
                set before [pin_slack $out $delay]
                swap $inst $next $check
                if {[pin_slack $out $delay] <= $before + 0.1} {
                    undo_swap $inst $master
                    incr ::trim_refused($check,gain)
                } elseif {[pin_slack $out $other] < $guard} {
                    undo_swap $inst $master
                    incr ::trim_refused($check,other)
                } else {
                    incr changed
                }
            }
        }
        incr count $changed
        if {$changed == 0} break
    }
    return $count
}

# SLEW
# Every standard cell pin whose slew comes within the margin of the kit's 320 ps limit, at either
# corner; each one's driver goes faster as long as its slew falls and the hold slack through it
# stays above the hold guard. The hardened cluster's pins carry no limit and are not listed.
proc slew_violator_pins {margin_percent} {
    set threshold [expr {320.0 * (1.0 - $margin_percent / 100.0)}]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [flavour_of [[$inst getMaster] getName]] eq ""} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin slew_max] > $threshold} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

proc worst_pin_slew {pin} {
    return [get_property [get_pins $pin] slew_max]
}

proc trim_slew {margin_percent hold_guard} {
    set block [ord::get_db_block]
    set count 0
    foreach pin [slew_violator_pins $margin_percent] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver ""
        foreach candidate [get_pins -of_objects $net -filter "direction==output"] {
            set driver $candidate
        }
        if {$driver eq ""} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst eq "NULL" || $inst eq "" || ![swappable $inst]} continue
        while {1} {
            set master [[$inst getMaster] getName]
            set next [flavour_step $master faster]
            if {$next eq ""} break
            set before [worst_pin_slew $pin]
            swap $inst $next slew
            set out [output_pin $inst]
            if {[worst_pin_slew $pin] >= $before} {
                undo_swap $inst $master
                incr ::trim_refused(slew,gain)
                break
            }
            if {$out ne "" && [pin_slack $out min] < $hold_guard} {
                undo_swap $inst $master
                incr ::trim_refused(slew,hold)
                break
            }
            incr count
        }
    }
    return $count
}

array set trim_refused {setup,gain 0 setup,other 0 hold,gain 0 hold,other 0 slew,gain 0 slew,hold 0}
set slew_swaps [trim_slew $trim_slew_margin $trim_hold_margin]
set setup_swaps [trim_paths setup $trim_setup_margin $trim_hold_margin 8]
set hold_swaps [trim_paths hold $trim_hold_margin $trim_setup_margin 8]
# The timer's incremental worst slack goes stale over many swaps: on run h's ECO database the
# stage report read a setup WNS of -1291.5 ps after the swaps, where the path table and a fresh
# session read +7.7 ps. Timing is found again in full before the reports, which then read +7.7.
sta::find_timing_cmd 1
set summary_after [slack_slew_summary]

# RESULTS
write_db $build_dir/$trim_stage.odb
write_late_report $trim_stage 20
set report [open $build_dir/$trim_stage.rpt a]
puts $report "$trim_stage: $slew_swaps swaps for slew, $setup_swaps for setup, $hold_swaps for hold, on $trim_source.spef"
puts $report [format "refused: setup %d without gain, %d for hold; hold %d without gain, %d for setup; slew %d without gain, %d for hold" \
    $trim_refused(setup,gain) $trim_refused(setup,other) $trim_refused(hold,gain) $trim_refused(hold,other) \
    $trim_refused(slew,gain) $trim_refused(slew,hold)]
puts $report "before the trim:"
foreach line $summary_before {
    puts $report "  $line"
}
puts $report "after the trim:"
foreach line $summary_after {
    puts $report "  $line"
}
puts $report "swaps:"
foreach swap $swaps {
    puts $report "  [join $swap { }]"
}
close $report
