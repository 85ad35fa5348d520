# Partitions at their places in the outline
source $::env(OUTLINE_TCL)

set block [ord::get_db_block]
set placed {}
foreach entry $block_placement {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 101 "Partition $name of the floorplan is not in the netlist."
  }
  if { [[$inst getMaster] getName] ne $master } {
    utl::error FLW 102 "$name is a [[$inst getMaster] getName], not a $master."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0 } {
    utl::error FLW 103 "Block [$inst getName] has no place in the floorplan."
  }
}
