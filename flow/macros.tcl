# Macro row from the outline
source $::env(OUTLINE_TCL)

set block [ord::get_db_block]
set placed {}
foreach entry $macro_placement {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1 "Macro $name of the floorplan is not in the netlist."
  }
  if { [[$inst getMaster] getName] ne $master } {
    utl::error FLW 2 "Macro $name is a [[$inst getMaster] getName], not a $master."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# Every block instance must have a place in the row
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0 } {
    utl::error FLW 3 "Macro [$inst getName] has no place in the floorplan."
  }
}
