# SIGN-OFF ECO OF REVISION B: EDITS
# Kept outside the flow: it runs at commit 3ce1023 as flow/tpscan_b/eco_fix_edits.tcl, on the layout of the RTL of commit 7e17d36 made by the flow before the SRAM antenna diodes.
# Sourced by flow/eco.tcl, whose procedures (retap, unload) and lists (moving, touched_nets) these commands use, on a
# copy of the setup ECO stage's database (make target eco_fix). Net and cell names are those of that database as the
# flow builds it from the RTL of commit 7e17d36; each edit stops when a buffer, net or pin is not where this file
# expects it. The figures below were read on the final database built from the setup ECO stage alone, with its
# extracted parasitics (make clock-report, and a probe of every tree net's arrival at the slow corner).
#
# SRAM CLOCK LEADS
# make clock-report read three leads over the 0.5 to 0.9 ns of the specification's section "Clocks and clock gates"
# (slow corner, functional mode):
#   memory             lead    tap net now (arrival at the hang)   edit
#   FFT memory 0       1.517   clknet_1_0_1_clk_fft (1.690)        a sg13g2_dlygate4sd3_1 and a sg13g2_buf_1 ahead of the hang
#   table memory 0     1.263   clknet_1_0_2_clk_core_regs (2.041)  to clknet_3_4_1_clk_core_regs (2.568 at its driver)
#   table memory 1     0.931   clknet_3_4_0_clk_core_regs (2.392)  one sg13g2_buf_1 ahead of the hang
# The ECO stage had moved FFT memory 0 and table memory 0 to these taps for an expected 0.861 and 0.692 ns. FFT
# memory 0's hang stands 650 um or more from every other net of its tree whose arrival would suit, and the one that
# would, clknet_2_0_0_clk_fft, also clocks FFT memory 1, whose lead is 0.528 ns, so it keeps its tap and takes a
# delay cell and a buffer ahead of the hang (about 0.55 and 0.17 ns at the slow corner). Table memory 0 moves to the
# nearest net of the register tree that puts its lead at about 0.66 ns (373 um away). A sg13g2_buf_1 ahead of a hang
# took 0.14 to 0.20 ns off a lead in the sign-off ECOs of revision A.

# New buffers are numbered past the highest that the database holds already, since the ECO stage's edits used the
# same names (eco_unload_N, eco_drive_N) and flow/eco.tcl's count starts at 0 in each session.
foreach inst [$block getInsts] {
  if {[regexp {^eco_[a-z]+_([0-9]+)$} [$inst getName] -> number] && $number >= $new_buffers} {
    set new_buffers [expr {$number + 1}]
  }
}

proc hang_input_net {sram} {
  global block
  set buffer [$block findInst ${sram}.u_macro_clock_buffer]
  if {$buffer eq "NULL"} {
    error "eco_fix: no clock hang buffer for $sram"
  }
  return [[[$buffer findITerm A] getNet] getName]
}

proc check_tap {sram net_name} {
  if {[hang_input_net $sram] ne $net_name} {
    error "eco_fix: the clock hang of $sram is on [hang_input_net $sram], not $net_name"
  }
}

proc check_net {net_name} {
  global block
  if {[$block findNet $net_name] eq "NULL"} {
    error "eco_fix: no net $net_name"
  }
}

proc pin_iterm {pin} {
  global block
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_fix: no net at $pin"
  }
  return $iterm
}

check_tap u_fft.u_fft_ram0 clknet_1_0_1_clk_fft
check_tap u_table_ram0 clknet_1_0_2_clk_core_regs
check_tap u_table_ram1 clknet_3_4_0_clk_core_regs
check_net clknet_3_4_1_clk_core_regs
unload clknet_1_0_1_clk_fft sg13g2_dlygate4sd3_1 [list u_fft.u_fft_ram0.u_macro_clock_buffer/A]
unload [hang_input_net u_fft.u_fft_ram0] sg13g2_buf_1 [list u_fft.u_fft_ram0.u_macro_clock_buffer/A]
retap u_table_ram0.u_macro_clock_buffer clknet_3_4_1_clk_core_regs
unload clknet_3_4_0_clk_core_regs sg13g2_buf_1 [list u_table_ram1.u_macro_clock_buffer/A]

# PORT SKEW
# Sign-off read port skew of 0.985 ns at the slow corner (at most 0.5) and 0.663 ns at the typical corner, 3 and 2 of
# the 64 port registers of clk_core over, the worst u_capture_ram0.rdata[41], the end of scan chain 3, at 4.063 ns
# against a mean of 3.078. A probe of the chain ends put it and the start of chain 3, u_core_reset.stage1, on the
# late north-east leaves of the register tree (4.29 and 4.06 ns in the clock report's arrivals), and no leaf within
# 800 um arrives before 3.55 ns. Each moves its clock pin to the nearest upper tree net that arrives 0.6 to 0.9 ns
# earlier. The synchronizer's second stage then takes a delay cell at both inputs from the first, whose hold slack
# at the fast corner (0.16 ns) the earlier launch would use up.
proc move_clock_pin {inst_name net_name} {
  global block touched_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance $inst_name"
  }
  set clock [$inst findITerm CLK]
  lappend touched_nets [$clock getNet]
  $clock disconnect
  $clock connect [$block findNet $net_name]
  lappend touched_nets [$block findNet $net_name]
}

check_net clknet_3_7_1_clk_core_regs
check_net clknet_3_6_1_clk_core_regs
move_clock_pin {u_capture_ram0.rdata\[41\]$_DFF_P_} clknet_3_7_1_clk_core_regs
move_clock_pin {u_core_reset.stage1$_DFF_PN0_} clknet_3_6_1_clk_core_regs
foreach pin {
  {u_core_reset.stage2$_DFF_PN0_/D}
  {u_core_reset.stage2$_DFF_PN0_/SCD}
} {
  unload [[[pin_iterm $pin] getNet] getName] sg13g2_dlygate4sd3_1 [list $pin]
}

# SLEW AND CAPACITANCE
# Sign-off's electrical check read slew over the limit at u_table_ram0.u_macro/A_DIN[10] (1.177 ns against 0.595 at
# the slow corner) and at u_fft.u_fft_ram0.write_data_pin[13] (2.75 ns against 2.507), and 610.4 fF against 600 at
# the output of u_table_ram0.data_pin[51]. Each net takes a strong buffer beside its driver.
drive [[[pin_iterm {u_table_ram0.u_macro/A_DIN[10]}] getNet] getName] sg13g2_buf_8
drive [[[pin_iterm {u_fft.u_fft_ram0.write_data_pin\[13\]$_DFF_P_/D}] getNet] getName] sg13g2_buf_4
drive [[[pin_iterm {u_table_ram0.data_pin\[51\]$_DFF_P_/Q}] getNet] getName] sg13g2_buf_8
