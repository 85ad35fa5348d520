# A placed bank with a turned macro, two overlapping macros and an open supply pin
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]

set turned [$block findInst {g_pair[1].u_ram_low.u_macro}]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM

set moved [$block findInst {g_pair[0].u_ram_high.u_macro}]
set under [$block findInst {g_pair[0].u_ram_low.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$under getLocation]
$moved setPlacementStatus FIRM

set cell [lindex [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [continue] : $inst } }] 0]
[$cell findITerm VDD] disconnect

write_db $::env(LAYOUT_OUT)
