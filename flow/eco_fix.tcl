# SIGN-OFF ECO: FINISH
# A block's last edits (flow/$BLOCK/eco_fix_edits.tcl) are applied by flow/eco.tcl to a copy of its last ECO stage's
# database (revision A: eco; revision B: eco_setup), which reroutes the nets they touch and saves eco_edit without
# fill. This session closes the stage without a timing repair: antennas are checked and mended as flow/repair.tcl
# does, fill goes back in, and the database is saved as eco_fix, extracted, and timed as the other stages are. No
# repair_design or repair_timing runs here, so no cell beyond the edits changes.
set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
source flow/$block_name/route.tcl
source flow/parasitics.tcl
set_thread_count 8

load_stage eco_edit
read_kit_liberty {slow typ fast}
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas -report_file $build/eco_fix_antennas.rpt]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $build/eco_fix_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build/eco_fix_antennas.rpt

filler_placement $fill_cells
check_placement -verbose

global_connect
check_supplies
save_stage eco_fix

# TIMING AFTER THE EDITS
# The database is saved, so this session may extract it.
set_signoff_rc
write_routed_spef $build/eco_fix_spef
read_mode_routed func $build/eco_fix_spef
report_stage_timing $build/eco_fix_func_timing.txt eco_fix func
