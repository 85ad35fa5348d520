# Flat design across the levels: netlists, parasitics and constraints
# Each level's final netlist is read and the top is linked with the
# partitions' own netlists in place of their views. Each partition copy gets
# its level's parasitics under its instance path.

proc flat_fail { message } {
  puts "FLAT FAIL $message"
  exit 1
}

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_CONSTRAINTS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    flat_fail "$name is not set"
  }
}

foreach lib $::env(FLAT_LIBS) {
  if { ![file exists $lib] } {
    flat_fail "no Liberty file $lib"
  }
  read_liberty $lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  if { ![file exists $netlist] } {
    flat_fail "no netlist $netlist"
  }
  read_verilog $netlist
}
if { [catch { link_design -no_black_boxes bpe_top } message] } {
  flat_fail "the top does not link: $message"
}

# Parasitics
# FLAT_SPEFS pairs each master with its SPEF; the top is named bpe_top.
set spefs [dict create {*}$::env(FLAT_SPEFS)]
foreach master [dict keys $spefs] {
  if { ![file exists [dict get $spefs $master]] } {
    flat_fail "no SPEF [dict get $spefs $master] for $master"
  }
}
if { ![dict exists $spefs bpe_top] } {
  flat_fail "no SPEF for bpe_top"
}
read_spef [dict get $spefs bpe_top]
set ::flat_partitions {}
foreach master {bpe_bank bpe_packer} {
  set copies [get_cells -filter "ref_name == $master" *]
  if { [llength $copies] == 0 } {
    flat_fail "no instance of $master in the top"
  }
  if { ![dict exists $spefs $master] } {
    flat_fail "no SPEF for $master"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] [dict get $spefs $master]
    lappend ::flat_partitions [get_full_name $copy]
  }
}

# Constraints
# The top's SDC times the whole engine from its clock ports. The memories
# have a typical view only, so they keep the partitions' 10% cell derate.
set ::clock_tree_built 1

# The top's port budgets count from the mean clock arrival at the top's own
# registers, which is all that the top and sign-off see beside the partitions'
# views. Linked flat, the partitions' registers would join that mean and move
# it about 12 ps earlier at FF and 17 ps at SS, so their clock inputs are held
# off while the constraints pick the reference register.
set partition_clocks {}
foreach copy $::flat_partitions {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $copy/clk] \
               -filter "direction == input && is_hierarchical == false"]
  if { [llength $loads] == 0 } {
    flat_fail "no clock input inside $copy"
  }
  lappend partition_clocks {*}$loads
}
set_disable_timing $partition_clocks
read_sdc $::env(FLAT_CONSTRAINTS)
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [regexp {^([^/]+)/} [get_full_name $pin] -> copy] && $copy in $::flat_partitions } {
      flat_fail "port budgets would count from [get_full_name $pin] inside $copy"
    }
  }
}
unset_disable_timing $partition_clocks
set memories [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
if { [llength $memories] != 3 } {
  flat_fail "the memories' Liberty cells are not all read"
}
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories
set_propagated_clock [all_clocks]

# Every driver with a load must be annotated
# Synthesis leaves some full adders' carry outputs on nets without a load,
# which the extraction skips; those are counted apart.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
set annotation [read [set channel [open $::env(FLAT_REPORT).annotation]]]
close $channel
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  flat_fail "cannot read the parasitic annotation report"
}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    flat_fail "unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if { $net ne "" } {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if { $loads == 0 } {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if { $unloaded + [llength $missing] != $unannotated + $partial } {
  flat_fail "the annotation report lists [expr { $unloaded + [llength $missing] }] of $unannotated + $partial drivers"
}
if { [llength $missing] > 0 } {
  flat_fail "[llength $missing] drivers with loads have no parasitics, such as [lindex $missing 0]"
}
puts "flat: [llength $::flat_partitions] partitions, $unloaded drivers without a load left unannotated"
