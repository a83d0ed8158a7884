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

# The repair runs on the routed stage, and again on the ECO's edited database (flow/eco.tcl), whose new wires it
# extracts first in the same way.
set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "route"}]
set repair_to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "repair"}]
load_stage $repair_from
read_kit_liberty {slow typ fast}
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ROUTED PARASITICS
# The routed database is extracted as sign-off reads it (flow/parasitics.tcl) by a session of its own, which
# the make target runs first into SPEF_DIR; extraction would drop the router's patches from this session's
# database.
read_mode_routed func $::env(SPEF_DIR)
report_stage_timing $build/${repair_to}_before_func_timing.txt $repair_from func

# REPAIR
# Slew and capacitance first, then hold (the SRAM inputs bind at the slow corner), then setup, at all three corners:
# the typical Liberty limits some SRAM pins more tightly than the slow one. The margins leave room for the detours
# that the router gives the new nets, which this session can only estimate: the third sign-off run of revision A,
# repaired without margins, read capacitance over the limit on SRAM outputs and slew over it on 30 pins.
set block [ord::get_db_block]
set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# DELAY CHAINS
# The tree builder's delay chains are shortened to the routed arrivals (flow/lib/clock.tcl). At global route the
# clock nets read up to 1.4 ns later than routed, so this waits for the extracted layout.
# The ECO's repair finds them balanced already.
if {$repair_from eq "route"} {
  set balanced_nets [balance_delay_chains clk_core $clock_gate_master]
} else {
  set balanced_nets {}
}

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
# Shift-mode hold: the chains join flops that functional mode never times against each other.
read_mode_routed shift $::env(SPEF_DIR)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
read_mode_routed func $::env(SPEF_DIR)
repair_timing -setup -setup_margin 0.0 -max_passes 5
# The timing repairs resize and rebuffer, and can leave a net over its limits again.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# A resized cell may now overlap its neighbours, so only cells of unchanged size are held.
proc legalise_changed {} {
  global block masters
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ANTENNA DIODES AT THE SRAMS
# The repairs may have put new cells on SRAM nets (flow/macro_diodes.tcl); the new diodes are legalised with them.
add_macro_diodes $block $repair_to $build/${repair_to}_macro_diodes.txt legalise_changed 0

# Wires of every net that touches a new or moved cell are taken out, so that the router connects them again.
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach name $balanced_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "$repair_to: wires of $rerouted nets taken out"
global_route -end_incremental
detailed_route -output_drc $build/${repair_to}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ANTENNAS
# Rerouted nets into the SRAM inputs broke the antenna rule on 49 nets when this round was missing.
for {set round 0} {$round < 3 && [check_antennas -report_file $build/${repair_to}_antennas.rpt]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $build/${repair_to}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $build/${repair_to}_antennas.rpt

filler_placement $fill_cells
check_placement -verbose

global_connect
check_supplies
save_stage $repair_to

# TIMING AFTER REPAIR
# The database is saved, so this session may extract it.
write_routed_spef $build/${repair_to}_spef
read_mode_routed func $build/${repair_to}_spef
report_stage_timing $build/${repair_to}_func_timing.txt $repair_to func
