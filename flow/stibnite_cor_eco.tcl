# FLAT PORT HOLD
# Sign-off times the top with the cluster as a Liberty view, so the port budgets count from the
# register nearest the mean clock arrival of the top's own registers. The flat timing of make
# checks reads the cluster's netlist in all four placements, and its mean counts the cluster's
# registers too, which arrive earlier than the top's (run p: 279.2 ps against 300.0 at FF, 471.2
# against 483.1 at SS). There the core clock's input ports launch about 11.5 ps earlier at FF, and
# seven port paths missed hold by up to 6.8 ps while sign-off passed them (make checks, run p).
#
# So the ECO's hold repair sees the core clock's input ports launched at the flat mean. Each
# cluster register is taken at its cluster pin's arrival plus the cluster's mean internal latency
# (the views' latency file); the count comes from the cluster's netlist. On run p's ECO database
# this put the cluster's registers at 279.3 ps at FF and 469.8 at SS, and the flat mean at 288.5
# and 475.6. The min input delay of those ports then falls by the largest lead of the budget's
# reference register over the flat mean at either corner. Their max delays, the other ports and
# the later stages keep the specification's budgets as sign-off reads them.
set flat_cluster_netlist [file join [file dirname $::env(CLUSTER_VIEWS)] final.v]

proc netlist_register_count {path} {
    if {![file isfile $path]} {
        error "eco: no cluster netlist $path to count its registers"
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+\s} [read $channel]]
    close $channel
    if {$count == 0} {
        error "eco: no register in the cluster netlist $path"
    }
    return $count
}

# The flat session's mean clock arrival of core_clk at each corner, in seconds.
proc flat_core_means {cluster_registers} {
    set top_pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set clusters [get_cells -quiet -filter "ref_name==cor_cluster"]
    if {[llength $clusters] == 0} {
        error "eco: no cor_cluster instance"
    }
    set means {}
    foreach corner {ss ff} {
        set channel [open $::env(CLUSTER_VIEWS)/cor_cluster_latency_$corner.txt]
        set latency [expr {[string trim [read $channel]] * 1e-12}]
        close $channel
        set sum 0.0
        dict for {pin corners} $top_pins {
            set sum [expr {$sum + [dict get $corners $corner]}]
        }
        foreach cluster $clusters {
            set pin [get_pins [get_full_name $cluster]/core_clk]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrival core_clk $corner]} {
                error "eco: no core_clk arrival at [get_full_name $pin] at $corner"
            }
            set sum [expr {$sum + $cluster_registers * ([dict get $arrival core_clk $corner] + $latency)}]
        }
        set count [expr {[dict size $top_pins] + $cluster_registers * [llength $clusters]}]
        dict set means $corner [expr {$sum / $count}]
        puts [format "eco: core_clk mean at %s: %.1f ps over the top's %d registers, %.1f ps flat over %d" \
                  $corner [expr {1e12 * [tcl::mathop::+ {*}[lmap {p c} $top_pins {dict get $c $corner}]] / [dict size $top_pins]}] \
                  [dict size $top_pins] [expr {1e12 * $sum / $count}] $count]
    }
    return $means
}

proc hold_core_inputs_at_flat_mean {} {
    global flat_cluster_netlist
    if {![info exists ::core_reference] || [llength $::core_reference] != 4} {
        error "eco: the constraints left no core_clk reference register (core_reference)"
    }
    set reference [lindex $::core_reference 3]
    set means [flat_core_means [netlist_register_count $flat_cluster_netlist]]
    set arrival [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise]
    set lead 0.0
    foreach corner {ss ff} {
        set lead [expr {max($lead, [dict get $arrival core_clk $corner] - [dict get $means $corner])}]
    }
    set lead_ps [expr {$lead * 1e12}]

    set ports {}
    foreach port [all_inputs] {
        set path [find_timing_paths -from $port -path_delay min]
        if {$path eq ""} continue
        set clock [get_property $path startpoint_clock]
        if {$clock ne "" && [get_name $clock] eq "core_clk"} {
            lappend ports $port
        }
    }
    if {[llength $ports] == 0} {
        error "eco: no input port timed on core_clk"
    }
    if {$lead_ps > 0.0} {
        set_input_delay {*}$::core_reference -min [format %.2f [expr {-$lead_ps}]] $ports
    }
    puts [format "eco: %d core_clk input ports repaired for hold %.1f ps before the budget's reference [get_full_name $reference]" \
              [llength $ports] [expr {max(0.0, $lead_ps)}]]
}

