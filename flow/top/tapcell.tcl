# Rows, taps and keep-outs
# Rows are cut a halo away from the partitions and pieces under 14 um are
# dropped, because they would get no tap. The gaps between the banks and
# beside the packer are left to wires.
source $::env(OUTLINE_TCL)

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $block_halo \
  -halo_width_y $block_halo \
  -row_min_width 14
