# Engine top level at 900 MHz, for synthesis of the next stepping's netlist

# Synthesis reads constraints from this folder only, so this file repeats
# what eco/constraints/bpe_top.sdc adds to the frozen constraints.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "bpe_top_eco.sdc: CORE_PERIOD_PS is not set"
}
source flow/constraints/bpe_top.sdc

# Setup uncertainty
# The locked limits keep the base clock's 34.5 ps, above 3% of 1111.1 ps.
set_clock_uncertainty -setup [expr {max(34.5, ceil(3.0 * $core_period / 10.0) / 10.0)}] [get_clocks core_clk]
