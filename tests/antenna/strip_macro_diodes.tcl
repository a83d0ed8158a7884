# Probe of the GDS antenna check on a real layout: takes the SRAM diodes of flow/macro_diodes.tcl (instances named
# macro_diode_*) out of a database and writes its DEF, keeping every wire, so that the streamed GDS has the same
# metal without those diffusions.
#   DATABASE=IN.odb OUT=DIR openroad -exit -no_init tests/antenna/strip_macro_diodes.tcl
#   bash scripts/stream_gds.sh DIR tpscan; python3 scripts/antenna_gds.py DIR/final.gds tpscan DIR/antenna_gds
read_db $::env(DATABASE)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match macro_diode_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "strip: no macro diode found"
  exit 1
}
file mkdir $::env(OUT)
write_def $::env(OUT)/final.def
puts "strip: $removed macro diodes taken out"
