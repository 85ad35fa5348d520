# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um; the tree is routed on M4 and above,
# so estimate it with M5's values.
set_wire_rc -clock -layer M5
