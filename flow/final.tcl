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
