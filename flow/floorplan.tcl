set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
set_thread_count 4

# NETLIST
read_kit_lefs
read_kit_liberty
read_verilog $build/synth.v
link_design tpscan
read_mode func
check_mode func

# OUTLINE, MACROS AND PINS
source flow/$block_name/floorplan.tcl
source scripts/outline.tcl
check_macros [list $core_margin $core_margin [expr {$revision_b_die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# SCAN FLOPS
# Flops are swapped for scan flops ahead of the power grid, so that the grid and its connections see the final masters.
replace_scan_flops
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# POWER GRID
source flow/$block_name/power.tcl
check_supplies floorplan

save_stage floorplan
