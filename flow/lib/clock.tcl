# SRAM CLOCK PINS
# The tree is built for the registers alone. Each SRAM's clock pins are taken off their clock net first and hung
# afterwards on the tree net whose arrival lies closest to the time wanted, through one buffer of their own.
proc detach_sram_clocks {} {
  global sram_clock_nets
  set sram_clock_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^[AB]_CLK$} $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clock: [$inst getName]/$pin is unconnected"
      }
      dict lappend sram_clock_nets [$inst getName] [list $pin [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [dict size $sram_clock_nets] SRAMs taken off the tree"
}

# Latest slow-corner arrival at a pin, in ns.
proc clock_arrival {pin_name} {
  set pin [sta::get_port_pin_error pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  sta::worst_slack_cmd max
  set latest ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq "slow" && [lindex $key 2] eq "rise" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  if {$latest eq ""} {
    error "clock: no slow-corner arrival at $pin_name"
  }
  return [expr {$latest * 1e9}]
}

# Nets of the tree below a clock net: the net itself and every net a buffer or inverter of the tree drives.
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
      if {[string match *_clock_buffer [[$iterm getInst] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "clock: [$net getName] has no driver"
}

# Flops of an SRAM wrapper, which hold every pin of its macro and the read data.
proc wrapper_registers {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$wrapper." [$inst getName]] == 0 && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Each SRAM gets a buffer at its clock pins, fed from the tree net whose driver arrives closest to
# (mean arrival of the SRAM's own registers - lead - delay of the hang), among nets within reach and below the
# fanout limit. The hang's delay (wire to the buffer, buffer, wire to the pins) is first guessed, then measured on
# the built connection. SRAMs outside the tolerance choose again with the measured delay, and at the end each one
# keeps the tap that came closest.
proc attach_sram_clocks {lead tolerance hang_delay reach buffer_master rounds} {
  global sram_clock_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement
  set delays {}
  set register_arrivals {}
  set best_taps {}
  foreach {sram pins} $sram_clock_nets {
    set wrapper [string range $sram 0 [expr {[string last . $sram] - 1}]]
    set arrivals {}
    foreach register [wrapper_registers $wrapper] {
      lappend arrivals [clock_arrival $register/CLK]
    }
    if {![llength $arrivals]} {
      error "clock: no registers found in $wrapper"
    }
    dict set register_arrivals $sram [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set delays $sram $hang_delay
    dict set best_taps $sram {"" 1e9}
  }

  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set taps {}
    foreach {sram pins} $sram_clock_nets {
      set inst [$block findInst $sram]
      lassign [lindex $pins 0] first_pin net_name
      set buffer [$block findInst "${sram}_clock_buffer"]
      lassign [dict get $best_taps $sram] best_tap best_error
      if {$round > $rounds || ($buffer ne "NULL" && $best_error <= $tolerance)} {
        # Last round or within tolerance: the best tap found so far.
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet $best_tap]
        dict set taps $sram [driver_pin [$block findNet $best_tap]]
        continue
      }
      set wanted [expr {[dict get $register_arrivals $sram] - $lead - [dict get $delays $sram]}]
      set pin_box [[$inst findITerm $first_pin] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$buffer ne "NULL"} {
        [$buffer findITerm A] disconnect
      }
      set chosen ""
      set chosen_error 1e9
      foreach net [tree_nets [$block findNet $net_name]] {
        set loads 0
        set near 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
            lassign [$iterm getAvgXY] ok x y
            if {$ok && abs($x - $pin_x) + abs($y - $pin_y) < $reach * $dbu} {
              set near 1
            }
          }
        }
        if {!$near || $loads >= 8} continue
        set arrival [clock_arrival [driver_pin $net]]
        if {abs($arrival - $wanted) < $chosen_error} {
          set chosen $net
          set chosen_error [expr {abs($arrival - $wanted)}]
        }
      }
      if {$chosen eq ""} {
        error "clock: no tree net within $reach um of $sram's clock pins"
      }
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $master "${sram}_clock_buffer"]
        set output [odb::dbNet_create $block "${sram}_clock"]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        foreach entry $pins {
          [$inst findITerm [lindex $entry 0]] connect $output
        }
        $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [expr {[[$inst getBBox] yMin] - 8 * $dbu}]
        $buffer setPlacementStatus PLACED
      }
      [$buffer findITerm A] connect $chosen
      dict set taps $sram [driver_pin $chosen]
    }

    # Measure each hang on the built connections.
    estimate_parasitics -placement
    foreach {sram pins} $sram_clock_nets {
      set tap_arrival [clock_arrival [dict get $taps $sram]]
      set sram_arrival [clock_arrival $sram/[lindex $pins 0 0]]
      set built_lead [expr {[dict get $register_arrivals $sram] - $sram_arrival}]
      dict set delays $sram [expr {$sram_arrival - $tap_arrival}]
      set tap_net [[[[ord::get_db_block] findInst "${sram}_clock_buffer"] findITerm A] getNet]
      if {abs($built_lead - $lead) < [lindex [dict get $best_taps $sram] 1]} {
        dict set best_taps $sram [list [$tap_net getName] [expr {abs($built_lead - $lead)}]]
      }
      puts [format "clock: round %d %s from %s, registers %.3f ns, SRAM %.3f, lead %.3f" $round $sram \
        [dict get $taps $sram] [dict get $register_arrivals $sram] $sram_arrival $built_lead]
    }
  }
}

