source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] handoff_ports.tcl]
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(HANDOFF_WORK)
set failures {}

# ABSTRACT
read_lef $tech_lef
read_lef $handoff_dir/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$level.lef has no macro $level"
}
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($scale)}]
set height [expr {[$master getHeight] / double($scale)}]
set lines [list [format "%s.lef: macro %s, %.3f x %.3f um, class %s, %d pins" $level $level $width $height \
    [$master getType] [llength [$master getMTerms]]]]

# Nothing of the abstract may reach into the notch. A level without one has its notch corner at
# the outline's upper right, where nothing can lie beyond it.
lassign [list $width $height] notch_x0 notch_y0
if {[info exists notch]} {
    lassign $notch notch_x0 notch_y0
}
proc in_notch {box} {
    global scale notch_x0 notch_y0 width height
    return [expr {[$box xMax] / $scale > $notch_x0 + 1e-6 && [$box yMax] / $scale > $notch_y0 + 1e-6
                  && $notch_x0 < $width && $notch_y0 < $height}]
}

set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstruction_layers $layer
    if {[in_notch $box]} {
        lappend failures "obstruction on $layer in the notch"
    }
}
set power_pins {}
set signal_pins {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[in_notch $box]} {
                lappend failures "pin [$mterm getName] in the notch"
            }
            if {$type in {POWER GROUND}} {
                dict lappend power_pins [$mterm getName] [[$box getTechLayer] getName]
            }
        }
    }
    if {$type ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
    }
}
for {set index 1} {$index <= [string range $max_routing_layer 1 end]} {incr index} {
    if {![dict exists $obstruction_layers M$index]} {
        lappend failures "no obstruction on M$index"
    }
}
lappend lines "obstructions: [join [lmap {layer count} $obstruction_layers {string cat "$layer $count"}] {, }]"
dict for {pin layers} $power_pins {
    lappend lines "supply pin $pin: [llength $layers] shapes on [lsort -unique $layers]"
}
if {[dict size $power_pins] == 0} {
    lappend failures "no supply pins"
}

# TIMING MODEL
# The model is timed in a wrapper that drives every pin from a port of its own, with the
# functional SDC's clocks and loads, and each port's delay 0 at the edge of its clock.
read_liberty $handoff_dir/${level}_$corner.lib
set channel [open $handoff_dir/${level}.v]
set header [read $channel 200000]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $header]
set wrapper $out_dir/${level}_wrapper_$corner.v
set channel [open $wrapper w]
set names [lmap {line direction range name} $declarations {set name}]
puts $channel "module ${level}_wrapper ([join $names {, }]);"
foreach {line direction range name} $declarations {
    puts $channel " $direction $range$name;"
}
puts $channel " $level u_block ([join [lmap name $names {string cat ".$name\($name\)"}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level}_wrapper

set model_pins {}
foreach pin [get_pins u_block/*] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $power_pins $name]} {
        lappend model_pins $name
    }
}
set model_pins [lsort $model_pins]
if {[lsort $signal_pins] ne $model_pins} {
    lappend failures "the LEF's signal pins and the model's pins differ"
}
lappend lines "model ${level}_$corner: [llength $model_pins] pins, the LEF's signal pins exactly"

set channel [open $handoff_dir/${level}_func.sdc]
set text [read $channel]
close $channel
foreach {line command} [regexp -all -inline -line {^(create_clock|set_propagated_clock|set_load) .*$} $text] {
    eval $line
}
dict for {key clock} [port_delay_clocks $text] {
    lassign $key command ports
    $command 0 -clock $clock -add_delay [get_ports $ports]
}
write_port_timing $out_dir/model_$corner.tsv

set channel [open $out_dir/abstract_$corner.rpt w]
foreach line $lines {
    puts $channel $line
}
foreach failure $failures {
    puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "FAIL abstract and model read-back" : "PASS abstract and model read-back"}]
close $channel
if {[llength $failures]} {
    exit 1
}
