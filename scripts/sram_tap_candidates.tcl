# SRAM CLOCK TAP CANDIDATES
# For the sign-off ECO edits (flow/$BLOCK/eco_fix_edits.tcl): on a routed database with its extracted parasitics, at
# the slow corner in functional mode (the corner and mode of the SRAM clock lead window, flow/$BLOCK/clock.tcl), it
# lists for each SRAM named in SRAMS its lead, the parts of its hang's delay, and the tree nets of its clock whose
# driver stands within REACH um (default 400) of the hang buffer, with the lead that each would give if the hang's
# delay from the tap driver stayed as it is now. The new wire and load change that delay; the edit file says by how
# much the chosen taps missed in earlier runs. It edits nothing.
#   BLOCK=tpscan_a DATABASE=build/tpscan_a/final.odb SPEF_DIR=build/tpscan_a/final_spef \
#     SRAMS="u_capture_ram1.u_macro u_capture_ram2.u_macro" openroad -exit -no_init scripts/sram_tap_candidates.tcl
set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
source flow/parasitics.tcl
set_thread_count 4
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 400.0}]

read_db $::env(DATABASE)
define_corners slow
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_mode func
set_signoff_rc
read_routed_spef $::env(SPEF_DIR)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_buffer {master_name} {
  expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]}
}

# Every net below the clock root that drives the tap net, through buffers and inverters only.
proc root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![tree_buffer [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc nets_below {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![tree_buffer [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

foreach sram $::env(SRAMS) {
  set inst [$block findInst $sram]
  set buffer [$block findInst ${sram}_clock_buffer]
  if {$inst eq "NULL" || $buffer eq "NULL"} {
    error "sram_tap_candidates: no $sram or ${sram}_clock_buffer"
  }
  set wrapper [string range $sram 0 [expr {[string last . $sram] - 1}]]
  set arrivals {}
  foreach register [wrapper_registers $wrapper] {
    lappend arrivals [clock_arrival $register/CLK]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sram_pin ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      set sram_pin [[$iterm getMTerm] getName]
    }
  }
  set tap_net [[$buffer findITerm A] getNet]
  set tap_arrival [clock_arrival [driver_pin $tap_net]]
  set buffer_arrival [clock_arrival [$buffer getName]/A]
  set sram_arrival [clock_arrival $sram/$sram_pin]
  set hang [expr {$sram_arrival - $tap_arrival}]
  lassign [[$buffer findITerm A] getAvgXY] ok bx by
  lassign [[$inst findITerm $sram_pin] getAvgXY] ok px py
  puts [format "%s: registers %.3f, sram %.3f, lead %.3f; tap %s driver %.3f, buffer input %.3f, hang %.3f (%s at %.0f %.0f, clock pin at %.0f %.0f)" \
    $sram $register_mean $sram_arrival [expr {$register_mean - $sram_arrival}] [$tap_net getName] $tap_arrival \
    $buffer_arrival $hang [[$buffer getMaster] getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  set rows {}
  foreach net [nets_below [root_of $tap_net]] {
    set driver_pin [driver_pin $net]
    set slash [string last / $driver_pin]
    set driver [$block findInst [string range $driver_pin 0 [expr {$slash - 1}]]]
    if {$driver eq "NULL"} continue
    lassign [[$driver findITerm [string range $driver_pin [expr {$slash + 1}] end]] getAvgXY] ok dx dy
    set distance [expr {(abs($dx - $bx) + abs($dy - $by)) / double($dbu)}]
    if {$distance > $reach} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set arrival [clock_arrival $driver_pin]
    if {[string match *_macro_clock [$net getName]]} continue
    lappend rows [list [expr {$register_mean - $arrival - $hang}] [$net getName] $arrival $distance $loads \
      [[$driver getMaster] getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row lead name arrival distance loads master x y
    puts [format "  lead %6.3f  %-40s driver %6.3f  %6.0f um  %2d loads  %-13s at %6.0f %6.0f" $lead $name $arrival \
      $distance $loads $master $x $y]
  }
}
