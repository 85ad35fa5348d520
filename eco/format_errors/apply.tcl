# Functional ECO on the routed top: the patch's cells, registers and pin
# moves, placed beside their connections and routed incrementally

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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Constraints, so that the router sees the timing
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)

# Patch: patch_prefix, patch_nets, patch_instances, patch_registers,
# patch_connect and patch_remove
source $::env(FE_PATCH_TCL)

# Base cells as they stand
foreach inst [$block getInsts] {
  set base_master([$inst getName]) [[$inst getMaster] getName]
  set base_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

proc microns { value } {
  return [expr { round($value / double($::dbu) * 1000.0) / 1000.0 }]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Instances are stored with escaped brackets, nets with plain ones, and the
# patch names both plainly.
proc stored_name { name } {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [stored_name $name]]
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [$::block findNet [stored_name $name]]
  }
  if { $net == "NULL" } {
    utl::error ECO 11 "The patch names net $name, which the database lacks."
  }
  return $net
}

proc touch { net } {
  if { $net != "NULL" } {
    set ::touched([$net getName]) 1
  }
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error ECO 12 "[[$inst getMaster] getName] of [$inst getName] has no pin $pin."
  }
  if { [$iterm getNet] != "NULL" } {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Follows a clock net up through buffers, inverters and clock gates to its
# port, and gives the port and the first gate met
proc clock_origin { net } {
  set gate ""
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [list [[lindex $ports 0] getName] $gate]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      if { $gate eq "" } {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate]
}

# Walks a scan path back from net to its scan_in port through flops,
# buffers and inverters, and gives the port and the flops passed
proc scan_source { net } {
  set flops 0
  while { $net != "NULL" && $flops <= [llength $::flops] } {
    foreach port [$net getBTerms] {
      if { [string match {scan_in\[*\]} [$port getName]] } {
        return [list [$port getName] $flops]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $flops]
}

proc chain_length { chain } {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  lassign [scan_source [$port getNet]] source length
  if { $source ne "scan_in\[$chain\]" } {
    utl::error ECO 13 "Chain $chain does not lead back from scan_out\[$chain\] to scan_in\[$chain\]."
  }
  return $length
}

# Clock leaves and flops as they stand
# A leaf is a clock net that drives flops. Each gets the port and the gate
# above it, and the places of its flops.
set flops {}
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set name [$net getName]
  if { ![info exists leaf_origin($name)] } {
    set leaf_origin($name) [clock_origin $net]
    lappend leaves $net
  }
  lappend leaf_sinks($name) [center $inst]
  lappend flops [list $inst [center $inst] [lindex $leaf_origin($name) 0]]
}
proc leaf_kind { origin } {
  return [list [lindex $origin 0] [expr { [lindex $origin 1] eq "" ? "free" : "gated" }]]
}
foreach net $leaves {
  set kind [leaf_kind $leaf_origin([$net getName])]
  set flop_count [llength $leaf_sinks([$net getName])]
  if { ![info exists leaf_limit($kind)] || $flop_count > $leaf_limit($kind) } {
    set leaf_limit($kind) $flop_count
  }
}
utl::info ECO 14 "[llength $flops] flops on [llength $leaves] clock leaves, at most [join [lmap {kind limit} [array get leaf_limit] {string cat "$limit on a [lindex $kind 1] leaf of [lindex $kind 0]"}] ", "]."

# Fill out and a routing session open
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_LAYERS) 0.25
global_route -start_incremental

# New nets
foreach name $patch_nets {
  if { [$block findNet $name] != "NULL" } {
    utl::error ECO 15 "New net $name is already in the database."
  }
  touch [odb::dbNet_create $block $name]
}

# New cells
# They take the fast flavour where synthesis chose the other. At 1 GHz the
# new counter's carry chain missed by 90 ps in RVT after placement, and the
# repair round then buffered some 400 nets around it. Every new cell counts
# as added whatever its flavour, so the swap costs nothing in the count.
set added {}
foreach item $patch_instances {
  set name [dict get $item name]
  set cell [dict get $item master]
  regsub {_ASAP7_75t_[A-Z]+$} $cell "_ASAP7_75t_$::env(FE_FLAVOUR)" fast_cell
  set master [$db findMaster $fast_cell]
  if { $master == "NULL" } {
    set master [$db findMaster $cell]
  }
  if { $master == "NULL" } {
    utl::error ECO 16 "No cell [dict get $item master] for $name."
  }
  if { [find_inst $name] != "NULL" } {
    utl::error ECO 17 "New cell $name is already in the database."
  }
  set inst [odb::dbInst_create $block $master [stored_name $name]]
  dict for {pin net} [dict get $item pins] {
    connect_pin $inst $pin [find_net $net]
  }
  lappend added $inst
}

# New registers
# Each is built on the scan twin of its plain flop (SDFH for DFFHQN, in the
# scan flops' flavour), under the name that synthesis gave it.
set registers {}
foreach item $patch_registers {
  set name [dict get $item name]
  regexp {^DFFHQN(x[123])_} [dict get $item master] -> drive
  set master [$db findMaster SDFH${drive}_$::env(SCAN_FLOP_SUFFIX)]
  if { $master == "NULL" } {
    utl::error ECO 18 "No scan twin SDFH${drive}_$::env(SCAN_FLOP_SUFFIX) for $name."
  }
  if { [find_inst $name] != "NULL" } {
    utl::error ECO 19 "Register $name is already in the database."
  }
  set inst [odb::dbInst_create $block $master [stored_name $name]]
  dict for {pin net} [dict get $item pins] {
    connect_pin $inst $pin [find_net $net]
  }
  lappend registers [list $inst [dict get $item clock]]
  lappend added $inst
}

# Pins moved
set moved_pins {}
foreach item $patch_connect {
  set net [find_net [dict get $item net]]
  if { [dict exists $item port] } {
    set port [$block findBTerm [dict get $item port]]
    if { $port == "NULL" } {
      utl::error ECO 20 "The patch moves port [dict get $item port], which the database lacks."
    }
    set old [$port getNet]
    touch $old
    if { $old != "NULL" } {
      $port disconnect
    }
    $port connect $net
    touch $net
    lappend moved_pins [list [dict get $item port] "" [expr { $old == "NULL" ? "" : [$old getName] }] [$net getName]]
    continue
  }
  set inst [find_inst [dict get $item instance]]
  if { $inst == "NULL" } {
    utl::error ECO 21 "The patch moves a pin of [dict get $item instance], which the database lacks."
  }
  set iterm [$inst findITerm [dict get $item pin]]
  set old [expr { $iterm == "NULL" || [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName] }]
  connect_pin $inst [dict get $item pin] $net
  lappend moved_pins [list [$inst getName] [dict get $item pin] $old [$net getName]]
}

# Dead cells out
# Only logic that the moves left without loads goes: never a register, a
# clock gate, a cell on the clock tree, a partition, fill or a tap.
set removed {}
set doomed {}
foreach name $patch_remove {
  set inst [find_inst $name]
  if { $inst == "NULL" } {
    utl::error ECO 22 "The patch removes $name, which the database lacks."
  }
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master] } {
    utl::error ECO 23 "The patch removes $name ($master), which must stay."
  }
  set gone([$inst getName]) 1
  lappend doomed $inst
  lappend removed [list [$inst getName] $master [$inst getLocation]]
}
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal] } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 } {
      utl::error ECO 24 "[$inst getName] drives [$net getName], a clock net or a port."
    }
    foreach load [$net getITerms] {
      if { ![info exists gone([[$load getInst] getName])] } {
        utl::error ECO 25 "[$inst getName] still drives [[$load getInst] getName]/[[$load getMTerm] getName]."
      }
    }
  }
}
foreach inst $doomed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# Nets left without pins
set removed_nets {}
foreach name [array names touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND}
       && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend removed_nets $name
    unset touched($name)
    odb::dbNet_destroy $net
  }
}

