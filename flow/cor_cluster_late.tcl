# DESIGN RULES
# Repair aims this far (percent) inside the slew and capacitance limits: extracted wires read
# slower than the estimates, and run e ended with pins up to 10% (cluster) and 38% (top) over
# the 320 ps slew limit at SS.
set repair_slew_margin 20
set repair_cap_margin 10

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 30
set cts_trim_rounds 8
set cts_trim_window_ps 15
set cts_trim_buffer BUFx4_ASAP7_75t_L
set cts_sram_advance_ps 35
set cts_sram_buffer BUFx8_ASAP7_75t_L
set cts_setup_margin 0
set cts_hold_margin 10                 ;# flat hold inside the cluster reads a few ps worse than alone

# GLOBAL ROUTE
set route_adjustment 0.25
set route_setup_margin 0
set route_hold_margin 10

# ECO
# Sign-off judges clock slew at TT against 60 ps; clock leaves read about 1.45 times their TT slew
# at SS.
set eco_clock_slew_ps 80
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5
set eco_hold_margin 5

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
