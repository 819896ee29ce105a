source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(HANDOFF_WORK)

# SESSION
# One mode and one corner a session, as for the cluster's views: with several corners loaded, a
# timing model takes the slow corner's delays. The extraction is read before the constraints,
# whose port delays count from a register's clock arrival.
set_thread_count $num_threads
read_db $build_dir/final.odb
read_timing $corner
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# The views are written from the project's constraints less their driving cells. A timing model
# counts a port's driving cell into its arcs, on the clock pin into every arc, and the chip drives
# every pin from cells of its own, whose delay its timing adds again. The delivered SDC is
# written from the same session, so it carries no driving cell either.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set driver_lines [regexp -all -inline -line {^set_driving_cell .*$} $text]
if {[llength $driver_lines] == 0} {
    error "handoff: $sdc_file sets no driving cell, so the line to take out has moved"
}
regsub -all -line {^set_driving_cell .*$} $text {} text
set sdc_file $out_dir/${level}_${mode}_${corner}_undriven.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
set_flow_constraints
set_propagated_clock [all_clocks]
report_parasitic_annotation

# CONSTRAINTS
# The SDC is written with its port delays resolved to a register's clock pin, so that it stands
# without the sign-off's procedures. The units go in first, since write_sdc leaves them to the
# library.
set sdc_file $out_dir/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 3 $sdc_file.raw
set channel [open $sdc_file.raw]
set text [read $channel]
close $channel
file delete $sdc_file.raw
regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel

# The session's slack, which the SDC must give again when it is read back.
write_port_slack $out_dir/${level}_${mode}_$corner.ports
set channel [open $out_dir/${level}_${mode}_$corner.slack w]
puts $channel [format "setup_wns %.3f\nsetup_tns %.3f\nhold_wns %.3f\nhold_tns %.3f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $channel

# Clock arrival at every reference pin of the SDC, at this corner.
set channel [open $out_dir/${level}_${mode}_$corner.references w]
foreach pin_name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
    regexp {\{([^\}]+)\}} $pin_name -> pin_name
    set pin [get_pins $pin_name]
    puts $channel [format "%s\t%.2f\t%.2f" $pin_name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $channel

if {$mode ne "func"} {
    exit
}

# TIMING MODEL
# write_timing_model sets the port delays, the external loads and the derates aside, so the model
# holds the block's own delays without on-chip variation.
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

if {$corner ne "ss"} {
    exit
}

# ABSTRACT
# Every signal layer is blocked over the outline less the notch, which stays free for the sensor
# hub. M8 keeps only its supply straps as obstructions, and M9 carries the supply pins.
set lef_file $out_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set outline [list $die_box]
if {[info exists notch]} {
    lassign $notch notch_x0 notch_y0
    lassign $die_box x0 y0 x1 y1
    set outline [list [list $x0 $y0 $x1 $notch_y0] [list $x0 $notch_y0 $notch_x0 $y1]]
}

proc clip_to_outline {box} {
    global outline
    lassign $box x0 y0 x1 y1
    set pieces {}
    foreach part $outline {
        lassign $part px0 py0 px1 py1
        set cx0 [expr {max($x0, $px0)}]
        set cy0 [expr {max($y0, $py0)}]
        set cx1 [expr {min($x1, $px1)}]
        set cy1 [expr {min($y1, $py1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
            lappend pieces [list $cx0 $cy0 $cx1 $cy1]
        }
    }
    return $pieces
}

set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}

proc inside_pin {layer box} {
    global pin_boxes
    lassign $box x0 y0 x1 y1
    foreach pin $pin_boxes {
        lassign $pin pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
            return 1
        }
    }
    return 0
}

set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            if {![inside_pin $layer $rect]} {
                dict lappend straps $layer $rect
            }
        }
    }
}

# The writer's obstructions are replaced layer by layer.
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set result {}
set obstructions {}
set layer {}
set in_obstruction 0
foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
        set in_obstruction 1
        continue
    }
    if {$in_obstruction && $word eq "END"} {
        set in_obstruction 0
        continue
    }
    if {!$in_obstruction} {
        lappend result $line
        continue
    }
    if {$word eq "LAYER"} {
        set layer [string trimright [lindex $line 1] ";"]
        dict set obstructions $layer {}
    } elseif {$word eq "RECT"} {
        dict lappend obstructions $layer [lrange [string map {";" ""} $line] 1 4]
    }
}

# Above the signal layers, only the straps are kept.
set blocks {}
for {set index 1} {$index <= [string range $max_routing_layer 1 end]} {incr index} {
    dict set blocks M$index $outline
}
dict for {layer boxes} $obstructions {
    if {[regexp {^M[0-9]+$} $layer]} continue
    foreach box $boxes {
        foreach piece [clip_to_outline $box] {
            dict lappend blocks $layer $piece
        }
    }
}
dict for {layer boxes} $straps {
    dict set blocks $layer $boxes
}

set end [lsearch -exact $result "END $level"]
set obstruction_lines [list "  OBS"]
dict for {layer boxes} $blocks {
    lappend obstruction_lines "    LAYER $layer ;"
    foreach box $boxes {
        lappend obstruction_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
    }
}
lappend obstruction_lines "  END"
set result [linsert $result $end {*}$obstruction_lines]
set channel [open $lef_file w]
puts -nonewline $channel [join $result \n]
close $channel
