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
