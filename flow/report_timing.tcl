# Slow-corner timing of a saved layout
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# The level's own SDC on top, for the derates that the flow's copy lacks
set ::clock_tree_built [get_property [lindex [all_clocks] 0] is_propagated]
read_sdc $::env(LAYOUT_CONSTRAINTS)
estimate_parasitics -placement

set report [open $::env(LAYOUT_REPORT) w]
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(LAYOUT_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(LAYOUT_REPORT)
report_design_area >> $::env(LAYOUT_REPORT)
