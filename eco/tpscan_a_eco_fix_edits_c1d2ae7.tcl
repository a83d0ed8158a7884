# SIGN-OFF ECO OF REVISION A: EDITS
# Kept outside the flow: it runs at commit c1d2ae7 as flow/tpscan_a/eco_fix_edits.tcl, on the layout of the RTL of commit 7e17d36 made by the flow before the SRAM antenna diodes.
# Sourced by flow/eco.tcl, whose procedures (retap, unload) and lists (moving, touched_nets) these commands use, on a
# copy of the ECO stage's database (make target eco_fix). Net and cell names are those of the ECO stage's database as
# the flow builds it from the RTL of commit 7e17d36; each edit stops when a buffer, net or pin is not where this file
# expects it. The figures below were read on the final database built from the ECO stage alone, with its extracted
# parasitics (make clock-report, and signoff run --only timing,antenna into build/signoff/a_s21_timing).
#
# SRAM CLOCK LEADS
# make clock-report read three leads outside the 0.5 to 0.9 ns of the specification's section "Clocks and clock
# gates" (slow corner, functional mode):
#   memory             lead    tap net now (arrival at its loads)     edit
#   capture memory 1   0.279   clknet_4_10_0_clk_core_regs (3.264)    to clknet_3_7_0_clk_core_regs (2.929 at its driver)
#   capture memory 2   0.250   clknet_4_10_0_clk_core_regs (3.264)    to clknet_2_3_1_clk_core_regs (2.731 at its driver)
#   FFT memory 1       0.913   clknet_2_1_1_clk_fft (2.555)           one sg13g2_buf_1 ahead of the hang
# The ECO stage put both capture hangs on clknet_4_10_0_clk_core_regs for an expected 0.652 and 0.637 ns, but that
# net's driver stands 700 um south of them and the two hangs (one made a sg13g2_buf_16 by the same stage) added
# 0.2 ns of wire and load. The new taps are the nearest tree nets whose arrivals put the leads at about 0.67 and
# 0.76 ns. A sg13g2_buf_1 ahead of a hang took 0.14 to 0.20 ns off a lead in earlier sign-off ECOs of this block.
#
# The first run of this stage with these three edits read 0.758, 0.866 and 0.714 ns for them, but capture memory 0,
# whose hang shares clknet_2_3_1_clk_core_regs with capture memory 2's, went from 0.887 to 0.915 ns: the new load
# slows that net's registers more than the memory's own hang. Capture memory 0 gets a sg13g2_buf_1 ahead of its hang.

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

check_tap u_capture_ram1 clknet_4_10_0_clk_core_regs
check_tap u_capture_ram2 clknet_4_10_0_clk_core_regs
check_tap u_fft.u_fft_ram1 clknet_2_1_1_clk_fft
check_net clknet_3_7_0_clk_core_regs
check_net clknet_2_3_1_clk_core_regs
retap u_capture_ram1.u_macro_clock_buffer clknet_3_7_0_clk_core_regs
retap u_capture_ram2.u_macro_clock_buffer clknet_2_3_1_clk_core_regs
unload clknet_2_1_1_clk_fft sg13g2_buf_1 [list u_fft.u_fft_ram1.u_macro_clock_buffer/A]
check_tap u_capture_ram0 clknet_2_3_1_clk_core_regs
unload clknet_2_3_1_clk_core_regs sg13g2_buf_1 [list u_capture_ram0.u_macro_clock_buffer/A]

# HOLD AT SRAM INPUTS
# Sign-off read three hold misses at band memory 0's data inputs at every corner (slow -0.245, typical -0.158,
# fast -0.119 ns at A_DIN[51]; A_DIN[49] and A_DIN[60] within 0.07 ns of it). Each gets a delay cell of its own.
# The buffer ahead of FFT memory 1's hang puts its clock about 0.08 ns later at the fast corner, where B_ADDR[1]
# had 0.112 ns of hold slack, the least of its inputs, so that pin gets one too. Setup at these inputs keeps more
# than 5 ns.
#
# On the first run's final database sign-off read one hold miss, at the fast corner in both modes: the scan input of
# u_capture_ram2.addr_pin[2] from u_window.win_i[10] (-0.018 ns, 7.25 ns of setup), whose register's branch now hangs
# from the slower clknet_2_3_1_clk_core_regs (the database keeps the register's brackets escaped). Capture memory 0's
# A_DIN[6] had 0.087 ns of fast hold slack, the least of its inputs by 0.1 ns, before the buffer ahead of its hang
# (about 0.08 ns at the fast corner).
foreach pin {
  {u_capture_ram2.addr_pin\[2\]$_DFF_P_/SCD}
  u_capture_ram0.u_macro/A_DIN[6]
  u_band_ram0.u_macro/A_DIN[51]
  u_band_ram0.u_macro/A_DIN[49]
  u_band_ram0.u_macro/A_DIN[60]
  u_fft.u_fft_ram1.u_macro/B_ADDR[1]
} {
  unload [[[pin_iterm $pin] getNet] getName] sg13g2_dlygate4sd3_1 [list $pin]
}
