# Constraints and supplies of a placed layout
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_CONSTRAINTS)
estimate_parasitics -placement

set faults 0

# Unconstrained endpoints and unmatched constraints are read from the log
check_setup -verbose -unconstrained_endpoints

# Macros lie inside the core, with pins on M4 tracks, in a legal orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set pin [lindex [lmap iterm [$inst getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  set on_track [expr { ($pin_y - 12) % 48 == 0 }]
  set orient [$inst getOrient]
  if { !$inside || !$on_track || $orient ni {R0 MX MY R180}
    || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAIL macro [$inst getName] at [$box xMin] [$box yMin] $orient [$inst getPlacementStatus]"
    incr faults
  }
}

# No two macros overlap
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

# Every supply pin is on its net and every supply net holds together
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "FAIL $net: $message"
    incr faults
  }
}

puts "layout checks: $faults faults"
if { $faults } {
  exit 1
}
