# ENVIRONMENT
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set num_threads $::env(NUM_THREADS)
set sdc_file $::env(SDC_FILE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)

# KIT
set site asap7sc7p5t
set vt_tags {L R SL}                   ;# LVT first: it gives the flops and the mapped logic
set corner_tags {ss SS ff FF tt TT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_master BUFx2_ASAP7_75t_L
set icg_master ICGx1_ASAP7_75t_R       ;# the same cell that cor_clock_gate instantiates

# Small xp cells crowd the pins of their neighbours, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

proc vt_name {tag} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
}

proc liberty_files {corner {tags {}}} {
    global lib_dir vt_tags corner_tags
    if {$tags eq {}} {
        set tags $vt_tags
    }
    set upper [dict get $corner_tags $corner]
    set files {}
    foreach tag $tags {
        set vt [vt_name $tag]
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                       SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $upper].lib
        }
    }
    return $files
}

# MACROS
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib]
if {$level eq "stibnite_cor"} {
    lappend macro_lefs $platform_dir/lef/fakeram_256x128.lef $::env(CLUSTER_VIEWS)/cor_cluster.lef
    lappend macro_libs $platform_dir/lib/NLDM/fakeram_256x128.lib
}

proc macro_liberty_files {corner} {
    global macro_libs level
    set files $macro_libs
    if {$level eq "stibnite_cor"} {
        lappend files $::env(CLUSTER_VIEWS)/cor_cluster_$corner.lib
    }
    return $files
}

# GRID
proc snap {value pitch {offset 0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc snap_up {value pitch {offset 0}} {
    return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch {offset 0}} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# LEVEL SETTINGS
source [file join [file dirname [info script]] $level.tcl]

# SESSION
proc read_timing {corner} {
    suppress_message STA 1212
    foreach file [concat [liberty_files $corner] [macro_liberty_files $corner]] {
        read_liberty $file
    }
}

proc set_flow_constraints {} {
    global sdc_file dont_use_cells platform_dir
    read_sdc $sdc_file
    set_dont_use $dont_use_cells

    # Estimated parasitics use the kit's layer values. The clock estimate follows M5, whose
    # 19 ohm/um is far from the platform's blended 51 ohm/um. The platform gives M8 and M9 no
    # resistance, which stops the grid analysis, so they take the extraction rules' values.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Tracks exist only from the floorplan on, and the layer range needs them.
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} { set_routing_layers -signal M2-$::max_routing_layer }
}

proc open_stage {stage} {
    global build_dir num_threads
    set_thread_count $num_threads
    read_db $build_dir/$stage.odb
    read_timing ss
    set_flow_constraints
}

# REPORTS
proc instance_counts {} {
    set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0 lvt 0 rvt 0 area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + $area}]
        switch -glob $name {
            DFF* { dict incr counts flops }
            SDF* { dict incr counts scan_flops }
            ICG* { dict incr counts clock_gates }
            BUF* - HB* { dict incr counts buffers }
        }
        switch -glob $name {
            *_SL { dict incr counts slvt }
            *_L { dict incr counts lvt }
            *_R { dict incr counts rvt }
        }
    }
    return $counts
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {[info exists ::notch]} {
        lassign $::notch x0 y0 x1 y1
        set core_area [expr {$core_area - ($x1 - $x0) * ($y1 - $y0)}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [list $core_area $used]
}

# Start, end, slack and cell depth of the worst setup paths, one per endpoint.
proc worst_paths {count args} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set depth 0
        set previous {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst ne "" && [get_property $pin direction] eq "output"} {
                set cell [get_full_name $inst]
                if {$cell ne $previous} {
                    incr depth
                    set previous $cell
                }
            }
        }
        lappend rows [list [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]] \
                          [get_property $path_end slack] $depth]
    }
    return $rows
}

proc write_stage_report {stage {path_count 10}} {
    global build_dir level
    set counts [instance_counts]
    set report [open $build_dir/$stage.rpt w]
    puts $report "level $level, stage $stage"
    puts $report [format "cells %d (flops %d, scan flops %d, clock gates %d, buffers %d), taps %d, macros %d" \
        [dict get $counts cells] [dict get $counts flops] [dict get $counts scan_flops] \
        [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
    set cells [expr {max(1, [dict get $counts cells])}]
    puts $report [format "vt: lvt %d, rvt %d, slvt %d (%.1f%% of cells)" [dict get $counts lvt] \
        [dict get $counts rvt] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / $cells}]]
    puts $report [format "standard cell area %.1f um2" [dict get $counts area]]
    set block [ord::get_db_block]
    if {[[$block getCoreArea] dx] > 0} {
        lassign [core_utilization] core_area used
        puts $report [format "core %.1f um2, cells and macros %.1f um2, utilization %.1f%%" $core_area $used [expr {100.0 * $used / $core_area}]]
    }
    puts $report [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $report [format "%-8s %-6s  %-60s %s" slack depth startpoint endpoint]
    foreach row [worst_paths $path_count] {
        lassign $row start end slack depth
        puts $report [format "%8.1f %-6d  %-60s %s" $slack $depth $start $end]
    }
    puts $report "register to register"
    foreach row [worst_paths $path_count -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
        lassign $row start end slack depth
        puts $report [format "%8.1f %-6d  %-60s %s" $slack $depth $start $end]
    }
    close $report
    set report [open $build_dir/$stage.rpt]
    puts [read $report]
    close $report
}

proc close_stage {stage {path_count 10}} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_stage_report $stage $path_count
}
