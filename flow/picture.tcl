# Picture of a partition from its DEF
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
# um per pixel
set resolution 0.1
if { [info exists ::env(LAYOUT_RESOLUTION)] } {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution $::env(LAYOUT_IMAGE)
