# Macro clock pins onto the register tree
# Each macro gets a buffer of its own under its clock pins, fed one level
# above the nearest leaf buffer of an ungated branch. The extra buffer and
# the load of two macro pins then make up for the level skipped, and the
# macros are clocked a little ahead of the flops, which their 50 ps of hold
# needs.
# Joined straight to a leaf net, ten macro pins (25 fF each) slowed that leaf
# to 460 ps of slew.
set block [ord::get_db_block]

proc ungated { net } {
  # follows the tree up through buffers and inverters to the clock port
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    if { ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set ::leaves {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { ![info exists leaf_ok($net)] } {
    set leaf_ok($net) [ungated $net]
  }
  set driver [$net getFirstOutput]
  if { $leaf_ok($net) && $driver != "NULL" } {
    lassign [[$driver getInst] getLocation] x y
    lappend ::leaves [list $x $y [$driver getInst]]
  }
}
if { $::leaves eq {} } {
  utl::error FLW 41 "No flop on an ungated clock leaf."
}

# buffers go just below the macro band, under the clock pins
source $::env(OUTLINE_TCL)
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr { ([lindex $macro_band 1] - $::env(MACRO_HALO) - 1.0) * $dbu }]

# A gated memory keeps its buffer, which feeds its clock gates instead of its
# pins; the gates stand beside the buffer.
set pins_by_macro [dict create]
set clock_pin [dict create]
set gates {}
foreach iterm $::macro_clock_pins {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    dict lappend pins_by_macro $inst $iterm
  } else {
    set output [[$inst findITerm GCLK] getNet]
    set load [lindex [lsearch -all -inline -not [$output getITerms] [$inst findITerm GCLK]] 0]
    dict lappend pins_by_macro [$load getInst] $iterm
    dict set clock_pin [$load getInst] $load
    $output setSigType CLOCK
    lappend gates $inst
  }
}

proc nearest_feed { x y climb } {
  global leaves
  set best {}
  set distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_buffer
    set here [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $here < $distance } {
      set distance $here
      set best $leaf_buffer
    }
  }
  set feed [[$best findITerm A] getNet]
  for { set level 0 } { $level < $climb } { incr level } {
    set parent [$feed getFirstOutput]
    if { $parent != "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]] } {
      set feed [[[$parent getInst] findITerm A] getNet]
    }
  }
  return [list $best $feed]
}

set index 0
dict for { macro pins } $pins_by_macro {
  if { [dict exists $clock_pin $macro] } {
    lassign [[dict get $clock_pin $macro] getAvgXY] found x y
  } else {
    lassign [[lindex $pins 0] getAvgXY] found x y
  }
  lassign [nearest_feed $x $y [expr { [dict exists $clock_pin $macro] ? $::env(MEMORY_CLOCK_CLIMB) : 1 }]] best feed
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr { int($x) }] [expr { int($band_bottom) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 42 "[$macro getName] on clkbuf_macro_$index, fed like [$best getName]."
  incr index
}

# The RTL's gate is the smallest, and a memory clock pin of 25 fF slowed it to
# 400 ps of slew.
set gate_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE)]
foreach gate $gates {
  $gate swapMaster $gate_master
  set buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
  lassign [[$buffer getInst] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect

# Timing repair with the tree built
# The constraints are read again so that the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(BPE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

# Hold on scan inputs
# A flop's QN feeds both its logic and the next flop's SI, so the repair
# above buffers the whole net and gives up where the logic has no setup to
# spare. One buffer before each failing SI pin, and no other load, mends it.
for { set round 0 } { $round < 3 } { incr round } {
  set pins {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if { [get_name [get_property $pin liberty_port]] eq "SI" } {
      lappend pins [get_full_name $pin]
    }
  }
  if { $pins eq {} } {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG) -load_pins [get_pins $pin] \
      -buffer_name scan_hold -net_name scan_hold
  }
  utl::info FLW 43 "Round $round: a hold buffer before [llength $pins] scan inputs."
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
