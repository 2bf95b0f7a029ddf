# Picture of a floorplan in the offscreen GUI: the outline and every macro with its name
read_db $::env(PICTURE_DB)
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Misc/Instances/Names" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  "save_image -width 1600 $::env(PICTURE_PNG)"] "\n"] false
if {![file exists $::env(PICTURE_PNG)]} {
  error "plan_picture: no picture written to $::env(PICTURE_PNG)"
}
