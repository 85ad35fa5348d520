# Scan chains by clock leaf
# A chain link between flops on different leaves of the tree needs hold
# buffers at the fast corner, where a link inside one leaf seldom does. Each
# chain is taken in its stitched order and regrouped by leaf, the leaves in
# the order in which the chain first reaches them. Buffers that placement put
# on a link stay on their net, and those left without a load are removed.
set block [ord::get_db_block]

proc scan_successor { net } {
  # the flop whose SI the net reaches, through buffers
  set nets [list $net]
  while { $nets ne {} } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return [list $inst $net]
      }
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc drop_dead_buffers { net } {
  # a net left without a load loses the buffer that drives it, and so on back
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

for { set chain 20 } { $chain < 24 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set order {}
  set step [scan_successor [$scan_in getNet]]
  if { $step eq {} } {
    utl::error FLW 140 "Chain $chain has no flop after scan_in\[$chain\]."
  }
  set head [lindex $step 1]
  while { $step ne {} } {
    set flop [lindex $step 0]
    if { [lsearch -exact $order $flop] >= 0 } {
      utl::error FLW 141 "Chain $chain loops at [$flop getName]."
    }
    lappend order $flop
    set step [scan_successor [[$flop findITerm QN] getNet]]
  }

  # The pin to move onto the new last flop: the one nearest scan_out whose
  # net carries nothing else. A buffer that also feeds logic keeps its input.
  set tail_pin $scan_out
  set tail_net [$scan_out getNet]
  while { 1 } {
    set loads [llength [$tail_net getBTerms]]
    foreach iterm [$tail_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 1 } {
      break
    }
    set driver [$tail_net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 142 "scan_out\[$chain\] has no driver."
    }
    set inst [$driver getInst]
    if { $inst eq [lindex $order end] } {
      break
    }
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      utl::error FLW 143 "scan_out\[$chain\] is not driven by the chain's last flop."
    }
    set tail_pin [$inst findITerm A]
    set tail_net [$tail_pin getNet]
  }

  set leaves [dict create]
  foreach flop $order {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set grouped [concat {*}[dict values $leaves]]

  # A chain never ends on a synchronizer's first stage
  if { [string match *first_stage* [[lindex $grouped end] getName]] } {
    set grouped [linsert [lrange $grouped 0 end-1] end-1 [lindex $grouped end]]
  }

  set previous $head
  set touched {}
  foreach flop $grouped {
    set iterm [$flop findITerm SI]
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lappend touched [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous
  foreach net [lsort -unique $touched] {
    drop_dead_buffers $net
  }
  utl::info FLW 144 "Chain $chain: [llength $grouped] flops on [dict size $leaves] clock leaves."
}

# Timing repair with the tree built
# The constraints are read again so that the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(BPE_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

# Hold on scan inputs
# A flop's QN feeds its logic and the next flop's SI, so the repair above
# buffers the whole net and gives up where the logic has no setup to spare.
# One buffer before each failing SI pin, and no other load, mends it.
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
  utl::info FLW 143 "Round $round: a hold buffer before [llength $pins] scan inputs."
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
