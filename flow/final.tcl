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

# NAMES
# Verilog gives instances and nets one name space, which the database does not: the ECO's buffers (flow/eco.tcl)
# and their output nets were created under one name, and the fifth sign-off run of revision A could not read the
# netlist (Yosys: "Cannot add cell eco_drive_0 because a signal with the same name was already created") nor
# annotate those nets. A net that shares an instance's name takes the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    error "final: net $name shares an instance's name and cannot take ${name}_net"
  }
  incr renamed
}
puts "final: $renamed nets renamed apart from instances"

# HAND-OFF DATABASE
# The sign-off database, its netlist with and without supplies, and the DEF that the GDS is streamed from.
global_connect
check_supplies
write_db $build/final.odb
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_def $build/final.def
# The floorplan's channel blockages are soft and hold a density limit. The DEF writer gives them both keywords, which
# OpenROAD's DEF reader refuses (DEFPARS-6543, seen when revision B's first sign-off run read revision A's DEF); the
# DEF keeps the density limit alone. A placement blockage has no shape in the GDS, which is streamed from this DEF.
set def_file [open $build/final.def]
set def_text [read $def_file]
close $def_file
set soft_partial [regsub -all {\+ SOFT \+ PARTIAL } $def_text {+ PARTIAL } def_text]
set def_file [open $build/final.def w]
puts -nonewline $def_file $def_text
close $def_file
puts "final: $soft_partial channel blockages written with their density limit alone"
