kind = "block"
kit = "asap7"
# Twice the requirements' estimate of 23,000 cells per cluster.
cells = 46000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01825
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# Utilization 53% at RTL freeze: 4,233.6 um2 of synthesized cells and 2,809 um2 of banks give a
# core of 13,288 um2. The window is 53.5% to 52.5% with the 1.08 um core margin.
[[goal]]
figure = "die_area_um2"
min = 13650
max = 13930
