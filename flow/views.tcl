set block_name $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
source flow/parasitics.tcl
set_thread_count 4

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set views $build/views
file mkdir $views
set unwritten {}

# ONE CORNER
# Only this corner's Liberty is loaded. With several corners in one session the fast model gets the slow
# clock-to-output, which hides hold misses at the top.
array set voltages {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
array set sram_voltages {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
read_db $database
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$voltages($corner).lib
foreach master $sram_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_${corner}_$sram_voltages($corner).lib
}

# LAYOUT VIEWS
# They do not depend on corner or mode, so only the slow functional session writes them.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef

  foreach {source target} [list final.v $block_name.v final_pg.v ${block_name}_pg.v final.gds $block_name.gds] {
    file delete $views/$target
    if {[file exists $build/$source]} {
      file copy $build/$source $views/$target
    } else {
      lappend unwritten "$target: $build/$source is missing"
    }
  }
}

# PARASITICS
# Extracted as sign-off extracts them (flow/parasitics.tcl): the kit's rules with capacitance scaled to the
# corner, max RC at slow and min RC at fast. Both modes' sessions of a corner write the same file. It is read
# before the mode, because the port budgets take their reference register from the clock arrivals on these wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_signoff_rc
if {$routed} {
  write_routed_spef $views/spef_${corner}_$mode
  file copy -force $views/spef_${corner}_$mode/$corner.spef $views/${block_name}_$corner.spef
  file delete -force $views/spef_${corner}_$mode
  read_spef -corner $corner $views/${block_name}_$corner.spef
} else {
  estimate_parasitics -placement
  lappend unwritten "${block_name}_$corner.spef: $database is not routed, so no SPEF can be extracted"
}

# CONSTRAINTS
# The driving cells are held back while the mode is read, because the clock port's driver would otherwise be
# counted into every arc of the model. They are applied again before the SDC is written.
set held_driving_cells {}
rename ::set_driving_cell ::mode_set_driving_cell
proc ::set_driving_cell {args} {
  lappend ::held_driving_cells $args
}
set ::clock_tree_built 1
read_mode $mode
rename ::set_driving_cell {}
rename ::mode_set_driving_cell ::set_driving_cell

# The port loads set by the mode are timed only once the parasitics are read again.
if {$routed} {
  read_spef -corner $corner $views/${block_name}_$corner.spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name ${block_name}_${mode}_$corner $views/${block_name}_${mode}_$corner.lib

# SDC
foreach arguments $held_driving_cells {
  set_driving_cell {*}$arguments
}
write_sdc -no_timestamp $views/${block_name}_${mode}_$corner.sdc

foreach line $unwritten {
  puts stderr "views: $line"
}
if {[llength $unwritten]} {
  exit 1
}
