source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc judge {item ok detail} {
  global failures
  puts [format "floorplan %-12s %s  %s" $item [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    lappend failures $item
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION
# The stitched netlist's cell area is stored by the placement stage before any repair buffer is added.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set layout_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set layout_cell_area [expr {$layout_cell_area + $area}]
  }
}
set stored [odb::dbDoubleProperty_find $block netlist_cell_area]
if {$stored eq "NULL"} {
  judge utilization 0 "the database carries no netlist cell area"
} else {
  set netlist_utilization [expr {100.0 * ([$stored getValue] + $macro_area) / $core_area}]
  set layout_utilization [expr {100.0 * ($layout_cell_area + $macro_area) / $core_area}]
  judge utilization [expr {abs($netlist_utilization - $target_utilization) <= 0.5}] \
    [format "netlist %.1f%% against %.1f%%, layout with repair buffers %.1f%%" \
      $netlist_utilization $target_utilization $layout_utilization]
}

# PIN SIDES AND ORDER
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set south_order [concat ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] ahb_hready \
  [bus_bits ahb_haddr 16] [bus_bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32] \
  smp_valid [bus_bits smp_i 12] [bus_bits smp_q 12] tune_strobe [bus_bits tune_word 24]]
set north_expected [lsort [concat clk_core clk_fab rst_core_n rst_fab_n scan_en test_mode \
  [bus_bits scan_in 8] [bus_bits scan_out 8]]]

set die [$block getDieArea]
set sides {south {} north {} west {} east {} none {}}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      lappend pin_layers [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side none
      }
      dict lappend sides $side [list [$bterm getName] [microns $x]]
    }
  }
  if {!$placed} {
    dict lappend sides none [list [$bterm getName] 0]
  }
}
set south_found {}
foreach entry [lsort -real -index 1 [dict get $sides south]] {
  lappend south_found [lindex $entry 0]
}
judge south_pins [expr {$south_found eq $south_order}] \
  "[llength $south_found] pins, AHB-Lite then channelizer, bit 0 westmost"
set north_found {}
foreach entry [dict get $sides north] {
  lappend north_found [lindex $entry 0]
}
judge north_pins [expr {[lsort $north_found] eq $north_expected}] "[llength $north_found] clock, reset, scan and test pins"
set west_found {}
foreach entry [dict get $sides west] {
  lappend west_found [lindex $entry 0]
}
judge west_pins [expr {$west_found eq "irq"}] "west: $west_found"
set stray [concat [dict get $sides east] [dict get $sides none]]
judge east_pins [expr {![llength $stray]}] "east or off the edge: [llength $stray]"

# KEEP-OUT
# No north or south pin east of 75% of revision A's width, which also keeps revision B's east tenth free.
set keep_out [expr {0.75 * $die_width}]
set eastmost 0.0
foreach entry [concat [dict get $sides south] [dict get $sides north]] {
  set eastmost [expr {max($eastmost, [lindex $entry 1])}]
}
judge keep_out [expr {$eastmost <= $keep_out}] [format "eastmost north or south pin at %.1f um, limit %.1f um" $eastmost $keep_out]

# MACROS
set orientation {
  *u_avg_ram0* R0 *u_avg_ram1* MX *u_band_ram0* R0 *u_band_ram1* MX
  *u_fft_ram0* R0 *u_fft_ram1* MX *u_table_ram0* R0 *u_table_ram1* R0
  *u_capture_ram0* R0 *u_capture_ram1* MX *u_capture_ram2* R0 *u_capture_ram3* MX
}
set revision_b_east [expr {$revision_b_die_width - $core_margin}]
set wrong {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set expected ""
  dict for {pattern orient} $orientation {
    if {[string match $pattern [$inst getName]]} {
      set expected $orient
    }
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  if {[microns [$box xMax]] > $revision_b_east || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] outside revision B's core or not fixed"
  }
}
judge macros [expr {$macros == 12 && ![llength $wrong]}] "$macros SRAMs; [join [lrange $wrong 0 5] {, }]"

# Macros above one another keep at least one row between them (the kit's NW.b1 well spacing broke at 1.4 um).
set macro_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_list $inst
  }
}
set close {}
set least_gap ""
foreach upper $macro_list {
  foreach lower $macro_list {
    set a [$upper getBBox]
    set b [$lower getBBox]
    if {$upper eq $lower || [$a xMin] >= [$b xMax] || [$b xMin] >= [$a xMax] || [$a yMin] < [$b yMax]} continue
    set gap [microns [expr {[$a yMin] - [$b yMax]}]]
    if {$least_gap eq "" || $gap < $least_gap} {
      set least_gap $gap
    }
    if {$gap < $row_height - 1e-6} {
      lappend close [format "%s %.2f um above %s" [$upper getName] $gap [$lower getName]]
    }
  }
}
judge macro_gap [expr {$least_gap ne "" && ![llength $close]}] \
  [format "least vertical gap %s um, at least %.2f um; %s" $least_gap $row_height [join [lrange $close 0 3] {, }]]

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD pins and buffers to its scan_out port.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_buf_* $master_name]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chain_flops 0
set chain_lengths {}
set chain_problems {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set expected_clock [expr {$chain == 0 ? "clk_fab" : "clk_core"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain breaks after $length flops with [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on $target"
      }
      if {$last ne "" && [string match $scan_first_stage_pattern [$last getName]]} {
        lappend chain_problems "chain $chain ends on synchroniser stage [$last getName]"
      }
      break
    }
    incr length
    set clock [clock_port_of [$target findITerm CLK]]
    if {$clock ne $expected_clock} {
      lappend chain_problems "chain $chain holds [$target getName] on $clock"
    }
    set last $target
    set net [[$target findITerm Q] getNet]
  }
  lappend chain_lengths $length
  incr chain_flops $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set core_lengths [lrange $chain_lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge scan_chains [expr {![llength $chain_problems] && $chain_flops == $scan_flops && $spread <= 2}] \
  "lengths $chain_lengths, $chain_flops of $scan_flops scan flops; [join [lrange $chain_problems 0 3] {; }]"

# ROUTING LAYERS
set top_signal [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_pins 0
foreach layer $pin_layers {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_signal} {
    incr high_pins
  }
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
judge routing_layers [expr {$max_routing_layer eq "Metal5" && !$high_pins && !$top_metal2}] \
  "signals up to $max_routing_layer, $high_pins pins above it, $top_metal2 supply shapes on TopMetal2"

if {[llength $failures]} {
  puts "floorplan check FAILED: $failures"
  exit 1
}
puts "floorplan check passed"