# Ports on renamed nets
# A port on a net of another name is written out as an assign, which the
# project's netlist readers refuse, so the net takes the port's name. A net
# that still holds that name gives it up first.
foreach item $patch_connect {
  if { ![dict exists $item port] } {
    continue
  }
  set name [dict get $item port]
  set net [[$block findBTerm $name] getNet]
  if { [$net getName] eq $name } {
    continue
  }
  set holder [$block findNet $name]
  if { $holder != "NULL" } {
    unset -nocomplain touched($name)
    if { ![$holder rename "${patch_prefix}$name"] } {
      utl::error ECO 40 "Net $name cannot be renamed ${patch_prefix}$name."
    }
    touch $holder
  }
  unset -nocomplain touched([$net getName])
  $net rename $name
  touch $net
}

# Places of the new cells
# Each new cell goes to the centroid of the pins on its nets. A net of more
# than 32 pins can be reached from anywhere and would only pull the cell
# into the middle of its loads, so it counts only where nothing else does.
# Pins of new cells count at their own current place, so places are found
# by repeated averaging, from the placed pins alone at first.
proc net_pins { inst } {
  set small {}
  set large {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins {}
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend pins [$other getInst]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend pins [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    if { [llength $pins] > 32 } {
      lappend large {*}$pins
    } else {
      lappend small {*}$pins
    }
  }
  return [expr { [llength $small] > 0 ? $small : $large }]
}

foreach inst $added {
  set place([$inst getName]) ""
  set neighbours([$inst getName]) [net_pins $inst]
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin $neighbours([$inst getName]) {
      if { [llength $pin] == 2 } {
        set point $pin
      } elseif { [info exists place([$pin getName])] } {
        set point $place([$pin getName])
      } else {
        set point [center $pin]
      }
      if { $point ne "" } {
        set sum_x [expr { $sum_x + [lindex $point 0] }]
        set sum_y [expr { $sum_y + [lindex $point 1] }]
        incr count
      }
    }
    set next([$inst getName]) [expr { $count ? [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]] : "" }]
  }
  array set place [array get next]
}
# Taps on buffer trees
# The patch takes a signal from the net nearest its driver, but a signal that
# the routed top carries far away has a tree of buffers, and the new cell
# then hangs a long wire on the driver (one input 388 um away at 1 GHz). Each
# input of a new cell moves to the net of that tree whose driver lies
# nearest the cell. Buffers keep the logic, so the function is unchanged.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc buffer_tree { net } {
  set root $net
  while { 1 } {
    set driver [driver_of $root]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set root [$input getNet]
  }
  set tree [list $root]
  for { set index 0 } { $index < [llength $tree] } { incr index } {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] } {
        set output [$inst findITerm Y]
        if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "SIGNAL" } {
          lappend tree [$output getNet]
        }
      }
    }
  }
  return $tree
}

