# STITCHING IN A RECORDED ORDER
# Revision B keeps revision A's chains: each scan flop takes the chain and position that revision A's chain file
# gives it, so the stitched netlist is revision A's. Every scan flop of the netlist must be in the file and every
# flop of the file in the netlist, each on the clock the file names. The chain file of this run is written as the
# stitching of revision A writes it.
# The scan data inputs are joined before global placement, so that the placer keeps each flop near its neighbours
# in the chain; the scan enables are joined after it, as in revision A, so that the enable's 12,422 loads do not
# pull the placement together (run record "Revision B with its chains placed", section "Cause").
proc stitch_scan_data_in_order {order_file chain_file} {
  global scan_chain_count
  set block [ord::get_db_block]
  set input [open $order_file r]
  if {[gets $input] ne "chain\tposition\tclock\tflop"} {
    error "scan: $order_file does not start with the chain file header"
  }
  set chains [lrepeat $scan_chain_count {}]
  set listed {}
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] chain position clock name
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $scan_chain_count} {
      error "scan: $order_file: no chain number in '$line'"
    }
    if {![string is integer -strict $position] || $position != [llength [lindex $chains $chain]]} {
      error "scan: $order_file: chain $chain is out of order at '$line'"
    }
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![string match sg13g2_sdfrbp_* [[$flop getMaster] getName]]} {
      error "scan: $order_file names $name, which is not a scan flop of this netlist"
    }
    if {[clock_port_of [$flop findITerm CLK]] ne $clock} {
      error "scan: $name is not clocked by $clock, as $order_file says"
    }
    lset chains $chain end+1 [list $flop $clock]
    dict set listed $flop 1
  }
  close $input
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] && ![dict exists $listed $inst]} {
      error "scan: [$inst getName] is in no chain of $order_file"
    }
  }

  set output [open $chain_file w]
  puts $output "chain\tposition\tclock\tflop"
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {![llength [lindex $chains $chain]]} {
      error "scan: chain $chain is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach entry [lindex $chains $chain] {
      lassign $entry flop clock
      [$flop findITerm SCD] connect $previous
      set previous [output_net [$flop findITerm Q] "[$flop getName]_scan"]
      puts $output "$chain\t$position\t$clock\t[$flop getName]"
      incr position
    }
    # The tie cell that held the scan output low until stitching goes with its net.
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
    puts "scan: chain $chain has $position flops, in the recorded order"
  }
  close $output
}

# SCAN ENABLES
# Every scan flop's SCE joins scan_en, once the placement that the enable must not pull is done.
proc connect_scan_enables {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "scan: scan_en has no net"
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    incr joined
  }
  puts "scan: $joined scan enables joined to scan_en"
}

# CHAIN CHECK
# Each flop of the chain file must take its scan data from the flop before it (the first from its scan_in port), and
# each chain's last flop must drive its scan_out port. The timing-driven global placement buffers nets, scan nets
# among them, so the check follows buffers and pairs of inverters back to the driving flop or port.
proc scan_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inversions % 2} {
          return "NULL"
        }
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master_name -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {$inversions % 2 || [[$driver getMTerm] getName] ne "Q"} {
      return "NULL"
    }
    return [list flop [[$driver getInst] getName]]
  }
  return "NULL"
}

proc check_scan_order {chain_file} {
  set block [ord::get_db_block]
  set input [open $chain_file r]
  if {[gets $input] ne "chain\tposition\tclock\tflop"} {
    error "scan: $chain_file does not start with the chain file header"
  }
  set last {}
  set checked 0
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] chain position clock name
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan: $chain_file names $name, which is not in the netlist"
    }
    if {$position == 0} {
      set expected [list port "scan_in\[$chain\]"]
    } else {
      set expected [list flop [dict get $last $chain]]
    }
    set source [scan_source [[$flop findITerm SCD] getNet]]
    if {$source ne $expected} {
      error "scan: $name at position $position of chain $chain takes its scan data from '$source', not from '$expected'"
    }
    dict set last $chain $name
    incr checked
  }
  close $input
  dict for {chain name} $last {
    set source [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$source ne [list flop $name]} {
      error "scan: scan_out\[$chain\] is driven from '$source', not from the chain's last flop $name"
    }
  }
  puts "scan: $checked flops in the recorded order of $chain_file"
}
