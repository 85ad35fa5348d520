# The top's constraints with core_clk arriving 700 ps late, beyond the insertion limit
source flow/constraints/bpe_top.sdc
set_clock_latency -source 700 [get_clocks core_clk]
