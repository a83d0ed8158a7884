set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
set_thread_count 8

load_stage $::env(FINAL_FROM)
read_kit_liberty
set ::clock_tree_built 1
read_mode func

# HAND-OFF DATABASE
# The sign-off database, its netlist with and without supplies, and the DEF that the GDS is streamed from.
global_connect
check_supplies
write_db $build/final.odb
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_def $build/final.def
# The floorplan's channel blockages are soft and hold a density limit. The DEF writer gives them both keywords, which
# the DEF reader refuses (DEFPARS-6543, when revision B's sign-off reads revision A's DEF as its frozen start); the
# DEF keeps the density limit alone. A placement blockage has no shape in the GDS, which is streamed from this DEF.
set def_file [open $build/final.def]
set def_text [read $def_file]
close $def_file
set soft_partial [regsub -all {\+ SOFT \+ PARTIAL } $def_text {+ PARTIAL } def_text]
set def_file [open $build/final.def w]
puts -nonewline $def_file $def_text
close $def_file
puts "final: $soft_partial channel blockages written with their density limit alone"
