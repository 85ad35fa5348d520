# Scan chains of the top's own flops, by location
# Core flops are split by x into chains 20 to 22, ring flops form chain 23.
# Each chain runs away from its pins through the west half of its stripe and
# back through the east half, in bands of ten rows.

set block [ord::get_db_block]

proc clock_source { net } {
  # follows a clock net up through gates, buffers and inverters to its port
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc band_order { flops band descending } {
  # rows of bands, alternating direction inside each band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend keyed [list [expr { int(floor($y / $band)) }] $x $flop]
  }
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if { $descending } {
    set rows [lreverse $rows]
  }
  set order {}
  set turn 0
  foreach row $rows {
    set members [lsort -real -index 1 [lsearch -all -inline -index 0 -integer $keyed $row]]
    if { $turn } {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set turn [expr { !$turn }]
  }
  return $order
}

proc chain_order { members pins_north } {
  # out through the west half, back through the east half
  set xs [lsort -real [lmap flop $members {lindex $flop 1}]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach flop $members {
    if { [lindex $flop 1] < $middle } {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order [concat [band_order $west 2.7 $pins_north] [band_order $east 2.7 [expr { !$pins_north }]]]
  set order [lmap flop $order {lindex $flop 0}]

  # A chain never ends on a synchronizer's first stage
  if { [string match *first_stage* [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc stitch { block chain order } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 131 "Scan port of chain $chain is missing."
  }
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  connect_pin [lindex $order 0] SI $in_net
  for { set index 1 } { $index < [llength $order] } { incr index } {
    connect_pin [lindex $order $index] SI [output_net $block [lindex $order [expr { $index - 1 }]]]
  }

  # The RTL ties scan_out low; the tie cell goes with its net
  set tied [$scan_out getNet]
  if { $tied != "NULL" } {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect [output_net $block [lindex $order end]]
  utl::info FLW 132 "Chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
}

# Flops by clock domain
set core {}
set ring {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $inst [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    clk { lappend core $flop }
    ring_clk { lappend ring $flop }
    default { utl::error FLW 130 "Flop [$inst getName] is clocked from '$source', not clk or ring_clk." }
  }
}
if { [llength $core] < 6 || [llength $ring] < 2 } {
  utl::error FLW 133 "[llength $core] core and [llength $ring] ring flops are too few for the chains."
}

# Core chains 20 to 22, pins on the north edge
set core [lsort -real -index 1 $core]
set per_chain [expr { ([llength $core] + 2) / 3 }]
for { set index 0 } { $index < 3 } { incr index } {
  set members [lrange $core [expr { $index * $per_chain }] [expr { ($index + 1) * $per_chain - 1 }]]
  stitch $block [expr { 20 + $index }] [chain_order $members 1]
}

# Ring chain 23, pins on the south edge
stitch $block 23 [chain_order $ring 0]
