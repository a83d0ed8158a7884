set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/route.tcl
source flow/parasitics.tcl
source flow/macro_diodes.tcl
set_thread_count 8

load_stage cts
read_kit_liberty
set ::clock_tree_built 1
read_mode func
set_signoff_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL ROUTING
# Crowded Metal2 slows detailed routing most, so it keeps the largest share of its tracks free.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/grt_before_func_timing.txt grt_before func

# REPAIR ON GLOBAL ROUTES
# Placement estimates run straight across the macros, which only Metal5 crosses; the routes go round the columns.
# On the first routed revision A, a net of one load from the power unit's squares ran about 1 mm round column M
# (228 fF on an xor2_1, 2.2 ns), which the tree stage's repair had judged short. The repair here sees the routes.
# Hold waits for the routed layout: at global route the clock nets read hold about 0.7 ns worse than the
# extracted layout did on that run.
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10
global_route -start_incremental

# ANTENNA DIODES AT THE SRAMS
# After the repair, so that the loads of the SRAM outputs are the ones that the router will join, and legalised with
# the repair's new cells (flow/macro_diodes.tcl).
add_macro_diodes [ord::get_db_block] grt $build/grt_macro_diodes.txt detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10

# FILL
# The kit has no decap cells. Fill goes in after the antenna diodes, whose legalisation cannot move fill, and
# before detailed routing, so that the router sees the final rows.
filler_placement $fill_cells
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage_timing $build/grt_func_timing.txt grt func

global_connect
check_supplies
save_stage grt
