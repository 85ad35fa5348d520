# Abstract and timing view of a routed partition at one corner
# Run once a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

set block [ord::get_db_block]
set name [$block getName]
write_timing_model -library_name ${name}_$::env(LAYOUT_CORNER) -cell_name $name \
  $::env(LAYOUT_VIEWS)/${name}_$::env(LAYOUT_CORNER).lib

if { [info exists ::env(LAYOUT_LEF)] && $::env(LAYOUT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_VIEWS)/$name.lef
}
