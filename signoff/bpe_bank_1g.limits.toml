kind = "block"
kit = "asap7"
# twice the planned 8,000 cells, corrected from the first synthesis
cells = 16000

[limits]
# partition's share of the 3% static drop per rail
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power: the specification's figures for the 870 MHz base, scaled by 1000/870
[power]
macro_mw.fakeregfile_128x64 = 1.7242
macro_mw.fakeregfile_64x64 = 1.1495

# core clock, 1 GHz speed grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# frozen outline, 93.366 x 65.880 um, from 54% utilization
[[goal]]
figure = "die_area_um2"
max = 6151.0
