# DESIGN
set top stibnite_cor
set clock_period_ps 1018.25
set scan_chains 56
set core_clock core_clk

# SYNTHESIS
set synth_keep_modules {cor_ring_node* cor_sample_buffer* cor_code_feeder* cor_scheduler* cor_sched_* cor_result_collector* cor_collector_* cor_spine*}
set synth_blackboxes {cor_cluster}
set clock_gate_min_flops 8
set abc_delay_ps 900

# FLOORPLAN
# The outline follows the cluster: four copies and a spine set the width, and the upper pair must
# stay below 2H/3. Sizes are derived in the floorplan notes.
set cluster_width 127.008
set cluster_height 108.0
set channel 12.0
set spine_width 50.0
set core_margin 1.08
set die_width [snap [expr {2 * ($core_margin + $cluster_width + $channel) + $spine_width}] 0.432]
set die_height [snap_up [expr {1.5 * ($core_margin + 2 * $cluster_height + $channel)}] 2.16]
set macro_halo {2.0 2.0}

set notch [list [expr {2.0 * $die_width / 3}] [expr {2.0 * $die_height / 3}] $die_width $die_height]
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Clusters. A mirrored copy keeps its M4 pins on the top's tracks only when its origin is
# offset by half a track, hence the 0.024 um steps.
set spine_x0 [expr {$core_margin + $cluster_width + $channel}]
set spine_x1 [expr {$die_width - $spine_x0}]
set lower_y [snap 1.104 0.048]
set upper_y [snap [expr {$lower_y + $cluster_height + $channel - 0.024}] 0.048 0.024]
set right_x [expr {$die_width - $core_margin - $cluster_width}]

# Band. The SRAMs stand flush with the top edge, in back-to-back pairs: R0 has its pins on the
# west edge and MY on the east. From the left: the ring node, the request table, two code feeder
# pairs and two sample buffer pairs, the last nearest the spine.
set sram_width 16.72
set sram_height 84.0
set band_y [snap_down [expr {$die_height - $core_margin - $sram_height}] 0.048]
set band_x0 $core_margin
set band_x1 [lindex $notch 0]
set ring_channel 10.0
set pair_unit [expr {($band_x1 - $band_x0 - $ring_channel - 9 * $sram_width) / 9.0}]
set pair_channel [snap_down [expr {2 * $pair_unit}] 0.054]

set macro_groups {
    cluster {master cor_cluster pattern *}
    table   {master fakeram_256x128 pattern u_scheduler*}
    code    {master fakeram_256x128 pattern u_code_feeder*}
    sample  {master fakeram_256x128 pattern u_sample_buffer*}
}
set macro_slots [list \
    [list cluster $core_margin $lower_y R0] \
    [list cluster $right_x $lower_y MY] \
    [list cluster $core_margin $upper_y MX] \
    [list cluster $right_x $upper_y R180]]
set x [snap [expr {$band_x0 + $ring_channel}] 0.054 $core_margin]
lappend macro_slots [list table $x $band_y MY]
set x [expr {$x + $sram_width + $pair_channel}]
foreach group {code code sample sample} {
    lappend macro_slots [list $group $x $band_y R0] [list $group [expr {$x + $sram_width}] $band_y MY]
    set x [expr {$x + 2 * $sram_width + $pair_channel}]
}

# PINS
# Clock, samples, results and scan leave at the bottom of the spine, the ring on the left edge
# in the band. Pins alternate between two layers, so each layer keeps two pin pitches.
set pin_step 0.096
set bottom_layers {M5 M7}
set ring_layers {M4 M6}

proc pin_plan {} {
    global die_width die_height pin_step bottom_layers ring_layers band_y sram_height scan_chains

    # Scan ports that go straight to a cluster sit on that cluster's side of the spine.
    set block [ord::get_db_block]
    set left {}
    set right {}
    set own {}
    foreach name [concat [port_bits scan_in] [port_bits scan_out]] {
        set side own
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "cor_cluster"} {
                set box [$inst getBBox]
                set side [expr {[um [$box xMin]] < $die_width / 2 ? "left" : "right"}]
            }
        }
        lappend $side $name
    }
    set half [expr {[llength $own] / 2}]
    set core_ports [concat [port_bits sample_valid] [port_bits sample_data] [port_bits core_rst_n] \
        [port_bits scan_en] [port_bits test_mode] [port_bits core_clk] [port_bits result_ready] \
        [port_bits result_valid] [port_bits result_data]]
    set bottom [concat $left [lrange $own 0 [expr {$half - 1}]] $core_ports [lrange $own $half end] $right]
    set x [snap [expr {$die_width / 2 - [llength $bottom] * $pin_step / 2}] 0.192 0.012]
    place_pin_row south $bottom_layers $x $pin_step $bottom

    set ring_ports [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits ring_in_valid] \
        [port_bits ring_in_data] [port_bits ring_out_valid] [port_bits ring_out_data]]
    set y [snap [expr {$band_y + $sram_height / 2 + [llength $ring_ports] * $pin_step / 2}] 0.192 0.012]
    place_pin_row west $ring_layers $y -$pin_step $ring_ports
}

# POWER GRID
set pdn_pin_layers {M9}
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_m7_width 0.544
set pdn_m7_spacing 0.096
set pdn_m7_pitch 10.8
set pdn_m7_offset 1.0
# M8 and M9 carry no signals, so their straps stand at half the old pitch: with 21.6 um, the
# top dropped 2.78% at a cluster's supply pins against its 2.4% share (run e).
set pdn_m8_width 1.6
set pdn_m8_spacing 0.4
set pdn_m8_pitch 10.8
set pdn_m8_offset 2.0
set pdn_m9_width 1.6
set pdn_m9_spacing 0.4
set pdn_m9_pitch 10.8
set pdn_m9_offset 2.0
set pdn_band_m8_offset [expr {$pdn_m8_offset + $pdn_m8_pitch / 2 \
    + ceil(($band_y - $core_margin - $pdn_m8_offset - $pdn_m8_pitch / 2) / $pdn_m8_pitch) * $pdn_m8_pitch}]
set pdn_band_m8_straps [expr {int(floor(($die_height - $core_margin - $pdn_band_m8_offset - $core_margin) / $pdn_m8_pitch))}]
set pdn_v6_cut_pitch 0.08
set pdn_v7_cut_pitch 0.08
set pdn_v8_cut_pitch 0.114
set pdn_sram_masters {fakeram_256x128}

# SCAN
set scan_max_length 300
set scan_port_axis x                   ;# scan pins run along the bottom edge

# PLACEMENT
set place_density 0.6
# At 84,000 cells the timing-driven placer ran for over 20 minutes in its own buffering passes,
# so the top is placed for wire length and repaired afterwards.
set place_timing_driven 0
# scan_en reaches 15,000 flops within its 5 ns bound, and each unit registers its own reset, so
# plain buffering serves.
set place_buffer_gain 0
set place_setup_margin 0
set place_max_utilization 75

# ROUTING
set max_routing_layer M7              ;# M8 and M9 carry power only
