proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    return $path
}

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e29} {
        return inf
    }
    return [format %.2f $value]
}

proc write_rows {path header rows} {
    set out [open $path w]
    puts $out [join $header \t]
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
}

proc pin_arrival {pin side} {
    if {$side eq "max"} {
        return [ps [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
    }
    return [ps [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]]
}

# Required times at a pin, worst over both transitions: slack = required - arrival at setup, and
# arrival - required at hold.
proc pin_required {pin side} {
    set worst {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {abs($slack) > 1e29 || abs($arrival) > 1e29} continue
        if {$side eq "max"} {
            set required [expr {$arrival + $slack}]
            set worst [expr {$worst eq {} ? $required : min($worst, $required)}]
        } else {
            set required [expr {$arrival - $slack}]
            set worst [expr {$worst eq {} ? $required : max($worst, $required)}]
        }
    }
    return [expr {$worst eq {} ? "inf" : [ps $worst]}]
}

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

proc register_clock_pins {pins} {
    global register_pin_of
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists register_pin_of($name)]} {
            lappend found $register_pin_of($name)
        }
    }
    return [lsort -unique $found]
}

proc registers_before {pins} {
    return [register_clock_pins [get_fanin -to $pins -startpoints_only -flat]]
}

proc registers_after {pins} {
    return [register_clock_pins [get_fanout -from $pins -endpoints_only -flat]]
}

