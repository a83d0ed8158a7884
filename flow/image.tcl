set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
read_db $build/$::env(STAGE).odb
set image [file normalize $build/$::env(STAGE).png]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
if {[catch {save_image -area [list 0 0 $die_width $die_height] -width 1600 $image} message]} {
  puts stderr $message
  exit 1
}
exit
