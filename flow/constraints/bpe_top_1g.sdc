# Engine top level at 1 GHz

# The 870 MHz constraints take the period from CORE_PERIOD_PS. Without it
# they would time the base, so the 1 GHz layout refuses to run.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "bpe_top_1g.sdc: CORE_PERIOD_PS is not set"
}
source flow/constraints/bpe_top.sdc

# Setup uncertainty
# 3% of 1000 ps is 30 ps, but the locked limits keep the base clock's 34.5 ps,
# so the larger one stands.
set_clock_uncertainty -setup [expr {max(34.5, ceil(3.0 * $core_period / 10.0) / 10.0)}] [get_clocks core_clk]
