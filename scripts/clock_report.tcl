# Clock insertion delay, skew and SRAM clock lead of a database, at one corner in one mode.
set block_name $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
source flow/parasitics.tcl
set_thread_count 4

# ONE CORNER
# Only one corner is loaded, as sign-off does, so that no arrival mixes corners.
array set voltages {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
array set sram_voltages {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
read_db $::env(DATABASE)
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$voltages($corner).lib
foreach master $sram_masters {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_${corner}_$sram_voltages($corner).lib
}
set ::clock_tree_built 1
read_mode $mode
# Routed wires are extracted as sign-off extracts them (flow/parasitics.tcl), from SPEF_DIR or into a folder beside the report;
# a database before routing gets placement estimates. Before this script read its SPEF back, it timed routed
# clock nets without their wires and read insertion delays about 1 ns below sign-off's.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_signoff_rc
if {$routed} {
  if {[info exists ::env(SPEF_DIR)]} {
    set spef_dir $::env(SPEF_DIR)
  } else {
    set spef_dir [file rootname $::env(REPORT)]_spef
    write_routed_spef $spef_dir
  }
  read_routed_spef $spef_dir
} else {
  estimate_parasitics -placement
}

# REGISTER ARRIVALS
# Latest arrival of the active edge at every register clock pin, by clock; clock gates are not sinks.
proc latest_arrival {pin_name corner} {
  set pin [sta::get_port_pin_error pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
      dict set found [lindex $key 0] [expr {$time * 1e9}]
    }
  }
  return $found
}

sta::worst_slack_cmd max
set block [ord::get_db_block]
set problems {}
set arrivals {}
set unclocked 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} continue
  set pin_arrivals [latest_arrival [$inst getName]/CLK $corner]
  if {![dict size $pin_arrivals]} {
    incr unclocked
    continue
  }
  dict for {clock time} $pin_arrivals {
    dict lappend arrivals $clock $time
  }
}
if {$unclocked && $mode eq "func"} {
  lappend problems "$unclocked registers have no clock arrival"
}

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-5s %-9s %9s %9s %9s %9s %9s" corner mode clock registers min_ns mean_ns max_ns skew_ns]
dict for {clock times} $arrivals {
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-6s %-5s %-9s %9d %9.3f %9.3f %9.3f %9.3f" $corner $mode $clock [llength $times] \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# SRAM CLOCK LEAD
# Each SRAM's clock pins against the mean arrival of its wrapper's registers.
puts $report ""
puts $report [format "%-6s %-5s %-28s %12s %9s %9s" corner mode sram registers_ns sram_ns lead_ns]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [string range [$inst getName] 0 [expr {[string last . [$inst getName]] - 1}]]
  set times {}
  foreach register [wrapper_registers $wrapper] {
    lappend times {*}[dict values [latest_arrival $register/CLK $corner]]
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin]} continue
    set sram_times [dict values [latest_arrival [$inst getName]/$pin $corner]]
    if {![llength $sram_times] || ![llength $times]} {
      lappend problems "[$inst getName]/$pin: no clock arrival"
      continue
    }
    set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lead [expr {$register_mean - [lindex $sram_times 0]}]
    puts $report [format "%-6s %-5s %-28s %12.3f %9.3f %9.3f" $corner $mode [$inst getName]/$pin $register_mean \
      [lindex $sram_times 0] $lead]
    if {$corner eq "slow" && $mode eq "func" && ($lead < $sram_clock_lead_window_ns(min) || $lead > $sram_clock_lead_window_ns(max))} {
      lappend problems [format "%s/%s: lead %.3f ns outside %.2f to %.2f" [$inst getName] $pin $lead \
        $sram_clock_lead_window_ns(min) $sram_clock_lead_window_ns(max)]
    }
  }
}
foreach problem $problems {
  puts $report "FAIL $problem"
}
puts $report [expr {[llength $problems] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
close $report
if {[llength $problems]} {
  puts stderr [join $problems \n]
  exit 1
}
