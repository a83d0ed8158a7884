set scan_flop_master sg13g2_sdfrbp_1

# FLOP REPLACEMENT
# Each sg13g2_dfrbp_1 becomes an sg13g2_sdfrbp_1 of the same name on the same nets. SCD and SCE stay open until
# the chains are stitched, so that global placement is not pulled by the scan enable.
proc replace_scan_flops {} {
  global scan_flop_master
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_flop_master]
  set replaced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $scan_flop_master} continue
    if {[regexp {^sg13g2_(s?df|dl[hl])} $master_name] && $master_name ne "sg13g2_dfrbp_1"} {
      error "scan: [$inst getName] is a $master_name, which has no one-for-one scan flop"
    }
    if {$master_name ne "sg13g2_dfrbp_1"} continue
    set name [$inst getName]
    set nets {}
    foreach term {CLK D RESET_B Q Q_N} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    incr replaced
  }
  puts "scan: $replaced flops replaced by $scan_flop_master"
}

# CLOCK DOMAIN OF A FLOP
# Follows the clock pin back through clock gates and buffers to the clock port.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: the clock of [[$iterm getInst] getName] comes from $master_name [$inst getName]"
    }
  }
  error "scan: the clock of [[$iterm getInst] getName] reaches no port"
}

# SNAKE ORDER
# Units are sorted in bands 20 um high, alternating direction, down the west half of a group and back up its east
# half, so that a chain starts and ends at the north side of its region.
proc snake_order {units} {
  if {![llength $units]} {
    return {}
  }
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set bands {}
    foreach unit $part {
      dict lappend bands [expr {int([lindex $unit 2] / 20.0)}] $unit
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set east 1
    foreach key $band_keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set band [lreverse $band]
      }
      lappend order {*}$band
      set east [expr {!$east}]
    }
  }
  return $order
}

# NET ON AN OUTPUT PIN
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# STITCHING
# Chain 0 takes every clk_fab flop, chains 1 to 7 share the clk_core flops in equal parts by location. A
# synchroniser's first stage is stitched straight into its second stage, so that its output feeds nothing else
# and no chain ends on it.
proc stitch_scan_chains {chain_file} {
  global scan_flop_master scan_chain_count scan_first_stage_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set domain {}
  set first_stages {}
  foreach inst [$block getInsts] {
    # Timing repair may have sized a scan flop up, so every drive strength counts
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
    dict set domain $inst [clock_port_of [$inst findITerm CLK]]
    if {[string match $scan_first_stage_pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }

  # Units: a flop, or a synchroniser's first and second stage
  set partner {}
  foreach first $first_stages {
    set next {}
    set q_net [[$first findITerm Q] getNet]
    if {$q_net ne "NULL"} {
      foreach load [$q_net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [dict exists $domain [$load getInst]]} {
          lappend next [$load getInst]
        }
      }
    }
    if {[llength $next] != 1 || [dict get $domain $first] ne [dict get $domain [lindex $next 0]]} {
      error "scan: synchroniser stage [$first getName] does not feed exactly one flop of its own domain"
    }
    dict set partner $first [lindex $next 0]
  }
  set seconds [dict values $partner]
  set units {fab {} core {}}
  foreach inst [dict keys $domain] {
    if {$inst in $seconds} continue
    set flops [expr {[dict exists $partner $inst] ? [list $inst [dict get $partner $inst]] : [list $inst]}]
    lassign [$inst getLocation] x y
    set clock [dict get $domain $inst]
    switch $clock {
      clk_fab { dict lappend units fab [list $flops [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
      clk_core { dict lappend units core [list $flops [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
      default { error "scan: [$inst getName] is clocked by $clock" }
    }
  }

  # Chain 0, then the core flops cut by x into equal groups
  set chains [list [snake_order [dict get $units fab]]]
  set core_units [lsort -real -index 1 [dict get $units core]]
  set core_flops 0
  foreach unit $core_units {
    incr core_flops [llength [lindex $unit 0]]
  }
  set core_chains [expr {$scan_chain_count - 1}]
  set group {}
  set taken 0
  set chain 1
  foreach unit $core_units {
    lappend group $unit
    incr taken [llength [lindex $unit 0]]
    if {$chain < $core_chains && $taken >= round($chain * $core_flops / double($core_chains))} {
      lappend chains [snake_order $group]
      set group {}
      incr chain
    }
  }
  lappend chains [snake_order $group]

  # Connections and the chain file
  set stream [open $chain_file w]
  puts $stream "chain\tposition\tclock\tflop"
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach unit [lindex $chains $chain] {
      foreach flop [lindex $unit 0] {
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect $scan_enable
        set previous [output_net [$flop findITerm Q] "[$flop getName]_scan"]
        puts $stream "$chain\t$position\t[dict get $domain $flop]\t[$flop getName]"
        incr position
      }
    }
    if {!$position} {
      error "scan: chain $chain is empty"
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain has $position flops"
  }
  close $stream
}
