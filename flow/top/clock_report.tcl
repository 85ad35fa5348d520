# Clock insertion and skew of core_clk, flat across the levels, at one corner
# Latencies are nominal (derates at 1), because the 5% OCV belongs to the
# timing checks and the insertion and skew limits describe the tree itself.
# Skew is taken as the spread of arrival over every register of the engine,
# which bounds the skew of any pair joined by a path. Clock gates and the
# memories' clock pins are not registers and stay out.
source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_CORNER)
set insertion_limit 595.0
set skew_limit 100.0
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Arrival at every register clock pin, by level
set levels [dict create]
foreach pin [get_pins -quiet [all_registers -clock_pins -clock core_clk]] {
  set name [get_full_name $pin]
  set level top
  foreach partition $::flat_partitions {
    if { [string match "$partition/*" $name] } {
      set level $partition
    }
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    flat_fail "$corner: no clock arrival at $name"
  }
  dict lappend levels $level [list $early $late]
}
foreach level [concat top $::flat_partitions] {
  if { ![dict exists $levels $level] } {
    flat_fail "$corner: no core_clk register found in $level"
  }
}

set report [open $::env(FLAT_REPORT) w]
puts $report "corner $corner, core_clk, nominal delays, times in ps"
puts $report [format "%-12s %9s %9s %9s %9s" level registers earliest latest spread]
set insertion 0.0
set earliest inf
foreach level [dict keys $levels] {
  set pins [dict get $levels $level]
  set low [tcl::mathfunc::min {*}[lmap pair $pins {lindex $pair 0}]]
  set high [tcl::mathfunc::max {*}[lmap pair $pins {lindex $pair 1}]]
  set insertion [expr { max($insertion, $high) }]
  set earliest [expr { min($earliest, $low) }]
  puts $report [format "%-12s %9d %9.1f %9.1f %9.1f" $level [llength $pins] $low $high [expr { $high - $low }]]
}
set skew [expr { $insertion - $earliest }]
puts $report [format "insertion %.1f (limit %.1f)" $insertion $insertion_limit]
puts $report [format "skew %.1f (limit %.1f)" $skew $skew_limit]
close $report

if { $insertion > $insertion_limit || $skew > $skew_limit } {
  flat_fail [format "%s: insertion %.1f ps, skew %.1f ps" $corner $insertion $skew]
}
puts [format "CLOCK PASS %s: insertion %.1f ps, skew %.1f ps" $corner $insertion $skew]
