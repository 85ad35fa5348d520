# Engine top level at 900 MHz, after the netlist freeze

# The frozen constraints take the period from CORE_PERIOD_PS. Without it they
# would time the 870 MHz base, so the ECO refuses to run.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "eco/constraints/bpe_top.sdc: CORE_PERIOD_PS is not set"
}
source flow/constraints/bpe_top.sdc

# Setup uncertainty
# The frozen file gives 3% of 1111.1 ps, 33.4 ps, but the locked limits keep
# the base clock's 34.5 ps (3.1% of the new period), so the larger one stands.
set_clock_uncertainty -setup [expr {max(34.5, ceil(3.0 * $core_period / 10.0) / 10.0)}] [get_clocks core_clk]
