# Rows, taps and keep-outs
# Rows are cut a halo away from the macros, and pieces narrower than 14 um are
# dropped, because they would get no tap. This empties the pin channels and
# the packer's west strip of cells.
source $::env(OUTLINE_TCL)

set halo $::env(MACRO_HALO)

# Rows end 0.2 um further below the macros than the halo. The core's M5
# straps stop short of the macro grid's halo, and a top rail within 0.05 um of
# the halo got vias from only 5 of the packer's 32 straps, which put its
# static drop over the limit.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y [expr { $halo + 0.2 }] \
  -row_min_width 14

# Nothing is placed in the macro band, halo included
lassign $macro_band x1 y1 x2 y2
create_blockage -region [list $x1 [expr { $y1 - $halo }] $x2 $y2]
