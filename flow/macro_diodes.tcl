# ANTENNA DIODES AT THE SRAMS
# OpenROAD's check_antennas and repair_antennas judge the routed metal against the gate area of the views, and do
# not see the metal and gates inside an SRAM's layout, so a net into or out of an SRAM can pass them and still break
# the kit's cumulative metal rule (Ant.b, ratio 200) on the GDS, where the SRAM's own wiring takes up to 41% of that
# ratio. So every SRAM input pin gets an sg13g2_antennanp beside it, and so does every standard-cell input that an
# SRAM output drives, whichever nets the router makes long.
#
# place_macro_diodes adds the diodes that are missing, on the given database, where a pin has no diode of its net
# within macro_diode_reach um; it places each new diode at its pin (outside the macro's edge for an SRAM pin) and
# leaves legalisation and rerouting to the caller, which runs detailed_placement and reroutes the diodes' nets.
# It returns the new diode instances. macro_diode_misses lists the pins that still have no diode within reach;
# scripts/check_macro_diodes.tcl runs it on a saved database, and scripts/antenna_gds.py checks the GDS.

set macro_diode_master sg13g2_antennanp
# A diode more than this far from its pin (Manhattan distance, um) does not count as beside it: 40 um of Metal2 at
# the minimum width is 8 um2, a fifth of the metal that a 0.2 um2 SRAM input gate allows under the ratio of 200.
# Where pins stand close together, legalisation pushes each new diode out of the crowded rows: at the east end of
# revision B's table memory 1, three rounds of the global-route stage left six pins 31.9 to 33.1 um from a diode
# (run record "Antenna diodes at the SRAMs").
# A pin shares a diode that is not yet legalised only within half the reach, so that legalisation keeps it beside.
set macro_diode_reach 40.0

proc macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Every pin that needs a diode: {iterm kind}, kind sram_input or sram_load.
proc macro_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend pins [list $iterm sram_input]
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {$sink_inst eq $inst || [[$sink_inst getMaster] isBlock] || [macro_diode_is_diode $sink_inst]} continue
          if {[$sink isInputSignal]} {
            lappend pins [list $sink sram_load]
          }
        }
      }
    }
  }
  return $pins
}

proc macro_diode_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The distance in um from a pin to the nearest diode on its net (among the instances named in a dict, where one is
# given), or -1 where there is none.
proc macro_diode_distance {iterm dbu {among {}}} {
  lassign [macro_diode_point $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    if {![macro_diode_is_diode [$other getInst]] || ![[$other getInst] isPlaced]} continue
    if {[dict size $among] > 0 && ![dict exists $among [[$other getInst] getName]]} continue
    lassign [macro_diode_point $other] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# A point just outside the macro's edge nearest to its pin.
proc macro_diode_outside {iterm dbu} {
  global macro_halo
  lassign [macro_diode_point $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(([info exists macro_halo] ? $macro_halo : 0.0) * $dbu) + 2 * $dbu}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance px py
  return [list $px $py]
}

proc macro_diode_misses {block} {
  global macro_diode_reach
  set dbu [$block getDbUnitsPerMicron]
  set misses {}
  foreach entry [macro_diode_pins $block] {
    lassign $entry iterm kind
    set distance [macro_diode_distance $iterm $dbu]
    if {$distance < 0 || $distance > $macro_diode_reach} {
      lappend misses [list [$iterm getInst] [[$iterm getMTerm] getName] $kind [[$iterm getNet] getName] $distance]
    }
  }
  return $misses
}

proc place_macro_diodes {block tag} {
  global macro_diode_master macro_diode_reach
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $macro_diode_master]
  if {$master eq "NULL"} {
    error "macro diodes: no master $macro_diode_master"
  }
  set diode_width [$master getWidth]
  set diode_height [$master getHeight]
  set new {}
  set new_names {}
  set count 0
  foreach entry [macro_diode_pins $block] {
    lassign $entry iterm kind
    set distance [macro_diode_distance $iterm $dbu]
    if {$distance >= 0 && $distance <= $macro_diode_reach} {
      if {[dict size $new_names] == 0} continue
      set distance_new [macro_diode_distance $iterm $dbu $new_names]
      if {$distance_new < 0 || $distance < $distance_new || $distance_new <= $macro_diode_reach / 2} continue
    }
    while {[$block findInst macro_diode_${tag}_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master macro_diode_${tag}_$count]
    incr count
    [$diode findITerm A] connect [$iterm getNet]
    if {$kind eq "sram_input"} {
      lassign [macro_diode_outside $iterm $dbu] x y
    } else {
      lassign [macro_diode_point $iterm] x y
    }
    $diode setLocation [expr {$x - $diode_width / 2}] [expr {$y - $diode_height / 2}]
    $diode setPlacementStatus PLACED
    lappend new $diode
    dict set new_names [$diode getName] 1
  }
  return $new
}

# Counts for a stage's log and report: pins that need a diode, by kind, and the farthest diode.
proc report_macro_diodes {block file stage} {
  set dbu [$block getDbUnitsPerMicron]
  array set pins {sram_input 0 sram_load 0}
  set farthest 0.0
  foreach entry [macro_diode_pins $block] {
    lassign $entry iterm kind
    incr pins($kind)
    set distance [macro_diode_distance $iterm $dbu]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
  set misses [macro_diode_misses $block]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[macro_diode_is_diode $inst]} {
      incr diodes
    }
  }
  set out [open $file w]
  puts $out [format "%s macro_diodes sram_inputs %d sram_loads %d without_diode %d farthest_um %.1f antenna_cells %d" \
    $stage $pins(sram_input) $pins(sram_load) [llength $misses] $farthest $diodes]
  foreach miss [lrange $misses 0 49] {
    lassign $miss inst pin kind net distance
    puts $out [format "  miss %s/%s %s net %s nearest %.1f um" [$inst getName] $pin $kind $net $distance]
  }
  close $out
  return [llength $misses]
}

# Adds the missing diodes and legalises them with the caller's command, in up to three rounds (a pin whose diode
# legalisation left out of reach gets another), then writes the counts. With strict set, the stage stops if a pin is
# still without one; the routed stages, whose legalisation moves only new cells, go on, their report lists the pins,
# and the final database's check (scripts/check_macro_diodes.tcl) fails on them.
proc add_macro_diodes {block tag report legalise {strict 1}} {
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set new [place_macro_diodes $block ${tag}$round]
    puts "macro diodes: $tag round $round: [llength $new] added"
    incr added [llength $new]
    {*}$legalise
    if {[llength [macro_diode_misses $block]] == 0} break
  }
  set misses [report_macro_diodes $block $report $tag]
  set out [open $report a]
  puts $out "$tag macro_diodes added $added"
  close $out
  if {$misses > 0 && $strict} {
    error "macro diodes: $misses pins have no diode within reach after legalisation ($report)"
  } elseif {$misses > 0} {
    puts "macro diodes: WARNING, $misses pins have no diode within reach after legalisation ($report)"
  }
  return $added
}
