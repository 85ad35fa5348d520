# Packer partition constraints, in ps and fF

# Mode
# SIGNOFF_MODE is func or shift. When it is unset, as in the flow, the func
# clock is used and scan_en is left free, so that the shift paths are timed
# and get hold repair together with the functional ones.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "bpe_packer.sdc: unknown mode '$mode'"
}

# core_clk
# CORE_PERIOD_PS lets the ECO configuration raise the clock to 900 MHz.
set core_period 1149.4
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
if {$mode eq "shift"} {
    set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period / 10.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The log-unit buffers have a typical view only, so their delays
# carry 10% instead of the 5% that the cells get.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
if {$mode eq "func"} {
    # Held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Held high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# TIMING_VIEW=1 leaves out the drivers while the block's Liberty is written,
# because write_timing_model would add the clock driver's delay to every arc.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered beside its pin, and the top takes 60% of the period
# on its side, so the packer keeps 40% between the pin and its flop. This
# holds for flash_* and rcv_* too, which the top passes through its own pin
# flops. Delays count from the mean clock arrival at the packer's registers
# once the tree is built, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {0.6 * $core_period}]

# Record stream from the parser
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" rec_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rec_*]

# Credits, offsets and commit decisions to the top
set_output_delay {*}$outside -max $top_share [get_ports {rec_credit ptr_* cmt_*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_credit ptr_* cmt_*}]

# Recovered records to the top
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" rrec_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rrec_*]
set_input_delay {*}$outside -max $top_share [get_ports rrec_credit]
set_input_delay {*}$outside -min 0 [get_ports rrec_credit]

# Flash stream
set_output_delay {*}$outside -max $top_share [get_ports -filter "direction == output" flash_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" flash_*]
set_input_delay {*}$outside -max $top_share [get_ports flash_tready]
set_input_delay {*}$outside -min 0 [get_ports flash_tready]

# Recovery stream
set_input_delay {*}$outside -max $top_share [get_ports -filter "direction == input" rcv_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rcv_*]
set_output_delay {*}$outside -max $top_share [get_ports rcv_tready]
set_output_delay {*}$outside -min 0 [get_ports rcv_tready]

# Status
set_output_delay {*}$outside -max $top_share [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $top_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
