# Timing ECO round on a routed level: repair at the new period, legalize the
# changed cells only, route the touched nets again and refill

set out $::env(ECO_OUT)
set_thread_count $::env(ECO_THREADS)

# Libraries by corner
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Constraints at the new period
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
set_dont_use $::env(ECO_DONT_USE)

# Slack at each corner, written to a report
proc report_slack { title file } {
  set report [open $file a]
  puts $report "== $title"
  foreach corner {slow fast} {
    foreach side {max min} {
      # one path for each path group, so the worst is looked for among them
      set worst ""
      foreach path [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
                      -group_path_count 1 -endpoint_path_count 1] {
        if { $worst eq "" || [$path slack] < $worst } {
          set worst [$path slack]
        }
      }
      set slack [expr { $worst eq "" ? "none" : [sta::format_time $worst 1] }]
      puts $report "[expr { $side eq "max" ? "setup" : "hold" }] $corner $slack ps"
    }
  }
  puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  close $report
}

# Extracted parasitics, the same rules at both corners
proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  read_spef $spef
}

file delete $out/slack.rpt
extract $out/base.spef
# Port budgets count from the register nearest the mean clock arrival when
# the constraints are read, and they were read above on unwired clock nets.
# In the FORMAT_ERRORS round at 900 MHz that register's arrival sat 38 ps
# before the one on the final wires, so the round read the lookup port's
# inputs that much better than the flat timing and slowed one of them by
# 20 ps. With ECO_REREAD_SDC=1 the constraints are read again on the
# extracted wires. The timing ECO rounds, signed off as they stand, leave it
# unset.
if { [info exists ::env(ECO_REREAD_SDC)] && $::env(ECO_REREAD_SDC) } {
  read_sdc $::env(ECO_CONSTRAINTS)
}
report_slack "base at $::env(CORE_PERIOD_PS) ps" $out/slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -fields {fanout cap slew} > $out/base_setup.rpt

# Base cells as they stand
foreach inst [$block getInsts] {
  set base_master([$inst getName]) [[$inst getMaster] getName]
  set base_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

# Clock tree frozen
# Its nets and every cell that drives one (buffers, clock gates) are kept
# out of the repair, so that the tree's cells, places and sinks stay.
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set clock_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
      lappend clock_cells [$iterm getInst]
    }
  }
}
utl::info ECO 1 "Kept [llength $clock_nets] clock nets and [llength $clock_cells] clock cells."

# Fill out and a routing session open
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_LAYERS) 0.25
global_route -start_incremental

# Repair
# Only sizes, thresholds and buffers change: no pin swaps or rebuilt logic,
# no cell moves and no change to the tree, which the frozen netlist and
# clock need.
set_opt_config -keep_logic 1

# With ECO_REPAIR_DESIGN=1 the nets whose slew on the extracted wires
# reaches 90% of the cells' 320 ps limit are repaired first, with every
# other net held. The FORMAT_ERRORS ECO's incremental route can send a net
# that it never touched far round: at 900 MHz net4317 grew from 9.3 to
# 35.4 fF on a detour of some 140 um, and sign-off read 0.351 ns of slew at
# load_slew9273/A. Left free, the repair buffered 144 nets for their length
# alone and the flat setup fell to -89.4 ps.
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) } {
  set slow_nets {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if { [string is double -strict $fall] && $fall > $slew } {
        set slew $fall
      }
      if { [string is double -strict $slew] && $slew >= 0.9 * 320.0 } {
        lappend slow_nets [sta::sta_to_db_net $net]
        break
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] && [lsearch -exact $slow_nets $net] < 0 } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  utl::info ECO 6 "[llength $slow_nets] nets with slew at 90% of the limit or more: [lmap net $slow_nets {$net getName}]."
  repair_design -slew_margin 10 -cap_margin 10
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again

# Legalize the new and resized cells only
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists base_master($name)] || $base_master($name) ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info ECO 2 "[llength $changed] cells added or changed."

# Wires of every net on a new, resized or moved cell are routed again. A swap
# of threshold flavour in place keeps the cell's outline and pins, so its
# wires stay.
proc family { master } {
  regsub {_(SL|L|R)$} $master {} family
  return $family
}
set touched 0
foreach inst $changed {
  set name [$inst getName]
  if { [info exists base_master($name)]
       && [family $base_master($name)] eq [family [[$inst getMaster] getName]]
       && $base_place($name) eq [list {*}[$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [info exists rerouted([$net getName])] } {
      continue
    }
    set rerouted([$net getName]) 1
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info ECO 3 "$touched nets to route again."
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set report [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  utl::error ECO 4 "$violations routing violations left, listed in $out/route_drc.rpt."
}
set antennas [check_antennas -report_file $out/antennas.rpt]
if { $antennas > 0 } {
  utl::error ECO 5 "$antennas antenna violations left, listed in $out/antennas.rpt."
}

# Fill and supplies
filler_placement {FILLER* DECAP*}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Clock marks off again, then the database and its views
foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v

extract $out/6_final.spef
report_slack "after the round" $out/slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -fields {fanout cap slew} > $out/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 > $out/hold.rpt