# The route's extraction and the constraints read after it give the arrivals and the reference;
# the repairs come after both.
proc flat_port_hold_after_extraction {command code result op} {
    if {$code == 0} {
        hold_core_inputs_at_flat_mean
    }
}
trace add execution read_routed_timing leave flat_port_hold_after_extraction

# CLUSTER PORT WINDOWS
# The integration notes (Cluster ports) give each cluster port a window, in ps after the mean
# clock arrival at the copy's registers: an input must arrive within it, and the top must take
# an output launched anywhere in it. Sign-off times the top against the cluster's Liberty view
# and cannot see these windows; make checks judges them flat. In run t the top met its timing
# while 69 scan inputs and 33 issue and code inputs arrived before 70 ps at FF, and 132 return
# outputs needed their data later than 20 ps at SS or FF (the hub registers are clocked after the
# copy's mean), so a cluster launching early in its window would miss hold at the top.
#
# After the ECO's own repairs, each such port gets a chain of delay buffers on the top's side of
# its cluster pin: ahead of an input pin, behind an output pin, spread along the wire as repeaters
# (spread_chain says why). The copy's mean is taken as its clock pin's midway arrival plus the
# cluster's mean internal latency (the views' latency file): on run t's patched database this gave
# 468.3 ps at SS and 278.7 ps at FF for u_cluster_0, where run t's flat sessions read 469.8 and
# 278.5. Each round is timed on wires estimated from the placement. The first try of run u timed
# the rounds on the extraction that the ECO opened, which does not describe the nets that the
# buffers split: 68 scan inputs then came out up to 82.7 ps past their latest bound at SS in the
# flat check, and two first buffers over the slew limit. Inputs are measured at the cluster pin,
# before the wire inside, and outputs' required times there, after it, so both read a little worse
# than the flat check's cells just inside the pin. A buffer goes in only while the input's late
# arrival at SS stays inside its window and the setup slack through the pin stays above the floor.
set window_budgets {rst_n {70 450} smp_* {70 450} code_* {70 450} issue_* {70 450} scan_in* {70 730}
                    ret_* {20 300} scan_out* {20 300}}
# The estimates read the chains faster than the extraction: in run u the flat check found scan
# inputs up to 42.9 ps past their latest bound at SS (15 ps margin) and return outputs needed up to
# 10.5 ps past their earliest bound at FF (10 ps margin). The margins below cover those gaps.
set window_input_margin 5              ;# ps past the earliest bound, on the estimated mean
set window_late_margin 60              ;# ps inside the latest bound, at SS
set window_output_margin 25            ;# ps inside the earliest bound, on the estimated mean
set window_setup_floor 30              ;# ps of setup slack through the pin
set window_buffer BUFx2_ASAP7_75t_R    ;# the cell that the hold repair uses
set window_step {ss 20 ff 12}          ;# ps a buffer is taken to add, a little over its delay
set window_rounds 5
set window_max_chain 10
set window_report $build_dir/eco_windows.rpt

proc window_of {port} {
    foreach {pattern window} $::window_budgets {
        if {[string match $pattern $port]} {
            return $window
        }
    }
    return {}
}

# {corner ps}: each copy's estimated register mean.
proc copy_register_means {} {
    # The arrivals are read off the timing graph, which must be brought up to date first.
    sta::worst_slack_cmd max
    set means {}
    foreach corner {ss ff} {
        set channel [open $::env(CLUSTER_VIEWS)/cor_cluster_latency_$corner.txt]
        set latency [string trim [read $channel]]
        close $channel
        foreach cluster [get_cells -filter "ref_name==cor_cluster"] {
            set pin [get_pins [get_full_name $cluster]/core_clk]
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrival core_clk $corner]} {
                error "eco: no core_clk arrival at [get_full_name $pin] at $corner"
            }
            dict set means [get_full_name $cluster] $corner [expr {1e12 * [dict get $arrival core_clk $corner] + $latency}]
        }
    }
    return $means
}

