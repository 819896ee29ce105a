# DESIGN
set top cor_cluster
set clock_period_ps 1018.25
set scan_chains 20
set core_clock core_clk

# SYNTHESIS
set synth_keep_modules {cor_engine* cor_swap_ctrl*}
set synth_blackboxes {}
set clock_gate_min_flops 8             ;# smaller enable groups keep their feedback mux
set abc_delay_ps 900

# FLOORPLAN
# Sizes are derived in the floorplan notes. Widths sit on 0.432 um (sites and M1, M3, M5
# tracks) and heights on 2.16 um (rows and M4 tracks), so that mirrored copies stay on track.
set die_width 127.008
set die_height 108.0
set core_margin 1.08
set macro_halo {2.0 2.0}

# Banks stand in back-to-back pairs on the south edge. R0 puts a bank's pins on its west
# edge, MY on its east edge, so the outer edge of each pair faces a channel of logic.
set bank_width 16.72
set bank_height 42.0
set bank_y 2.16                        ;# on a row and an M4 track, one row pair above the core edge
set bank_free [expr {$die_width - 2 * $core_margin - 4 * $bank_width}]
set side_channel [snap [expr {$bank_free / 4}] 0.054]
set pair_left [expr {$core_margin + $side_channel}]
set pair_right [snap [expr {$die_width - $core_margin - $side_channel - 2 * $bank_width}] 0.054 $core_margin]

set macro_groups {
    bank {master fakeram_256x64 pattern *}
}
set macro_slots [list \
    [list bank $pair_left $bank_y R0] \
    [list bank [expr {$pair_left + $bank_width}] $bank_y MY] \
    [list bank $pair_right $bank_y R0] \
    [list bank [expr {$pair_right + $bank_width}] $bank_y MY]]

# PINS
# Every port is on the east edge within 30 um of the north-east corner, so that it faces the
# hub in all four placements. M4 tracks sit at 0.012 + 0.048 k; a pin takes every third.
set pin_layer M4
set pin_pitch 0.144
set pin_first_y [snap_down [expr {$die_height - 1.0}] 0.048 0.012]
set pin_groups {
    {issue_valid issue_data}
    {ret_valid ret_data}
    {core_clk}
    {rst_n}
    {smp_valid smp_first smp_epoch smp_data}
    {code_valid code_tag code_word}
    {scan_en test_mode}
    {scan_in scan_out}
}
set pin_group_gap 0.432                ;# keeps the clock pin apart from its neighbours

# POWER GRID
set pdn_pin_layers {M5}
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_sram_masters {fakeram_256x64}

# SCAN
set scan_max_length 300
set scan_port_axis y                   ;# scan pins run down the east edge

# PLACEMENT
set place_density 0.62
set place_timing_driven 1
set place_buffer_gain 0
set place_setup_margin 0
set place_max_utilization 75

# ROUTING
set max_routing_layer M5              ;# the top connects from M6

proc pin_plan {} {
    global pin_groups pin_layer pin_first_y pin_pitch pin_group_gap
    set y $pin_first_y
    foreach group $pin_groups {
        set names [concat {*}[lmap port $group {port_bits $port}]]
        set y [expr {[place_pin_row east $pin_layer $y -$pin_pitch $names] + $pin_pitch - $pin_group_gap}]
    }
}