proc retap { point_of } {
  upvar $point_of places
  set moved 0
  foreach inst $::added {
    set point $places([$inst getName])
    if { $point eq "" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL"
           || [string match "$::patch_prefix*" [$net getName]] } {
        continue
      }
      set best $net
      set best_distance ""
      foreach candidate [buffer_tree $net] {
        set driver [driver_of $candidate]
        if { $driver == "NULL" || [string match "$::patch_prefix*" [[$driver getInst] getName]] } {
          continue
        }
        set gap [distance [center [$driver getInst]] $point]
        if { $best_distance eq "" || $gap < $best_distance } {
          set best $candidate
          set best_distance $gap
        }
      }
      if { $best ne $net } {
        connect_pin $inst [[$iterm getMTerm] getName] $best
        incr moved
      }
    }
  }
  return $moved
}

set retapped [retap place]
utl::info ECO 50 "Moved $retapped inputs of new cells to nearer nets of their buffer trees."
foreach inst $added {
  set neighbours([$inst getName]) [net_pins $inst]
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin $neighbours([$inst getName]) {
      if { [llength $pin] == 2 } {
        set point $pin
      } elseif { [info exists place([$pin getName])] } {
        set point $place([$pin getName])
      } else {
        set point [center $pin]
      }
      if { $point ne "" } {
        set sum_x [expr { $sum_x + [lindex $point 0] }]
        set sum_y [expr { $sum_y + [lindex $point 1] }]
        incr count
      }
    }
    set next([$inst getName]) [expr { $count ? [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]] : "" }]
  }
  array set place [array get next]
}