# {corner {early late required_early}} in ps at a pin: the earliest and latest data arrival and
# the latest of the hold required times, over both transitions and every launching clock.
proc pin_windows {pin} {
    get_property $pin slack_min
    get_property $pin slack_max
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ (\S+) [\^v](min|max) } [$path tag] -> corner kind] || [string match "*(clock*" [$path tag]]} continue
                    set arrival [expr {1e12 * [$path arrival]}]
                    set required [expr {1e12 * [$path required]}]
                    if {abs($arrival) > 1e20} continue
                    if {[dict exists $found $corner]} {
                        lassign [dict get $found $corner] early late need
                    } else {
                        lassign {inf -inf -inf} early late need
                    }
                    if {$kind eq "min"} {
                        set early [expr {min($early, $arrival)}]
                        if {abs($required) < 1e20} {
                            set need [expr {max($need, $required)}]
                        }
                    } else {
                        set late [expr {max($late, $arrival)}]
                    }
                    dict set found $corner [list $early $late $need]
                }
                $paths finish
            }
        }
    }
    return $found
}

# Buffers still wanted at a port pin (0 when its window is met or no room is left), and why.
proc window_need {pin direction window means} {
    global window_input_margin window_late_margin window_output_margin window_setup_floor window_step
    lassign $window earliest latest
    set times [pin_windows $pin]
    if {![dict exists $times ss] || ![dict exists $times ff]} {
        return {0 untimed}
    }
    set count 0
    set shortfall {}
    foreach corner {ss ff} {
        lassign [dict get $times $corner] early late need
        set mean [dict get $means $corner]
        if {$direction eq "input"} {
            set short [expr {$earliest + $window_input_margin - ($early - $mean)}]
        } else {
            if {$need eq "-inf"} continue
            set short [expr {($need - $mean) - ($earliest - $window_output_margin)}]
        }
        if {$short > 0} {
            set count [expr {max($count, int(ceil($short / [dict get $window_step $corner])))}]
            lappend shortfall [format "%s %.1f" $corner $short]
        }
    }
    if {$count == 0} {
        return {0 met}
    }
    set room [expr {int(floor(([get_property $pin slack_max] - $window_setup_floor) / [dict get $window_step ss]))}]
    if {$direction eq "input"} {
        lassign [dict get $times ss] early late need
        set late_room [expr {int(floor(($latest - $window_late_margin - ($late - [dict get $means ss])) / [dict get $window_step ss]))}]
        set room [expr {min($room, $late_room)}]
    }
    set count [expr {max(0, min($count, $room))}]
    return [list $count "short [join $shortfall {, }]; room $room"]
}

