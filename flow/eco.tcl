# ECO EDITS
# The commands that flow/eco_measure.tcl wrote (SRAM clock taps, clock drivers, drive strength) are applied with no parasitics loaded, since a resize under loaded
# parasitics stops with EST-0104. The edited nets are rerouted and the result saved as eco_edit; the make target
# then extracts it and runs the repair (flow/repair.tcl) on it into the eco stage.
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

load_stage repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

set touched_nets {}
set moving {}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc retap {buffer_name net_name} {
  global block touched_nets
  set input [[$block findInst $buffer_name] findITerm A]
  lappend touched_nets [$input getNet]
  $input disconnect
  $input connect [$block findNet $net_name]
  lappend touched_nets [$block findNet $net_name]
}

proc resize {name master} {
  global block moving touched_nets
  set inst [$block findInst $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "eco: $name could not take $master"
  }
  lappend moving $inst
  lappend touched_nets {*}[signal_nets $inst]
}

proc buffer {name master} {
  global block moving touched_nets
  set net [[output_iterm [$block findInst $name]] getNet]
  insert_buffer -net [$net getName] -buffer_cell $master -buffer_name ${name}_eco_slew
  set inst [$block findInst ${name}_eco_slew]
  lappend moving $inst
  lappend touched_nets {*}[signal_nets $inst]
}

proc split {name} {
  global block moving touched_nets
  set original [$block findInst $name]
  set input_net [[$original findITerm A] getNet]
  set output_net [[output_iterm $original] getNet]
  lassign [[output_iterm $original] getAvgXY] ok x y
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok load_x load_y
      lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
    }
  }
  set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$original getMaster] ${name}_eco_split]
  set copy_net [odb::dbNet_create $block ${name}_eco_split_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [output_iterm $copy] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance iterm load_x load_y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $load_x
    incr sum_y $load_y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend moving $copy
  lappend touched_nets $input_net $output_net $copy_net
}

# A clock driver moves to its loads' centre, so that its long route ends at its input.
proc move {name} {
  global block moving touched_nets
  set inst [$block findInst $name]
  set output_net [[output_iterm $inst] getNet]
  lassign [load_centre $output_net] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moving $inst
  lappend touched_nets {*}[signal_nets $inst]
}

# A buffer of the given size takes every load of a net, beside the net's driver.
proc drive {net_name master} {
  global block moving touched_nets
  set net [$block findNet $net_name]
  set driver [output_iterm_of_net $net]
  lassign [$driver getAvgXY] ok x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  new_buffer $net $master $loads $x $y eco_drive
}

# A buffer of the given size takes the named loads of a net, at their centre.
proc unload {net_name master pins} {
  global block
  set net [$block findNet $net_name]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
      [string range $pin [expr {$slash + 1}] end]]
    if {[$iterm getNet] ne $net} {
      error "eco: $pin is not on $net_name"
    }
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
    lappend loads $iterm
  }
  new_buffer $net $master $loads [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] eco_unload
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driving cell"
}

set new_buffers 0
proc new_buffer {net master loads x y prefix} {
  global block moving touched_nets new_buffers
  set name ${prefix}_$new_buffers
  incr new_buffers
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "eco: $name exists already"
  }
  # The net takes a name of its own, because the SPEF reader cannot tell a net from an instance of the same name.
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moving $inst
  lappend touched_nets $net $new_net
}

read_kit_liberty
set_routing_layers -signal $min_routing_layer-$max_routing_layer
remove_fillers
global_route -start_incremental
source $build/eco_edits.tcl

# ANTENNA DIODES AT THE SRAMS
# An edit may have put a new cell on an SRAM net (flow/macro_diodes.tcl): its diode is placed and routed with the edits.
foreach diode [place_macro_diodes $block eco_edit] {
  lappend moving $diode
  lappend touched_nets [[$diode findITerm A] getNet]
}

# LEGAL PLACEMENT AND ROUTES
# Fill is out, so that resized and new cells find room; only they move. The repair that follows fills again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM" && [lsearch -exact $moving $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set diode_misses [report_macro_diodes $block $build/eco_edit_macro_diodes.txt eco_edit]
if {$diode_misses > 0} {
  puts "macro diodes: WARNING, $diode_misses pins have no diode within reach after legalisation ($build/eco_edit_macro_diodes.txt)"
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken out"
global_route -end_incremental
detailed_route -output_drc $build/eco_edit_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_placement -verbose
global_connect
check_supplies
save_stage eco_edit