set core [$block getCoreArea]
foreach inst $added {
  set point $place([$inst getName])
  if { $point eq "" } {
    utl::error ECO 26 "[$inst getName] has no placed pin to be put beside."
  }
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $point 0] - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $point 1] - [$master getHeight] / 2)) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Spread and legalize the new cells only
# The channel around the register file is about 70% full, so legalizing
# from the centroids alone scattered the counter's cells by up to 45 um and
# stretched its carry chain past the period. The placer spreads the new
# cells first, with every other cell held as an obstacle, so that each
# group stays together where there is room.
set held {}
foreach inst [$block getInsts] {
  if { [info exists base_master([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if { ![info exists ::env(FE_SPREAD)] || $::env(FE_SPREAD) } {
  global_placement -skip_initial_place -density $::env(FE_DENSITY) -skip_io
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $held {
  set name [$inst getName]
  if { $base_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    utl::error ECO 34 "Legalization moved $name, which was held."
  }
}

# Taps again, from the legal places
foreach inst $added {
  set legal([$inst getName]) [center $inst]
}
set retapped [retap legal]
utl::info ECO 51 "Moved $retapped more inputs of new cells after legalization."

# Clock domain and nearest leaf of each new register
# The clock belongs to its root's ungated tree, or to the tree below its
# gate. The nearest leaf is the one with a flop nearest the register.
proc wanted_leaf { inst clock } {
  if { [dict exists $clock root] } {
    return [list [dict get $clock root] ""]
  }
  set gate [find_inst [dict get $clock gate]]
  if { $gate == "NULL" || ![string match ICG* [[$gate getMaster] getName]] } {
    utl::error ECO 27 "Clock gate [dict get $clock gate] of [$inst getName] is not in the database."
  }
  return [list [lindex [clock_origin [[$gate findITerm CLK] getNet]] 0] [$gate getName]]
}

proc nearest_leaf { point wanted } {
  set nearest "NULL"
  set best ""
  foreach net $::leaves {
    set name [$net getName]
    if { $::leaf_origin($name) ne $wanted } {
      continue
    }
    foreach sink $::leaf_sinks($name) {
      set length [distance $point $sink]
      if { $best eq "" || $length < $best } {
        set best $length
        set nearest $net
      }
    }
  }
  return $nearest
}

# The clock net above a leaf, where its driver is a buffer
proc leaf_parent { leaf } {
  set driver [$leaf getFirstOutput]
  if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    return "NULL"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Splits points, given as {item x y}, across the longer side of their box
# until each part holds at most limit of them
proc split_points { points limit } {
  if { [llength $points] <= $limit } {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 1 : 2 }] $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_points [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [split_points [lrange $sorted $half end] $limit]]
}

set register_clock {}
foreach entry $registers {
  lassign $entry inst clock
  set point [center $inst]
  set wanted [wanted_leaf $inst $clock]
  set nearest [nearest_leaf $point $wanted]
  if { $nearest == "NULL" } {
    utl::error ECO 28 "No clock leaf of [dict values $clock] drives flops for [$inst getName]."
  }
  set parent [leaf_parent $nearest]
  if { $parent != "NULL" } {
    lappend parent_registers([$parent getName]) [list $inst {*}$point]
    set parent_leaf([$parent getName]) $nearest
  }
  dict set register_clock [$inst getName] [list $wanted $nearest]
}

# Leaves of the patch's own
# Registers whose nearest leaves hang from the same clock net get a branch
# of their own: a copy of that net's buffer, on the net above it and beside
# that net's driver, drives new leaf buffers placed among the registers,
# each with at most FE_LEAF_SINKS of them, so that they see as many stages
# as the leaves beside them. The branch buffer sits by the driver because
# the net above also clocks the batch controller's gates, and a long new
# wire there made the item queue's leaves 11 ps later. Joined to the nearest
# leaves instead, 34 of the 900 MHz top's new registers landed on three
# leaves beside the register file, which were among the latest of the tree
# already, and came 11 ps later than the base's latest sink, past the flat
# skew limit. New leaf buffers hung on those leaves' own net slowed it by
# 10 ps. A group smaller than FE_LEAF_GROUP joins the existing leaves as
# below.
set own_leaf_count 0
set own_leaves {}
proc new_clock_buffer { model input points } {
  set name "${::patch_prefix}clkbuf_$::own_leaf_count"
  set net_name "${::patch_prefix}clknet_$::own_leaf_count"
  incr ::own_leaf_count
  if { [find_inst $name] != "NULL" || [$::block findNet $net_name] != "NULL" } {
    utl::error ECO 43 "Clock buffer $name or its net is already in the database."
  }
  set buffer [odb::dbInst_create $::block $model $name]
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  connect_pin $buffer A $input
  connect_pin $buffer Y $net
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 1] }]
    set sum_y [expr { $sum_y + [lindex $point 2] }]
  }
  set x [expr { $sum_x / [llength $points] - [$model getWidth] / 2 }]
  set y [expr { $sum_y / [llength $points] - [$model getHeight] / 2 }]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  lappend ::own_leaves $buffer
  return $net
}

foreach parent_name [lsort [array names parent_registers]] {
  set members $parent_registers($parent_name)
  if { [llength $members] < $::env(FE_LEAF_GROUP) } {
    continue
  }
  set near $parent_leaf($parent_name)
  set leaf_model [[[$near getFirstOutput] getInst] getMaster]
  set parent [$block findNet $parent_name]
  set source $parent
  set above [leaf_parent $parent]
  if { $above != "NULL" } {
    set beside [center [[$above getFirstOutput] getInst]]
    set source [new_clock_buffer [[[$parent getFirstOutput] getInst] getMaster] $above [list [list "" {*}$beside]]]
    utl::info ECO 46 "[[[$source getFirstOutput] getInst] getName] on [$above getName] copies the buffer of $parent_name."
  }
  foreach part [split_points $members $::env(FE_LEAF_SINKS)] {
    set net [new_clock_buffer $leaf_model $source $part]
    foreach member $part {
      set own_clock([[lindex $member 0] getName]) $net
    }
    set leaf_origin([$net getName]) $leaf_origin([$near getName])
    set leaf_sinks([$net getName]) {}
    utl::info ECO 44 "[[[$net getFirstOutput] getInst] getName] on [$source getName] drives [llength $part] new registers."
  }
}

# The new leaf buffers are legalized with every other cell locked
if { [llength $own_leaves] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $own_leaves $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
      set leaf_fixed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
    if { $leaf_fixed([$inst getName]) ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      utl::error ECO 45 "Legalizing the new leaf buffers moved [$inst getName]."
    }
  }
  check_placement -verbose
}

# Clock leaf, enable and chain of each new register
# A register without a leaf of the patch's own joins the nearest leaf of its
# domain. A leaf takes new registers only until it holds as many flops as
# the largest leaf of its kind (gated or not) that the tree builder made, so
# that no leaf buffer drives far more than it was sized for. Where every
# leaf in reach is that full, the nearest one takes the register all the
# same. The register goes into the scan chain just ahead of the nearest flop
# on the same clock, and shares that flop's scan enable net.
set register_report {}
set chain_report {}
foreach entry $registers {
  lassign $entry inst clock
  set point [center $inst]
  lassign [dict get $register_clock [$inst getName]] wanted nearest
  set domain [lindex $wanted 0]

  if { [info exists own_clock([$inst getName])] } {
    set leaf $own_clock([$inst getName])
  } else {
    set leaf "NULL"
    set best ""
    foreach net $leaves {
      set name [$net getName]
      if { $leaf_origin($name) ne $wanted } {
        continue
      }
      foreach sink $leaf_sinks($name) {
        set length [distance $point $sink]
        if { [llength $leaf_sinks($name)] < $leaf_limit([leaf_kind $wanted])
             && ($best eq "" || $length < $best) } {
          set best $length
          set leaf $net
        }
      }
    }
    if { $leaf == "NULL" } {
      utl::warn ECO 39 "Every leaf of [dict values $clock] is full, so [$inst getName] joins the nearest, [$nearest getName]."
      set leaf $nearest
    }
  }
  lappend leaf_sinks([$leaf getName]) $point
  connect_pin $inst CLK $leaf

  set next_flop "NULL"
  set best ""
  foreach flop $flops {
    lassign $flop candidate where origin
    if { $origin ne $domain } {
      continue
    }
    set length [distance $point $where]
    if { $best eq "" || $length < $best } {
      set best $length
      set next_flop $candidate
    }
  }
  if { $next_flop == "NULL" } {
    utl::error ECO 29 "No flop on $domain to chain [$inst getName] with."
  }
  set scan_in [[$next_flop findITerm SI] getNet]
  set source [lindex [scan_source $scan_in] 0]
  if { ![regexp {^scan_in\[(\d+)\]$} $source -> chain] } {
    utl::error ECO 30 "The scan path into [$next_flop getName] leads to no scan input."
  }
  if { ![info exists chain_before($chain)] } {
    set chain_before($chain) [chain_length $chain]
  }
  set scan_out [[$inst findITerm QN] getNet]
  if { $scan_out == "NULL" } {
    set scan_out [odb::dbNet_create $block "${patch_prefix}scan_[llength $register_report]"]
  }
  connect_pin $inst SI $scan_in
  connect_pin $next_flop SI $scan_out
  connect_pin $inst SE [[$next_flop findITerm SE] getNet]

  lappend register_report [list $inst [$leaf getName] [[$inst findITerm SE] getNet] $chain [$next_flop getName]]
  utl::info ECO 31 "[$inst getName]: clock [$leaf getName], chain $chain ahead of [$next_flop getName]."
}
foreach chain [lsort -integer [array names chain_before]] {
  set length [chain_length $chain]
  lappend chain_report [list $chain $chain_before($chain) $length]
  utl::info ECO 32 "Chain $chain: $chain_before($chain) flops before, $length after."
}

# Slew and load on the patched nets
# A new input on a net that a register drives alone, with no buffer tree to
# tap, can hang a long wire on that register (0.71 ns of slew and 48 fF on a
# flop's output in one 900 MHz run). The nets that the patch touched are
# repaired for slew and load, with every other net held, and the buffers
# that this adds are legalized with every other cell locked.
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]
       && ([$net getSigType] eq "CLOCK" || ![info exists touched([$net getName])]) } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  set repair_master([$inst getName]) [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists repair_master($name)] } {
    lappend buffers $inst
    set free($name) 1
  } elseif { $repair_master($name) ne [[$inst getMaster] getName] } {
    set free($name) 1
  }
}
if { [array size free] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { ![info exists free([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
      set fixed_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
    if { $fixed_place([$inst getName]) ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      utl::error ECO 41 "Legalizing the repair's buffers moved [$inst getName]."
    }
  }
  check_placement -verbose
  lappend added {*}$buffers
  foreach name [array names free] {
    foreach iterm [[find_inst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
}
utl::info ECO 42 "[llength $buffers] buffers added and [expr { [array size free] - [llength $buffers] }] cells resized for slew and load on the patched nets."

# One driver for every new net
foreach name $patch_nets {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if { $drivers != 1 } {
    utl::error ECO 33 "New net $name has $drivers drivers."
  }
}

# Wires of every net whose pins changed are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info ECO 35 "$rerouted nets to route again."
global_route -end_incremental

# A pin without a way in can stop the router on a net that the patch did
# not touch. The wires of the nets that the error names are then removed
# and the route is run once more.
set route_report $out/route_drc.rpt
if { [catch { detailed_route -output_drc $route_report -verbose 1 } message] } {
  set stuck {}
  foreach word [regexp -all -inline {[^][\s'"`(),;]+} $message] {
    set net [$block findNet $word]
    if { $net == "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin] } {
      set inst [find_inst $inst_name]
      if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" } {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $stuck $net] < 0 } {
      lappend stuck $net
    }
  }
  if { [llength $stuck] == 0 } {
    error $message
  }
  utl::warn ECO 36 "Routing again after removing the wires of [llength $stuck] nets: [lmap net $stuck {$net getName}]."
  foreach net $stuck {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $route_report -verbose 1
}
set report [open $route_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  utl::error ECO 37 "$violations routing violations left, listed in $route_report."
}
set antennas [check_antennas -report_file $out/antennas.rpt]
if { $antennas > 0 } {
  utl::error ECO 38 "$antennas antenna violations left, listed in $out/antennas.rpt."
}

# Fill and supplies
filler_placement {FILLER* DECAP*}
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v

# Summary
# Names as the patch gives them, without the escapes of the database
proc plain { text } {
  return [string map {\\[ [ \\] ]} $text]
}

proc quoted { text } {
  return "\"[string map {\\ \\\\ \" \\\"} [plain $text]]\""
}

proc place_of { x y } {
  return "\"x\": [microns $x], \"y\": [microns $y]"
}

# Fill takes the names of the fill that it replaces, so it is left out.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [info exists base_master($name)] && $base_master($name) ne $master
       && ![regexp {^(FILLER|DECAP)} $base_master($name)] && ![regexp {^(FILLER|DECAP)} $master] } {
    lappend resized $inst
  }
}

set sections {}
set lines {}

set items {}
set details {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend items "\{\"name\": [quoted [$inst getName]], \"master\": [quoted [[$inst getMaster] getName]], [place_of $x $y]\}"
  lappend details "  [plain [$inst getName]] [[$inst getMaster] getName] at [microns $x] [microns $y]"
}
lappend sections added $items
lappend lines "[llength $added] cells added, [llength $registers] of them registers" {*}$details

set items {}
set details {}
foreach entry $removed {
  lassign $entry name master location
  lappend items "\{\"name\": [quoted $name], \"master\": [quoted $master], [place_of {*}$location]\}"
  lappend details "  [plain $name] $master from [microns [lindex $location 0]] [microns [lindex $location 1]]"
}
lappend sections removed $items
lappend lines "[llength $removed] cells removed" {*}$details

set items {}
set details {}
foreach inst $resized {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  lappend items "\{\"name\": [quoted $name], \"before\": [quoted $base_master($name)], \"after\": [quoted [[$inst getMaster] getName]], [place_of $x $y]\}"
  lappend details "  [plain $name] $base_master($name) to [[$inst getMaster] getName] at [microns $x] [microns $y]"
}
lappend sections resized $items
lappend lines "[llength $resized] cells resized" {*}$details

set items {}
set details {}
foreach entry $moved_pins {
  lassign $entry owner pin old net
  lappend items "\{\"instance\": [quoted $owner], \"pin\": [quoted $pin], \"from\": [quoted $old], \"to\": [quoted $net]\}"
  lappend details "  [expr { $pin eq "" ? "port $owner" : "[plain $owner]/$pin" }] from $old to $net"
}
lappend sections moved_pins $items
lappend lines "[llength $moved_pins] pins moved" {*}$details
lappend sections removed_nets [lmap name $removed_nets {quoted $name}]
lappend lines "[llength $removed_nets] nets removed"

set items {}
set details {}
foreach entry $register_report {
  lassign $entry inst leaf enable chain next_flop
  set name [$inst getName]
  set position [expr { [lindex [scan_source [[$inst findITerm SI] getNet]] 1] + 1 }]
  lappend items "\{\"name\": [quoted $name], \"master\": [quoted [[$inst getMaster] getName]], \"clock_leaf\": [quoted $leaf], \"scan_enable\": [quoted [$enable getName]], \"chain\": $chain, \"position\": $position, \"ahead_of\": [quoted $next_flop]\}"
  lappend details "  [plain $name]: clock leaf $leaf, scan enable [$enable getName], chain $chain at flop $position, ahead of [plain $next_flop]"
}
lappend sections registers $items
lappend lines "[llength $register_report] registers clocked and chained" {*}$details

set items {}
foreach entry $chain_report {
  lassign $entry chain before after
  lappend items "\{\"chain\": $chain, \"length_before\": $before, \"length_after\": $after\}"
  lappend lines "chain $chain: $before flops before, $after after"
}
lappend sections chains $items
lappend lines "$rerouted nets routed again"

set json [open $out/summary.json w]
puts $json "\{\n \"start\": [quoted $::env(ECO_IN)],"
foreach {key items} $sections {
  puts $json " [quoted $key]: \[[expr { [llength $items] ? "\n  [join $items ",\n  "]\n " : "" }]\],"
}
puts $json " \"nets_rerouted\": $rerouted\n\}"
close $json
set text [open $out/summary.txt w]
puts $text [join $lines "\n"]
close $text