# One delay buffer between a cluster pin and the top's side of its net, placed at the pin.
proc window_buffer_at {iterm direction index} {
    global window_buffer
    set net [$iterm getNet]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$direction eq "input"} {
        set loads [list $pin]
    } else {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    }
    insert_buffer -buffer_cell $window_buffer -net [$net getName] -load_pins $loads \
        -buffer_name budget_hold_$index -net_name budget_hold_net_$index
    # The new buffer drives the input pin, or is the only load of the output pin's net.
    set buffer NULL
    if {$direction eq "input"} {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set buffer [$other getInst] }
        }
    } else {
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { set buffer [$other getInst] }
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $window_buffer} {
        error "eco: no delay buffer found beside [get_full_name $pin]"
    }
    lassign [iterm_location $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A chain's buffers are spread along the wire that it lengthens, as repeaters: an input's from its
# top driver to the pin, an output's from the pin towards its loads, each buffer driving an equal
# share of the distance. Left in a heap at the pin, the first buffer of an input took the whole
# wire from the port's input buffer: in the first try of run u, two scan inputs' first buffers saw
# 365.5 and 340.7 ps of slew at SS, over the 320 ps limit.
proc chain_of {iterm direction} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set next NULL
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![string match budget_hold_* [$inst getName]]} continue
            if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
                set next $inst
            }
        }
        if {$next eq "NULL"} break
        lappend chain $next
        set net [[$next findITerm [expr {$direction eq "input" ? "A" : "Y"}]] getNet]
    }
    # The far end: the input's top driver, or the centre of the output's loads.
    set far {}
    foreach other [$net getITerms] {
        if {[lsearch -exact $chain [$other getInst]] >= 0} continue
        if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
            lappend far [iterm_location $other]
        }
    }
    if {$direction eq "input" && ![llength $far]} {
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend far [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [list $chain $far]
}

proc spread_chain {iterm direction} {
    lassign [chain_of $iterm $direction] chain far
    set count [llength $chain]
    if {$count == 0 || ![llength $far]} {
        return 0
    }
    lassign [iterm_location $iterm] pin_x pin_y
    set far_x 0
    set far_y 0
    foreach point $far {
        lassign $point x y
        set far_x [expr {$far_x + $x / double([llength $far])}]
        set far_y [expr {$far_y + $y / double([llength $far])}]
    }
    # The chain is listed from the pin outwards. Counting from 1 at the pin, an input's buffer k
    # sits k/(count + 1) of the way to its driver and an output's k/(count + 1) of the way to its
    # loads, so that the driver and every buffer take an equal share. In run u the first buffer
    # sat at the pin (k/count from 0): a chain of one then left the whole wire to the port's input
    # buffer, and two such scan inputs saw 333.7 and 323.5 ps of slew at SS.
    set k 1
    foreach buffer $chain {
        set share [expr {double($k) / ($count + 1)}]
        $buffer setLocation [expr {round($pin_x + $share * ($far_x - $pin_x))}] [expr {round($pin_y + $share * ($far_y - $pin_y))}]
        incr k
    }
    return $count
}

proc meet_cluster_windows {} {
    global window_rounds window_max_chain window_report
    set block [ord::get_db_block]
    set ports {}
    foreach cluster [$block getInsts] {
        if {[[$cluster getMaster] getName] ne "cor_cluster"} continue
        foreach iterm [$cluster getITerms] {
            set port [[$iterm getMTerm] getName]
            set window [window_of [regsub {\[\d+\]$} $port {}]]
            if {$window eq {} || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            lappend ports [list $iterm [expr {[$iterm isOutputSignal] ? "output" : "input"}] $window [$cluster getName]]
        }
    }
    # Every round is timed on wires estimated from the placement, so that the new buffers and the
    # nets that they split are timed alike, and the means with them; the extraction that the ECO
    # opened does not describe them.
    set chains {}
    set index 0
    for {set round 0} {$round < $window_rounds} {incr round} {
        estimate_parasitics -placement
        set means [copy_register_means]
        set added 0
        set wanted {}
        foreach entry $ports {
            lassign $entry iterm direction window copy
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lassign [window_need [get_pins $name] $direction $window [dict get $means $copy]] count reason
            set have [expr {[dict exists $chains $name] ? [lindex [dict get $chains $name] 0] : 0}]
            set count [expr {min($count, $window_max_chain - $have)}]
            dict set chains $name [list $have $reason]
            if {$count > 0} {
                lappend wanted [list $iterm $direction $name $count $have $reason]
            }
        }
        foreach entry $wanted {
            lassign $entry iterm direction name count have reason
            for {set k 0} {$k < $count} {incr k} {
                window_buffer_at $iterm $direction $index
                incr index
            }
            dict set chains $name [list [expr {$have + $count}] $reason]
            incr added $count
        }
        set spread 0
        foreach entry $ports {
            lassign $entry iterm direction
            incr spread [spread_chain $iterm $direction]
        }
        puts "eco: cluster port windows, round $round: $added delay buffers at [llength $wanted] pins, $spread spread along their wires"
        if {$added == 0} break
    }
    # The last round's reasons describe each pin as it was left.
    set report [open $window_report w]
    puts $report "cluster port windows: delay buffers ($::window_buffer) along the top's side of each cluster pin, and the pin as left"
    puts $report "copy register means estimated (ps), last round: $means"
    set total 0
    foreach name [lsort -dictionary [dict keys $chains]] {
        lassign [dict get $chains $name] have reason
        if {$have == 0 && $reason in {met untimed}} continue
        puts $report "  $name: $have buffers; $reason"
        incr total $have
    }
    puts $report "eco: $total delay buffers at cluster ports"
    close $report
    puts "eco: $total delay buffers at cluster ports, see $window_report"
    return $total
}

# The windows are met after the ECO's own repairs, ahead of its legalization.
proc cluster_windows_before_legalization {command op} {
    meet_cluster_windows
    trace remove execution legalize_changed enter cluster_windows_before_legalization
}
trace add execution legalize_changed enter cluster_windows_before_legalization
