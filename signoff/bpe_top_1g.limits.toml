kind = "block"
kit = "asap7"
# twice the planned 15,000 cells of the top's own logic, corrected from the first synthesis
cells = 30000

[limits]
# top's share of the 3% static drop per rail
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# register ring, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# host stream
[[timing.port]]
name = ["host_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# lookup port
[[timing.port]]
name = ["lkup_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# flash stream
[[timing.port]]
name = ["flash_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# recovery stream
[[timing.port]]
name = ["rcv_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one host beat each cycle, sustained
[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

# lookup answer without contention
[[goal]]
figure = "bench_idle_lookup_cycles"
max = 11

# frozen outline, 345.384 x 157.680 um, sized by the partitions at 54%
[[goal]]
figure = "die_area_um2"
max = 54461.0
