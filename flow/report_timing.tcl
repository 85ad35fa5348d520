# Timing of a saved layout at the corner of the libraries given
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built $::env(LAYOUT_TREE)

# Extracted parasitics once routed, estimates before
# The constraints pick the port budgets' reference register when they are
# read, so the parasitics come first. The estimate needs the clocks to know
# the clock nets, so the file is read once before it and once after.
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  read_spef $::env(LAYOUT_SPEF)
} else {
  read_sdc $::env(LAYOUT_CONSTRAINTS)
  estimate_parasitics -placement
}
read_sdc $::env(LAYOUT_CONSTRAINTS)

set report [open $::env(LAYOUT_REPORT) w]
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(LAYOUT_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(LAYOUT_REPORT)
report_design_area >> $::env(LAYOUT_REPORT)
