kind = "block"
kit = "asap7"
# twice the planned 17,000 cells, corrected from the first synthesis
cells = 34000

[limits]
# partition's share of the 3% static drop per rail
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# core clock, 870 MHz base
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1494
uncertainty_ns = [0.008, 0.0345]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# frozen outline, 88.074 x 148.230 um, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 13056.0
