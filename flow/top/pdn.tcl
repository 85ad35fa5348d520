# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails on M1 and M2 join M7 straps directly, so that M3 to M6 carry no
# straps through the channel and the corridor. The M7 straps also cross the
# partitions and take up their M6 supply pins. M8 and M9 form the mesh under
# the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each rail reaches M7 through a stack of five single vias of about 66 ohm,
# so the straps stand every 2.7 um: at 10.8 um the stacks alone dropped 4%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.7
# M8 and M9 carry a third of their area for each rail. Straps of 1 um or
# more need 1 um of spacing, so 0.98 um straps 0.52 um apart give the most
# metal; with 1.6 um every 10.8 um the drop at the banks was 4.8%.
add_pdn_stripe -grid top -layer M8 -width 0.98 -spacing 0.52 -pitch 3.0 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 0.98 -spacing 0.52 -pitch 3.0 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
# Vias up to M7 stand 0.34 um apart along the strap, because V6 cuts at the
# default pitch break the kit's spacing rule.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# M8 to M9 cuts at the default pitch break the kit's rules in the GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# Each partition's supply pins are M6 straps over its whole area. The top's
# M7 straps reach them through V6.
source $::env(OUTLINE_TCL)
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -instances [lmap entry $block_placement {lindex $entry 0}] \
  -halo [lrepeat 4 $block_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
