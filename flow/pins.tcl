# Pin regions from the outline
source $::env(OUTLINE_TCL)

set block [ord::get_db_block]
set covered {}
foreach entry $pin_plan {
  lassign $entry edge start end patterns
  set names {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        lappend covered [$bterm getName]
        break
      }
    }
  }
  if { $names eq {} } {
    utl::error FLW 10 "No port matches $patterns."
  }
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}

# No port is left to go anywhere
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $covered [$bterm getName]] < 0 } {
    utl::error FLW 11 "Port [$bterm getName] has no region in the pin plan."
  }
}
