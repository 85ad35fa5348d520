# Scan chains by location
# Flops are split into four chains by x, west to east. Each chain runs south
# in the west half of its stripe and back north in the east half, in bands of
# a few rows, so that it starts and ends near its pins on the north edge.

set block [ord::get_db_block]
set chains 4
set band [expr { 10 * 0.27 }]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}
if { [llength $flops] < 2 * $chains } {
  utl::error FLW 30 "Only [llength $flops] scan flops."
}
set flops [lsort -real -index 1 $flops]
set per_chain [expr { ([llength $flops] + $chains - 1) / $chains }]

proc band_order { flops band descending } {
  # rows of bands, alternating direction inside each band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { int(floor($y / $band)) }]
    lappend keyed [list $row $x $flop]
  }
  set order {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if { $descending } {
    set rows [lreverse $rows]
  }
  set turn 0
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -real -index 1 $members]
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

for { set chain 0 } { $chain < $chains } { incr chain } {
  set members [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  set xs [lmap flop $members {lindex $flop 1}]
  set middle [lindex [lsort -real $xs] [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach flop $members {
    if { [lindex $flop 1] < $middle } {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order [concat [band_order $west $band 1] [band_order $east $band 0]]
  set order [lmap flop $order {lindex $flop 0}]

  # A chain never ends on a synchronizer's first stage
  if { [string match *first_stage* [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 31 "Scan port of chain $chain is missing."
  }

  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  connect_pin [lindex $order 0] SI $in_net
  for { set index 1 } { $index < [llength $order] } { incr index } {
    set previous [lindex $order [expr { $index - 1 }]]
    connect_pin [lindex $order $index] SI [output_net $block $previous]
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
  utl::info FLW 32 "Chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
