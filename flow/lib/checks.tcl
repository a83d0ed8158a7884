# CONSTRAINTS THAT MATCH NOTHING
# The timer only warns about a name that matches nothing, so the queries are made strict while the SDC is read.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
  global strict_queries
  foreach query $strict_queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $strict_queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints: $file: $message"
  }
}

# UNCONSTRAINED ENDPOINTS
# Inputs without a delay are allowed only where the SDC bounds them by set_max_delay (the reset pins).
proc check_constrained {report asynchronous_inputs} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_input_delay -no_output_delay > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set problems {}
  set warning ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
      if {![string match "*input ports missing set_input_delay*" $warning]} {
        lappend problems $warning
      }
    } elseif {[string match "*input ports missing set_input_delay*" $warning] && [string trim $line] ne ""} {
      if {[string trim $line] ni $asynchronous_inputs} {
        lappend problems "[string trim $line] has no input delay"
      }
    } elseif {$warning ne "" && [string trim $line] ne ""} {
      lappend problems "  [string trim $line]"
    }
  }
  if {[llength $problems]} {
    error "constraints: [join [lrange $problems 0 11] {; }] (full list in $report)"
  }
}

# MACRO PLACEMENT
proc check_macros {outline} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $outline west south east north
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macros: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMin] < $west * $dbu || [$box yMin] < $south * $dbu || [$box xMax] > $east * $dbu || [$box yMax] > $north * $dbu} {
      error "macros: $name lies outside revision B's outline"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macros: $name has orientation [$inst getOrient], expected R0 or MX"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 12} {
    error "macros: found [llength $macros] SRAMs, expected 12"
  }
}

# SUPPLY CONNECTIONS
# At the floorplan only fixed instances are judged against the grid, because cells are not placed yet.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
