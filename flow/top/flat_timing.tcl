# Setup and hold of the whole engine, flat across the levels, in one mode at one corner
source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
foreach figure [list $setup $hold $tns] {
  if { ![string is double -strict $figure] } {
    flat_fail "$mode $corner: slack '$figure' is not a number"
  }
}

# Worst slack apart from the top's ports
set ::clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::clock_ports [get_full_name $source]
  }
}

proc inner_worst { delay } {
  # a path's pins run from its end back to its start, the clock tree included
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $delay -slack_max 100 \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if { [$end is_output_delay] } {
      continue
    }
    set start [get_full_name [lindex [[$end path] pins] end]]
    if { [get_ports -quiet $start] ne "" && $start ni $::clock_ports } {
      continue
    }
    set slack [$end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return "over 100"
  }
  return [sta::format_time $worst 1]
}
set inner_setup [inner_worst max]
set inner_hold [inner_worst min]

set report [open $::env(FLAT_REPORT) w]
puts $report "mode $mode corner $corner partitions [llength $::flat_partitions]"
puts $report "setup $setup ps"
puts $report "hold $hold ps"
puts $report "tns $tns ps"
puts $report "setup without port paths $inner_setup ps"
puts $report "hold without port paths $inner_hold ps"
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(FLAT_REPORT)

set figures "setup $setup ps, hold $hold ps; without port paths setup $inner_setup ps, hold $inner_hold ps"
if { $setup < 0 || $hold < 0 } {
  flat_fail "$mode $corner: $figures"
}
puts "FLAT PASS $mode $corner: $figures"
