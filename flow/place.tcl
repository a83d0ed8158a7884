set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
set_thread_count 4

load_stage floorplan
read_kit_liberty
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# Timing driven on the functional constraints; the scan inputs are still open, so shift paths play no part, and
# the chains are stitched on this placement.
# The padding and the routability mode are block settings: revision B's smaller core needs both (its setup says why).
set placement_options [list -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# SCAN CHAINS
stitch_scan_chains $build/chains.txt
check_mode func

# The stitched netlist's cell area is kept in the database, because utilization is judged on it, not on the
# layout with its repair buffers.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set netlist_cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_cell_area [expr {$netlist_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
odb::dbDoubleProperty_create [ord::get_db_block] netlist_cell_area $netlist_cell_area

# ELECTRICAL REPAIR
# The scan enable and the tie nets reach thousands of pins, and the kit's fanout limit of 8 binds them. Both modes
# hold the scan enable and test mode by case analysis, and a constant net is never buffered, so they are freed for
# the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
# Sign-off wants a buffer at each port that switches; the third sign-off run of revision A found 76 ports meeting
# logic directly. Every signal port gets one here, next to its pin, before the repair spreads the loads behind it.
# buffer_ports leaves the clock ports alone; their root buffers stand there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# TIMING REPAIR
# Setup only: hold waits for the clock tree, which moves the SRAM clock pins ahead of their registers. Here
# repair_timing reports no setup violation, although a new session on the saved database finds them (-0.778 ns on
# revision A); reading the mode again did not change that. The tree stage's repair finds and repairs them.
read_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0

# DETAILED PLACEMENT
# Legalisation moves cells by up to a few hundred micrometres next to the macros, which stretches the nets the
# repair has just judged (run record "Extraction and repair at global route", section "Placement stage's repair and
# legalisation"). The setup repair therefore runs again on the legal placement, and its cells are legalised once more.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

global_connect
check_supplies
save_stage place
