source [file join [file dirname [info script]] common.tcl]
open_stage floorplan
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

if {$level eq "stibnite_cor"} {
    add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
        -pitch $pdn_m6_pitch -offset $pdn_m6_offset
    add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
        -pitch $pdn_m7_pitch -offset $pdn_m7_offset
    add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
        -pitch $pdn_m8_pitch -offset $pdn_m8_offset
    add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
        -pitch $pdn_m9_pitch -offset $pdn_m9_offset

    # The band's SRAMs draw about 2 W/mm2, so M8 gets extra straps between the regular ones there.
    add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
        -pitch $pdn_m8_pitch -offset $pdn_band_m8_offset -number_of_straps $pdn_band_m8_straps

    add_pdn_connect -grid core -layers {M5 M6}
    # Cut pitches keep the V6 and V8 arrays of pdngen apart by the deck's spacing.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $pdn_v7_cut_pitch
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_v8_cut_pitch
}

# SRAM GRIDS
# The SRAMs' supply bars run on M4 across the whole macro, and the core's M5 straps pass over
# it, so vias where they cross are all that an SRAM needs.
foreach master $pdn_sram_masters {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid $master -layers {M4 M5}
}

# CLUSTER GRID
if {$level eq "stibnite_cor"} {
    define_pdn_grid -name cluster -voltage_domains CORE -macro -cells cor_cluster -halo {0 0 0 0}
    add_pdn_connect -grid cluster -layers {M5 M6}
}

pdngen

# NOTCH
# The notch's routing obstructions keep pdngen out of it. This holds it to that.
if {[info exists notch]} {
    set notch_x0 [dbu [lindex $notch 0]]
    set notch_y0 [dbu [lindex $notch 1]]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] > $notch_x0 && [$sbox yMax] > $notch_y0} {
                    error "pdn: $net_name has a shape in the notch at [um [$sbox xMin]] [um [$sbox yMin]]"
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
                        error "pdn: $net_name has a pin in the notch at [um [$box xMin]] [um [$box yMin]]"
                    }
                }
            }
        }
    }
}

# Every supply shape and pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

close_stage pdn