proc path_rows {side count} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        lappend rows [list [ps $slack] [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]]]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# CLOCK GATES IN SHIFT
# Each ICG has a conditional clock arc to GCLK, "when (ENA) + (!ENA * SE)". With scan_en held at 1
# by the shift mode's case analysis, OpenSTA passes no rising edge through the gate, so every
# register behind a clock gate would be left without a clock in shift, and the SDC's port
# references (the register nearest the mean arrival) would be chosen from the ungated registers
# alone. The session therefore reads a copy of each sequential library with the condition taken
# off that arc (the arc that follows "timing_type : combinational_fall"), and the case analysis
# stays on the ports, as the SDC writes it. A library that does not have exactly one such
# condition on each clock gate stops the session.
proc open_gates {library folder} {
    set in [open $library]
    set text [read $in]
    close $in
    set pattern {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
    set gates [regexp -all {cell \(ICG} $text]
    set conditions [regsub -all $pattern $text {\1} text]
    if {$gates == 0 || $conditions != $gates} {
        error "[file tail $library]: $conditions conditional clock arcs on $gates clock gates, expected one on each"
    }
    file mkdir $folder
    set copy $folder/[file tail $library]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

proc run_session {} {
    global register_pin_of

    # SETTINGS
    set mode [setting SIGNOFF_MODE]
    set corner [setting CHECKS_CORNER]
    set top_netlist [need_file [setting CHECKS_TOP_NETLIST]]
    set cluster_netlist [need_file [setting CHECKS_CLUSTER_NETLIST]]
    set sdc_file [need_file [setting CHECKS_SDC constraints/stibnite_cor.sdc]]
    set lib_dir [setting CHECKS_LIB_DIR build/lib]
    set macro_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
    set clocks [setting CHECKS_CLOCKS propagated]
    set path_count [setting CHECKS_PATHS 10]
    set out_dir [setting CHECKS_OUT]
    if {$mode ni {func shift} || $corner ni {ss ff tt} || $clocks ni {propagated ideal}} {
        error "mode '$mode', corner '$corner' or clocks '$clocks' not known"
    }

    # Placed netlists may be timed without parasitics while the layout is under way, but only when
    # that is asked for by name.
    set top_spef [setting CHECKS_TOP_SPEF none]
    set cluster_spef [setting CHECKS_CLUSTER_SPEF none]
    if {($top_spef eq "none") != ($cluster_spef eq "none")} {
        error "give both levels' SPEF or neither"
    }
    if {$top_spef ne "none"} {
        need_file $top_spef
        need_file $cluster_spef
    }
    file mkdir $out_dir

    # LIBERTY
    set upper [string toupper $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                       SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
            lappend libraries [need_file $lib_dir/asap7sc7p5t_[format $group $vt $upper].lib]
        }
    }
    lappend libraries [need_file $macro_dir/fakeram_256x64.lib] [need_file $macro_dir/fakeram_256x128.lib]
    foreach library $libraries {
        if {[string match *_SEQ_* [file tail $library]]} {
            set library [open_gates $library $out_dir/liberty]
        }
        read_liberty $library
    }

    # NETLISTS
    # The cluster's netlist stands in for its abstract, so its timing view is never read.
    read_verilog $cluster_netlist
    read_verilog $top_netlist
    if {![link_design stibnite_cor]} {
        error "stibnite_cor did not link"
    }
    set copies {}
    foreach cell [get_cells u_cluster_*] {
        if {[get_property $cell ref_name] ne "cor_cluster" || [get_property $cell is_hierarchical] != 1} {
            error "[get_full_name $cell] is not linked to the cluster netlist"
        }
        lappend copies [get_full_name $cell]
    }
    if {[llength $copies] != 4} {
        error "expected four cluster copies, found [llength $copies]"
    }

    # PARASITICS AND CONSTRAINTS
    # The SDC's port references are chosen from the clock arrivals, so the SPEF comes first. Each
    # copy's SPEF adds the inner half of every boundary net to the network that the top's SPEF made
    # for it, so the top's file is read once, before the copies. Read again, it would rebuild those
    # nets from the top's half alone. The SDC sets its loads before it asks for an arrival, so the
    # reduced nets already include them.
    if {$top_spef ne "none"} {
        read_spef $top_spef
        foreach copy $copies {
            read_spef -path $copy $cluster_spef
        }
    }
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc_file
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    # The register that the constraints chose as each clock's port reference, for the summary.
    set references {}
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $key ,] clock pin
            dict lappend references $clock $pin
        }
    }

    # The banks have a typical view only. The cluster's own constraints give them 10%, which
    # the top's file does not name.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

    set nets [llength [get_nets -hierarchical *]]
    set annotation [expr {$top_spef eq "none" ? "none" : "spef"}]
    set unannotated none
    set unloaded 0
    if {$top_spef ne "none"} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        if {![regexp {Found \d+ unannotated} $text] || ![regexp {Found \d+ partially} $text]} {
            error "the parasitic annotation report could not be read"
        }

        # Unloaded outputs have no wire, so extraction writes no net for them. They are counted
        # apart and left out of the report.
        set missing {}
        set partial {}
        set section ""
        foreach line [split $text \n] {
            if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
                set section [expr {$partially eq "" ? "missing" : "partial"}]
            } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "missing"} {
                set pin [get_pins -quiet $driver]
                if {[llength $pin] && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
                    incr unloaded
                } else {
                    lappend missing $driver
                }
            } elseif {[regexp {^ (\S.*)$} $line -> driver] && $section eq "partial"} {
                lappend partial $driver
            } elseif {[regexp {^  (\S.*)$} $line -> load] && $section eq "partial"} {
                lappend partial " $load"
            }
        }
        set out [open $out_dir/annotation.rpt w]
        puts $out "Found [llength $missing] unannotated drivers."
        foreach driver $missing {
            puts $out " $driver"
        }
        set partial_drivers [llength [lsearch -all -not -glob $partial " *"]]
        puts $out "Found $partial_drivers partially unannotated drivers."
        foreach line $partial {
            puts $out " $line"
        }
        close $out
        set unannotated [expr {[llength $missing] + $partial_drivers}]

        # A net that crosses a cluster pin is whole only when both halves were read into one
        # network. Any load left out means the stitching failed, and slack would be judged on the
        # top's half alone.
        if {$partial_drivers} {
            error "$partial_drivers nets lack parasitics at some loads, first [lindex $partial 0]; see $out_dir/annotation.rpt"
        }
    }

    # SLACK
    set setup_wns [ps [sta::worst_slack -max]]
    set setup_tns [ps [sta::total_negative_slack -max]]
    set hold_wns [ps [sta::worst_slack -min]]
    set hold_tns [ps [sta::total_negative_slack -min]]
    set setup_failing [sta::endpoint_violation_count max]
    set hold_failing [sta::endpoint_violation_count min]
    write_rows $out_dir/setup_paths.tsv {slack startpoint endpoint} [path_rows max $path_count]
    write_rows $out_dir/hold_paths.tsv {slack startpoint endpoint} [path_rows min $path_count]
    report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
    report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt

    # CLOCK SINKS
    # Register clock pins and SRAM clock pins, with the early and late arrival of the rising edge.
    # OpenSTA counts clock gates and SRAMs among the registers; gates are no sinks of the tree, and
    # SRAMs are listed on their own.
    set sinks {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [string match fakeram* [get_property $cell ref_name]]} continue
        set register_pin_of([get_full_name $cell]) $pin
        if {abs([get_property $pin arrival_max_rise]) > 1e29} {
            incr unclocked
        }
        set clock_names {}
        foreach clock [get_property $pin clocks] {
            lappend clock_names [get_full_name $clock]
        }
        lappend sinks [list flop [join $clock_names ,] [get_full_name $pin] \
                           [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]]
    }
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    if {[llength $srams] != 25} {
        error "expected 25 SRAMs, found [llength $srams]"
    }
    foreach sram $srams {
        set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
        set clock_names {}
        foreach clock [get_property $pin clocks] {
            lappend clock_names [get_full_name $clock]
        }
        lappend sinks [list sram [join $clock_names ,] [get_full_name $pin] \
                           [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]]
    }

    # The cluster clock pin is measured at the first cell inside it.
    foreach copy $copies {
        set loads [leaf_pins [get_nets $copy/core_clk] input]
        if {![llength $loads]} {
            error "$copy/core_clk reaches no cell"
        }
        set early inf
        set late -inf
        foreach load $loads {
            set early [expr {min($early, [get_property $load arrival_min_rise])}]
            set late [expr {max($late, [get_property $load arrival_max_rise])}]
        }
        lappend sinks [list cluster_pin core_clk $copy/core_clk [ps $early] [ps $late]]
    }
    write_rows $out_dir/clock_sinks.tsv {kind clock pin early late} $sinks

    # SRAM INPUTS AND INTERFACE REGISTERS
    set sram_rows {}
    set interface_rows {}
    foreach sram $srams {
        set name [get_full_name $sram]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $sram] {
            set pin_name [get_property $pin lib_pin_name]
            if {$pin_name eq "clk"} continue
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
                lappend sram_rows [list $name $pin_name [ps [get_property $pin slack_min]] [ps [get_property $pin slack_max]]]
            } else {
                lappend outputs $pin
            }
        }
        foreach register [registers_before $inputs] {
            lappend interface_rows [list $name in [get_full_name $register]]
        }
        foreach register [registers_after $outputs] {
            lappend interface_rows [list $name out [get_full_name $register]]
        }
    }
    write_rows $out_dir/sram_inputs.tsv {sram pin hold_slack setup_slack} $sram_rows
    write_rows $out_dir/sram_registers.tsv {sram side register_clock_pin} $interface_rows

    # CLUSTER PORTS
    # Each port is measured at the cells just inside it: the loads of an input, the driver of an
    # output. Port registers on both sides of the boundary are listed for the clock table.
    set port_rows {}
    set port_registers {}
    foreach copy $copies {
        foreach port_pin [get_pins $copy/*] {
            set port [get_property $port_pin name]
            if {$port eq "core_clk"} continue
            set net [get_nets $copy/$port]
            if {[get_property $port_pin direction] eq "input"} {
                set pins [leaf_pins $net input]
                if {![llength $pins]} continue
                set inside [registers_after $pins]
                set outside [registers_before $pins]
            } else {
                set pins [leaf_pins $net output]
                if {![llength $pins]} {
                    error "$copy/$port has no driver inside the cluster"
                }
                set inside [registers_before $pins]
                set outside [registers_after $pins]
            }
            set arrival_max -inf
            set arrival_min inf
            set required_max inf
            set required_min -inf
            set hold_slack inf
            set setup_slack inf
            foreach pin $pins {
                set arrival_max [expr {max($arrival_max, [pin_arrival $pin max])}]
                set arrival_min [expr {min($arrival_min, [pin_arrival $pin min])}]
                set required_max [expr {min($required_max, [pin_required $pin max])}]
                set required_min [expr {max($required_min, [pin_required $pin min])}]
                set hold_slack [expr {min($hold_slack, [ps [get_property $pin slack_min]])}]
                set setup_slack [expr {min($setup_slack, [ps [get_property $pin slack_max]])}]
            }
            lappend port_rows [list $copy $port [get_property $port_pin direction] [llength $pins] \
                                   [ps $arrival_max] [ps $arrival_min] [ps $required_max] [ps $required_min] \
                                   [ps $setup_slack] [ps $hold_slack]]
            foreach register $inside {
                lappend port_registers [list $copy $port [get_full_name $register]]
            }
            foreach register $outside {
                lappend port_registers [list hub $copy/$port [get_full_name $register]]
            }
        }
    }
    write_rows $out_dir/cluster_ports.tsv {copy port direction pins arrival_max arrival_min required_max required_min
                                           setup_slack hold_slack} $port_rows

    # TOP PORT REGISTERS
    foreach port [get_ports {sample_* result_* ring_in_* ring_out_*}] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set registers [registers_after $port]
        } else {
            set registers [registers_before $port]
        }
        foreach register $registers {
            lappend port_registers [list top $name [get_full_name $register]]
        }
    }
    write_rows $out_dir/port_registers.tsv {group port register_clock_pin} $port_registers

    # SUMMARY
    # Written last: a table without a complete summary beside it was left by a session that stopped.
    set out [open $out_dir/summary.txt w]
    foreach {key value} [list mode $mode corner $corner clocks $clocks parasitics $annotation \
                             top_netlist $top_netlist cluster_netlist $cluster_netlist top_spef $top_spef \
                             cluster_spef $cluster_spef nets $nets unannotated_drivers $unannotated \
                             unloaded_drivers $unloaded unclocked_registers $unclocked \
                             setup_wns $setup_wns setup_tns $setup_tns \
                             setup_failing $setup_failing hold_wns $hold_wns hold_tns $hold_tns \
                             hold_failing $hold_failing] {
        puts $out "$key $value"
    }
    dict for {clock pins} $references {
        puts $out "reference_$clock [join $pins ,]"
    }
    foreach {key value} [list complete 1] {
        puts $out "$key $value"
    }
    close $out
    puts "flat session $mode $corner: setup WNS $setup_wns ps, hold WNS $hold_wns ps"
}

if {[catch run_session message]} {
    puts "FAIL flat session [setting SIGNOFF_MODE ?]_[setting CHECKS_CORNER ?]: $message"
    exit 1
}
exit 0
