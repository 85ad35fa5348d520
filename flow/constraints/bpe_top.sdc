# Engine top-level constraints, in ps and fF

# Mode
# SIGNOFF_MODE is func or shift. When it is unset, as in the flow, the func
# clocks are used and scan_en is left free, so that the shift paths are timed
# and get hold repair together with the functional ones.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "bpe_top.sdc: unknown mode '$mode'"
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

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period / 10.0) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
if {$mode eq "func"} {
    # Held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Held high while the chains shift
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# TIMING_VIEW=1 leaves out the drivers while a Liberty view is written,
# because write_timing_model would add the clock driver's delay to every arc.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every budgeted port is registered beside its pin. Delays count from the
# mean clock arrival at the top's registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Host stream
set host_share [expr {0.40 * $core_period}]
set_input_delay {*}$core_outside -max $host_share [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core_outside -max $host_share [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" host_*]

# Lookup port
set lookup_share [expr {0.50 * $core_period}]
set_input_delay {*}$core_outside -max $lookup_share [get_ports -filter "direction == input" lkup_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" lkup_*]
set_output_delay {*}$core_outside -max $lookup_share [get_ports -filter "direction == output" lkup_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" lkup_*]

# Flash stream
set flash_share [expr {0.50 * $core_period}]
set_input_delay {*}$core_outside -max $flash_share [get_ports -filter "direction == input" flash_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" flash_*]
set_output_delay {*}$core_outside -max $flash_share [get_ports -filter "direction == output" flash_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" flash_*]

# Recovery stream
set recovery_share [expr {0.45 * $core_period}]
set_input_delay {*}$core_outside -max $recovery_share [get_ports -filter "direction == input" rcv_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" rcv_*]
set_output_delay {*}$core_outside -max $recovery_share [get_ports -filter "direction == output" rcv_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" rcv_*]

# Register ring
set ring_share [expr {0.40 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_share [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_share [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chains
# Chain 23 runs through the ring domain and chains 0 to 22 through the core
# domain, so each end counts against its own clock, at 40% of its period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_share [expr {0.40 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_share [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_share [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set ring_scan_share [expr {0.40 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_share [get_ports {scan_in[23]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_outside -max $ring_scan_share [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[23]}]

# scan_en only changes while the clocks run at the shift rate, so its tree
# may take the whole core period in the flow. The partitions take 40% of it.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and go only to the two-flop
# synchronizers of both domains. They get a zero delay on their own clock, so
# that no input is left unclocked, and the bounds below replace their checks.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# The core reset reaches its synchronizers within one core period, like a crossing
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# No hold check on an asynchronous reset; the bound above stays
set_false_path -hold -from [get_ports rst_n]
# The ring reset reaches its synchronizers within one core period, like a crossing
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
# No hold check on an asynchronous reset; the bound above stays
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# The toggle handshake holds its data until the far side has seen the toggle
# through a two-flop synchronizer, and that side samples the data at least one
# of its own periods after the toggle arrives. Any bound up to the shorter
# period keeps the data ahead of the toggle, so one core period bounds every
# path between the domains, clock latencies left out.

# Ring to core: request toggle, held frame data and the synchronized ring reset
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# Core to ring: acknowledge toggle, read data, status and the synchronized core reset
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# The clocks are asynchronous, so no hold check applies from ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold check applies from core to ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
