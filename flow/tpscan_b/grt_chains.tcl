# REVISION B: REBUFFER CHAINS AFTER GLOBAL ROUTING
# Runs in revision B's global-route stage, after flow/grt.tcl, on the database that it saved.
# The global-route stage's setup repair strung 45 buf_1 rebuffer cells in series on one path of the Gardner loop
# (u_demod.loop_cfg[40] to u_demod.u_gardner.integral[3]), ended at -0.566 ns and read -1.103 ns once legalised
# (run record "Revision B with its chains placed", section "Revision B: global route"). The tree stage takes such
# chains out and repairs again (flow/cts.tcl); this session does the same on the global routes: it takes the chained
# rebuffer cells out by name, routes the placement again, repairs slew, capacitance and setup on the global routes
# without new buffers, legalises, and then puts the antenna diodes and fill back as the global-route stage does.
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

load_stage grt
read_kit_liberty
set ::clock_tree_built 1
read_mode func
set_signoff_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The fill goes out first, so that the legalisation below has the rows free. The chains go out before the router
# holds the nets: remove_buffers inside an incremental global route stopped with a segmentation fault in
# GlobalRouter::removeNet (first attempt of this session).
# A chain is a run of rebuffer cells each of which drives only the next. Taking every rebuffer cell out and
# repairing again with buffering (second attempt) left -2.820 ns before the repair and strung the same 45 cells
# again on the same net, ending at -1.272 ns. So only chained cells go out, and the repair that follows resizes,
# swaps pins and clones but inserts no buffer. remove_buffers with no names strips every buffer, the clock tree
# too, so it runs only with a list.
remove_fillers
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
    dict set chained [$inst getName] 1
    dict set chained [[lindex $sinks 0] getName] 1
  }
}
set chained [dict keys $chained]
puts "grt_chains: [llength $chained] chained rebuffer cells from the setup repair"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage_timing $build/grt_chains_before_func_timing.txt grt_chains_before func

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10 -skip_buffering
# The repair may have put new cells on SRAM nets: their diodes are added and legalised with them (flow/macro_diodes.tcl).
add_macro_diodes [ord::get_db_block] grt_chains $build/grt_chains_macro_diodes.txt detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_chains.rpt
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    incr left
  }
}
puts "grt_chains: $left rebuffer cells after the second repair"

# ANTENNAS AND FILL, as in flow/grt.tcl
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
filler_placement $fill_cells
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing $build/grt_func_timing.txt grt func

global_connect
check_supplies
save_stage grt
