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
