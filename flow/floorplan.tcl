source [file join [file dirname [info script]] common.tcl]
open_stage synth
set block [ord::get_db_block]

# OUTLINE
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The notch belongs to the neighbouring block: no row, cell, pin, wire or strap of ours enters it.
if {[info exists notch]} {
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMax]] <= $notch_y0 + 1e-6} {
            continue
        }
        set keep_sites [expr {int(floor(($notch_x0 - [um [$box xMin]]) / [um [$row getSpacing]] + 1e-6))}]
        set name [$row getName]
        set origin [$row getOrigin]
        set site_master [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        if {$keep_sites > 0} {
            odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $keep_sites $spacing
        }
    }
    odb::dbBlockage_create $block [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]
    foreach layer_name $notch_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]
    }
}

# MACROS
proc group_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set pending [dict create]
dict for {group spec} $macro_groups {
    dict set pending $group [group_instances [dict get $spec master] [dict get $spec pattern]]
}
foreach slot $macro_slots {
    lassign $slot group x y orient
    set names [dict get $pending $group]
    if {[llength $names] == 0} {
        error "floorplan: macro group $group has fewer instances than slots"
    }
    dict set pending $group [lassign $names name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "macro %-48s %-6s %9.3f %9.3f" $name $orient $x $y]
}
dict for {group names} $pending {
    if {[llength $names] > 0} {
        error "floorplan: macro group $group has no slot for [join $names]"
    }
}

# PINS
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set bit_name [$bterm getName]
        if {[string first "$name\[" $bit_name] == 0 && [regexp {\[([0-9]+)\]$} $bit_name -> index]} {
            lappend bits [list $index $bit_name]
        }
    }
    if {[llength $bits] == 0} {
        error "floorplan: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places pins one after another along an edge, cycling through the layers, and returns the
# position after the last one.
proc place_pin_row {edge layers position step names} {
    global die_width die_height
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $edge {
            east   { set location [list [expr {$die_width - 0.12}] $position]; set size [list 0.24 $width] }
            west   { set location [list 0.12 $position]; set size [list 0.24 $width] }
            south  { set location [list $position 0.12]; set size [list $width 0.24] }
            north  { set location [list $position [expr {$die_height - 0.12}]]; set size [list $width 0.24] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
        incr index
    }
    return $position
}

pin_plan
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place in the pin plan"
    }
}

# TAPS
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

close_stage floorplan