# SRAM clock lead actually built, against the mean arrival of each wrapper's registers.
proc report_sram_clocks {file} {
  global sram_clock_nets
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream [format "%-32s %10s %10s %8s" sram register sram lead]
  foreach {sram pins} $sram_clock_nets {
    set wrapper [string range $sram 0 [expr {[string last . $sram] - 1}]]
    set arrivals {}
    foreach register [wrapper_registers $wrapper] {
      lappend arrivals [clock_arrival $register/CLK]
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sram_arrival [clock_arrival $sram/[lindex $pins 0 0]]
    puts $stream [format "%-32s %10.3f %10.3f %8.3f" $sram $register_arrival $sram_arrival [expr {$register_arrival - $sram_arrival}]]
  }
  close $stream
}

# DELAY CHAINS AGAINST THE ROUTES
# The tree builder balances its branches with placement estimates, through chains of delay buffers
# (delaybuf_N_CLOCK) at the roots of the later branches: on revision A one before the free (ungated) registers'
# tree and one each before two gated branches. Timed with the routes, the branches behind the chains arrived
# late: on the first routed revision A the free registers 0.8 ns after the FFT and power units, whose branch has
# no chain (sign-off's sink arrivals at the slow corner: 3.6 to 3.7 ns mean there, 3.9 to 4.0 ns in the capture
# and demodulator units, 4.4 to 5.0 ns in the free ones), which cost recovery from the reset synchroniser and setup
# from free registers into the gated units. This takes buffers off the end of each chain, as many as the gap
# between the mean arrival below the chain and the mean arrival of the registers below no chain is worth, and
# returns the nets whose loads changed. The parasitics loaded at the call decide.

# Nets of the tree below a net, through buffers, inverters and clock gates.
proc clock_tree_below {net gate_master} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq $gate_master} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Register clock pins on a list of nets.
proc clock_register_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_register_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_delay_chains {clock_name gate_master} {
  set block [ord::get_db_block]
  set by_input {}
  set outputs {}
  foreach inst [$block getInsts] {
    if {[string match "delaybuf_*_$clock_name" [$inst getName]]} {
      dict set by_input [[[$inst findITerm A] getNet] getName] $inst
      lappend outputs [[[$inst findITerm X] getNet] getName]
    }
  }
  set chains {}
  dict for {input inst} $by_input {
    if {[lsearch -exact $outputs $input] >= 0} continue
    set chain [list $inst]
    while {1} {
      set output [[[lindex $chain end] findITerm X] getNet]
      if {![dict exists $by_input [$output getName]]} break
      lappend chain [dict get $by_input [$output getName]]
    }
    lappend chains $chain
  }
  if {![llength $chains]} {
    puts "clock: no delay chain on $clock_name, nothing to balance"
    return {}
  }
  set all_pins [clock_register_pins [clock_tree_below [$block findNet $clock_name] $gate_master]]
  set chained_pins {}
  set chain_pins {}
  foreach chain $chains {
    set output [[[lindex $chain end] findITerm X] getNet]
    set pins [clock_register_pins [clock_tree_below $output $gate_master]]
    lappend chain_pins $pins
    set chained_pins [concat $chained_pins $pins]
  }
  set chained [dict create]
  foreach pin $chained_pins {
    dict set chained $pin 1
  }
  set reference_pins {}
  foreach pin $all_pins {
    if {![dict exists $chained $pin]} {
      lappend reference_pins $pin
    }
  }
  if {![llength $reference_pins]} {
    error "clock: every register of $clock_name lies below a delay chain"
  }
  set reference [mean_register_arrival $reference_pins]
  puts [format "clock: %d registers of %s below no delay chain, at %.3f ns mean" [llength $reference_pins] $clock_name $reference]
  set changed {}
  set taken_off {}
  foreach chain $chains pins $chain_pins {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set mean [mean_register_arrival $pins]
    set per_buffer [expr {([clock_arrival "[$last getName]/X"] - [clock_arrival "[$first getName]/A"]) / [llength $chain]}]
    set remove [expr {max(0, min(int(floor(($mean - $reference) / $per_buffer)), [llength $chain] - 1))}]
    puts [format "clock: chain %s to %s of %d buffers (%.3f ns each) before %d registers at %.3f ns mean: %d taken off" \
      [$first getName] [$last getName] [llength $chain] $per_buffer [llength $pins] $mean $remove]
    if {$remove > 0} {
      lappend taken_off [lrange $chain end-[expr {$remove - 1}] end]
    }
  }
  # The loads of each chain's output move to the input of its first buffer taken off.
  foreach taken $taken_off {
    set new_driver_net [[[lindex $taken 0] findITerm A] getNet]
    set chain_output [[[lindex $taken end] findITerm X] getNet]
    set loads {}
    foreach iterm [$chain_output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set dead_nets {}
    foreach inst $taken {
      lappend dead_nets [[$inst findITerm X] getNet]
    }
    foreach inst $taken {
      odb::dbInst_destroy $inst
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_driver_net
    }
    foreach net $dead_nets {
      odb::dbNet_destroy $net
    }
    lappend changed [$new_driver_net getName]
  }
  return $changed
}

# Mean position of a net's input pins, in database units.
proc load_centre {net} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    error "[$net getName] has no loads"
  }
  list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
