# SIGN-OFF ECO OF REVISION A: EDITS
# Sourced by flow/eco.tcl, whose procedures (retap, unload, drive) and lists (moving, touched_nets) these commands
# use, on a copy of the ECO stage's database (make target eco_fix). Net and cell names are those of the ECO stage's
# database as the flow builds it, with the SRAM antenna diodes, from the RTL of commit 7e17d36; each edit stops when a
# buffer, net or pin is not where this file expects it. The figures below were read on the final database built from
# the ECO stage alone (make FINAL_FROM=eco final clock-report, and the whole sign-off run a_s24_eco_whole on it).
#
# SRAM CLOCK LEADS
# make clock-report read four capture memories outside the 0.5 to 0.9 ns of the specification's section "Clocks and
# clock gates" (slow corner, functional mode). scripts/sram_tap_candidates.tcl gave the hang delays and the tree nets
# near each hang buffer; the lead that a tap gives is estimated with the hang's present delay, which a new wire changes
# (the ECO stage's own estimates missed by 0.27 to 0.56 ns, mostly on taps 550 to 700 um from the hang).
#   memory             lead    tap now (driver arrival)            edit (driver arrival, distance to the hang buffer)
#   capture memory 0   0.968   clknet_2_3_1_clk_core_regs (2.736)  one sg13g2_buf_1 ahead of the hang
#   capture memory 1   0.418   clknet_3_5_1_clk_core_regs (2.808)  to clknet_3_5_0_clk_core_regs (2.577, 938 um)
#   capture memory 2   0.071   clknet_4_10_0_clk_core_regs (3.196) to clknet_2_3_1_clk_core_regs (2.736, 342 um)
#   capture memory 3   0.439   clknet_3_5_1_clk_core_regs (2.808)  to clknet_3_4_0_clk_core_regs (2.577, 776 um)
# Capture memory 1's hang buffer stands 413 um from its clock pin and 700 um from its present tap driver (hang delay
# 0.698 ns); capture memory 3's stands 201 um from its pin (0.525 ns). The chosen taps estimate about 0.65 ns for
# both; capture memory 2 about 0.75 ns, and capture memory 0 about 0.8 ns (a sg13g2_buf_1 ahead of a hang took 0.14
# to 0.20 ns off a lead in earlier sign-off ECOs of this block). FFT memory 1 (0.883 ns) and table memory 1
# (0.871 ns) are inside the window and are left alone.
#
# SLEW AND CAPACITANCE AT SRAM PINS
# The whole run failed electrical on four SRAM inputs over the SRAM view's 0.5952 ns at the slow corner, each at the
# end of a route of 340 to 660 um (band memory 0's A_DIN[51] 0.975 ns from a sg13g2_buf_4, A_DIN[49] 0.638 ns from a
# sg13g2_buf_8, FFT memory 1's A_ADDR[5] 0.620 ns from a sg13g2_buf_16, capture memory 2's A_DIN[3] 0.602 ns from a
# delay cell), and on FFT memory 0's A_DOUT[28] at 65.12 fF against 64 fF (265 um to its load and a diode). Each
# input gets a sg13g2_buf_2 at the pin, and the output a sg13g2_buf_4 beside it. Setup passed the same run with
# 1.48 ns to spare at the slow corner; hold passed at every corner, and the buffers only add delay to the inputs'
# paths. flow/eco.tcl gives the new SRAM nets their diodes.
#
# The first run of this stage with a sg13g2_buf_2 at each of the four inputs passed electrical, but the whole run on
# its final database (tpscan_a_r18) failed hold at band memory 0's A_DIN[49] and A_DIN[51] at every corner (slow
# -0.154 and -0.033 ns, fast -0.100 and -0.067 ns): the SRAM view's hold time grows as the input edge sharpens (1.018 ns
# at the slow corner), and the long route's slow edge had given those pins their margin. Those two pins get a
# sg13g2_dlygate4sd3_1 in place of the buffer, as the layout without the diodes had there. The same run failed hold at
# the slow corner only on the scan input of u_finder.fd_wr_data[51] from u_fft.sum_5[3] (-0.014 ns), which gets one
# too.
#
# CLOCK SLEW
# The same run failed clocks on one register clock pin at the typical corner: u_capture.cap_wr_data[22]$_DFF_P_ at
# 160.93 ps against 150 ps, 254 um north of the sg13g2_buf_16 that the ECO stage split off clkbuf_6_23__f_clk_capture
# (its other loads stand 170 um south and beside it). A sg13g2_buf_8 at the register takes that pin; the register's
# clock comes about 0.1 ns later, against 1.48 ns of setup slack and hold that passed at every corner.
#
# ANTENNA
# make antenna-gds on the same final GDS (scripts/antenna_gds.py, the stricter copy of the kit's deck) failed one gate
# pair of a standard-cell net from Metal4 up, at a ratio of 200.0 against 200: input A2 of _171027_ (sg13g2_a21oi_1),
# at the end of a route of about 890 um from a sg13g2_buf_4, which OpenROAD's check and repair had passed. The pin
# gets an sg13g2_antennanp beside it.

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

# An antenna diode beside a pin, on the pin's net.
proc pin_diode {pin} {
  global block moving touched_nets
  set iterm [pin_iterm $pin]
  set count 0
  while {[$block findInst eco_fix_diode_$count] ne "NULL"} {
    incr count
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_fix_diode_$count]
  [$diode findITerm A] connect [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend moving $diode
  lappend touched_nets [$iterm getNet]
}

check_tap u_capture_ram0 clknet_2_3_1_clk_core_regs
check_tap u_capture_ram1 clknet_3_5_1_clk_core_regs
check_tap u_capture_ram2 clknet_4_10_0_clk_core_regs
check_tap u_capture_ram3 clknet_3_5_1_clk_core_regs
check_net clknet_3_5_0_clk_core_regs
check_net clknet_3_4_0_clk_core_regs
unload clknet_2_3_1_clk_core_regs sg13g2_buf_1 [list u_capture_ram0.u_macro_clock_buffer/A]
retap u_capture_ram1.u_macro_clock_buffer clknet_3_5_0_clk_core_regs
retap u_capture_ram2.u_macro_clock_buffer clknet_2_3_1_clk_core_regs
retap u_capture_ram3.u_macro_clock_buffer clknet_3_4_0_clk_core_regs

foreach {pin master} {
  u_band_ram0.u_macro/A_DIN[51] sg13g2_dlygate4sd3_1
  u_band_ram0.u_macro/A_DIN[49] sg13g2_dlygate4sd3_1
  u_fft.u_fft_ram1.u_macro/A_ADDR[5] sg13g2_buf_2
  u_capture_ram2.u_macro/A_DIN[3] sg13g2_buf_2
  {u_finder.fd_wr_data\[51\]$_SDFFCE_PN1P_/SCD} sg13g2_dlygate4sd3_1
} {
  unload [[[pin_iterm $pin] getNet] getName] $master [list $pin]
}
drive [[[pin_iterm u_fft.u_fft_ram0.u_macro/A_DOUT[28]] getNet] getName] sg13g2_buf_4
unload clkbuf_6_23__f_clk_capture_eco_split_net sg13g2_buf_8 [list {u_capture.cap_wr_data\[22\]$_DFF_P_/CLK}]
pin_diode _171027_/A2
