source [file join [file dirname [info script]] common.tcl]
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# SDFH differs from DFFHQN only by SE and SI, but odb refuses a master with more pins, so each
# flop is made again under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred come with SE tied low. In shift their registers must see the
# clock, so SE joins scan_en as in cor_clock_gate.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tied 1
    if {$net ne "NULL"} {
        set tied [expr {[llength [$net getBTerms]] == 0}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr joined
    }
}
puts "scan: $joined clock gates joined to scan_en"

# ROUGH PLACEMENT
# Chains are stitched by location, so the flops get a first placement here. The placement
# stage starts again from it.
global_placement -density $place_density -skip_io

# CLOCK DOMAINS
# A flop's clock is traced up through clock gates, buffers and inverters to a port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by $master_name"
        }
    }
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_source [$inst findITerm CLK]] [list [$inst getName] $x $y]
}

# CHAINS PER DOMAIN
# Chains are shared out in proportion to each clock's flops, at least one each.
set total_flops 0
dict for {clock flops} $domains {
    incr total_flops [llength $flops]
}
set chain_counts [dict create]
set assigned 0
dict for {clock flops} $domains {
    set count [expr {max(1, int(floor(double($scan_chains) * [llength $flops] / $total_flops)))}]
    dict set chain_counts $clock $count
    incr assigned $count
}
while {$assigned < $scan_chains} {
    set longest {}
    set longest_length 0
    dict for {clock flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $chain_counts $clock]}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chain_counts $longest
    incr assigned
}

# SYNCHRONIZERS
# A chain may not end on the first stage of a synchronizer. cor_sync names its stages stage1 and
# stage2, so a first stage is a flop with a stage1 name whose stage2 partner exists.
proc is_sync_first_stage {name} {
    set partner [string map {stage1 stage2} $name]
    return [expr {[string first stage1 $name] >= 0 && [[ord::get_db_block] findInst $partner] ne "NULL"}]
}

# ORDER
# Flops are ordered along a serpentine over horizontal bands, one band per chain, and cut into
# chains of equal length, so that each chain stays within its band.
set chains {}
dict for {clock flops} $domains {
    set count [dict get $chain_counts $clock]
    set by_y [lsort -integer -index 2 $flops]
    set size [llength $by_y]
    set order {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $size / $count}]
        set last [expr {($band + 1) * $size / $count - 1}]
        set row [lsort -integer -index 1 [lrange $by_y $first $last]]
        if {$band % 2} {
            set row [lreverse $row]
        }
        lappend order {*}$row
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $size / $count}]
        set last [expr {($chain + 1) * $size / $count - 1}]
        set members [lmap flop [lrange $order $first $last] {lindex $flop 0}]
        if {[llength $members] > $scan_max_length} {
            error "scan: a chain of [llength $members] flops on $clock exceeds $scan_max_length"
        }
        set end [expr {[llength $members] - 1}]
        while {$end > 0 && [is_sync_first_stage [lindex $members $end]]} {
            incr end -1
        }
        if {$end != [llength $members] - 1} {
            set tail [lindex $members end]
            lset members end [lindex $members $end]
            lset members $end $tail
        }
        lappend chains [list $clock $members]
    }
}

# PORTS
# Chains take the scan ports 0 to scan_chains-1 in the order of their pins along the edge, so
# that neighbouring bands meet neighbouring pins.
proc pin_position {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_centre {members} {
    set x 0
    set y 0
    foreach name $members {
        lassign [[[ord::get_db_block] findInst $name] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend ports [list $index {*}[pin_position [$block findBTerm "scan_in\[$index\]"]]]
}
set axis [expr {$scan_port_axis eq "x" ? 1 : 2}]
set ports [lsort -integer -index $axis $ports]
set ordered_chains [lsort -integer -index $axis [lmap chain $chains {list $chain {*}[chain_centre [lindex $chain 1]]}]]

set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-5s %-10s %6s  %-40s %s" chain clock flops first last]
foreach port $ports entry $ordered_chains {
    set index [lindex $port 0]
    lassign [lindex $entry 0] clock members
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]

    # start nearer to the scan input pin
    lassign [lrange $port 1 2] pin_x pin_y
    lassign [[$block findInst [lindex $members 0]] getLocation] head_x head_y
    lassign [[$block findInst [lindex $members end]] getLocation] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)
        && ![is_sync_first_stage [lindex $members 0]]} {
        set members [lreverse $members]
    }

    # stitch
    set previous $scan_in
    foreach name $members {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties each scan output low, through a buffer or straight from a tie cell. That
    # driver lets go of the port, and a buffer from the last flop takes its place.
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match BUF* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out

    puts $report [format "%-5d %-10s %6d  %-40s %s" $index $clock [llength $members] [lindex $members 0] [lindex $members end]]
}
close $report

# Tie cells that drove only clock gate enables or scan outputs
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}
global_connect

set report [open $build_dir/scan_chains.txt]
puts [read $report]
close $report

close_stage scan
