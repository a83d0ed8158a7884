# Picture of an SRAM's pin edge with the antenna diodes of flow/macro_diodes.tcl highlighted: a window of
# 120 x 60 um from 300 um east of the macro's lower left corner, nets hidden.
#   DATABASE=FILE.odb SRAM=INSTANCE IMAGE=FILE.png QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/image_macro_diodes.tcl
source flow/tpscan_a/setup.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [$block findInst $::env(SRAM)]
if {$sram eq "NULL"} {
  puts stderr "image: no instance $::env(SRAM)"
  exit 1
}
set box [$sram getBBox]
set x0 [expr {[$box xMin] / double($dbu)}]
set y0 [expr {[$box yMin] / double($dbu)}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach inst [$block getInsts] {
  if {[string match macro_diode_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -area [list [expr {$x0 + 300}] [expr {$y0 - 45}] [expr {$x0 + 420}] [expr {$y0 + 15}]] -width 1600 $::env(IMAGE)
exit
