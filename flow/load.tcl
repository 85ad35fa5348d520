# Sourced each time a stage loads the design

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um; the tree is routed on M4 and above,
# so estimate it with M5's values.
set_wire_rc -clock -layer M5

# Constraints
# The flow's rewritten SDC has lost the derates, so the level's own SDC is
# read again on top of it, with the clock propagated once the tree is built.
set ::clock_tree_built [get_property [lindex [all_clocks] 0] is_propagated]

# Port budgets take as reference the register nearest the mean clock arrival
# when the file is read. A stage loads without parasitics, and the register
# picked then sat up to 20 ps off the mean once wired, so the wires are
# estimated first once the tree is built.
if { $::clock_tree_built } {
  estimate_parasitics -placement
}
read_sdc $::env(BPE_SDC_FILE)
