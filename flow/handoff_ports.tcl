# PORT TIMING
# The figures that a timing model keeps for each port, worst over the paths found: the setup and
# hold requirement of an input against each capture clock, and the clock-to-output delay of an
# output. Both count from a port delay of 0 at the clock edge and leave the clock uncertainty out,
# as write_timing_model does.
proc clock_sources {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] 1
        }
    }
    return $sources
}

proc port_timing_rows {{path_count 5}} {
    set rows {}
    set sources [clock_sources]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $sources $name]} continue
        foreach edge {rise fall} {
            if {[get_property $port direction] eq "input"} {
                foreach {check delay} {setup max hold min} {
                    set worst {}
                    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                                          -group_path_count $path_count -endpoint_path_count 1] {
                        if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
                        set clock [$path_end target_clk]
                        if {$clock eq "NULL" || $clock eq ""} continue
                        set data [$path_end data_arrival_time]
                        set latency [$path_end target_clk_delay]
                        if {$check eq "setup"} {
                            set value [expr {$data - $latency + [$path_end margin]}]
                        } else {
                            set value [expr {$latency - $data + [$path_end margin]}]
                        }
                        set key [get_name $clock]
                        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                            dict set worst $key [list $value [path_crosses_cluster $path_end]]
                        }
                    }
                    dict for {clock entry} $worst {
                        lappend rows [list $name $clock $check $edge {*}$entry]
                    }
                }
            } else {
                foreach {check delay} {output_max max output_min min} {
                    foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
                        if {[$path_end is_unconstrained]} continue
                        set clock [get_property $path_end startpoint_clock]
                        if {$clock eq ""} continue
                        # Every launching register takes the rising edge at time 0.
                        set value [$path_end data_arrival_time]
                        lappend rows [list $name [get_name $clock] $check $edge $value [path_crosses_cluster $path_end]]
                    }
                }
            }
        }
    }
    return $rows
}

proc path_crosses_cluster {path_end} {
    foreach point [get_property $path_end points] {
        if {[string match u_cluster_* [get_full_name [get_property $point pin]]]} {
            return 1
        }
    }
    return 0
}

proc write_port_timing {file_name} {
    set out [open $file_name w]
    puts $out [join {port clock check edge ps through_cluster} \t]
    foreach row [port_timing_rows] {
        lassign $row port clock check edge value crosses
        puts $out [join [list $port $clock $check $edge [format %.2f [expr {$value * 1e12}]] $crosses] \t]
    }
    close $out
}

# PORT SLACK
# The worst setup and hold slack of the paths through each port, in ps.
proc write_port_slack {file_name} {
    set sources [clock_sources]
    set out [open $file_name w]
    puts $out [join {port setup hold} \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $sources $name]} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set slack inf
            foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
                if {[$path_end is_unconstrained]} continue
                set slack [expr {min($slack, [$path_end slack] * 1e12)}]
            }
            lappend slacks [expr {$slack eq "inf" ? $slack : [format %.3f $slack]}]
        }
        puts $out [join [list $name {*}$slacks] \t]
    }
    close $out
}

# The clock of each port delay in an SDC's text, keyed by the command and the port.
proc port_delay_clocks {text} {
    set clocks {}
    foreach {line command clock ports} [regexp -all -inline -line \
            {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.+)\}\]$} $text] {
        dict set clocks [list $command $ports] $clock
    }
    return $clocks
}
