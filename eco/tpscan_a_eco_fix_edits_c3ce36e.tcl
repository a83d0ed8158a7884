# SIGN-OFF ECO OF REVISION A: EDITS
# Kept outside the flow: it runs at commit c3ce36e as flow/tpscan_a/eco_fix_edits.tcl, on the layout of the RTL before commit 42661b4.
# Sourced by flow/eco.tcl, whose procedures (unload) and lists (moving, touched_nets) these commands use, on a copy of
# the ECO stage's database (make target eco_fix). The first two mend the SRAM clock leads that the clock report read
# on the final database of the flow of commit 93012bd (make clock-report, slow corner, functional mode): capture
# memories 2 and 3 at 0.942 and 0.934 ns, outside the 0.5 to 0.9 ns of the specification's section "Clocks and clock
# gates". The ECO stage had hung capture memory 2 at 0.743 ns and then moved capture memories 0, 1 and 3 off the tree
# nets that they shared with it, which made those nets faster.
# Each memory's hang buffer (u_macro_clock_buffer, sg13g2_buf_8) gets a buffer of the smallest size ahead of it, on
# the tree net that drives it now. The edit was tried first on a copy of the ECO stage's database, the new buffers'
# wires routed and the result extracted, timed one corner per session:
#   memory              slow lead before  after   fast hold WNS of the block
#   capture memory 2    0.942 ns          0.801   0.012 ns (both edits)
#   capture memory 3    0.934             0.737
# A delay cell (sg13g2_dlygate4sd1_1) in the same place brought the leads to about 0.69 and 0.62 ns but left a hold
# miss of 0.027 ns at the fast corner in that session, so the edit uses sg13g2_buf_1.
# The net names are those of the ECO stage's database as built by the flow; flow/eco.tcl's unload stops when a pin
# is not on the named net.

# New buffers are numbered past the highest that the database holds already, since the ECO stage's edits used the
# same names (eco_unload_N, eco_drive_N) and flow/eco.tcl's count starts at 0 in each session.
foreach inst [$block getInsts] {
  if {[regexp {^eco_[a-z]+_([0-9]+)$} [$inst getName] -> number] && $number >= $new_buffers} {
    set new_buffers [expr {$number + 1}]
  }
}

# SRAM CLOCK HANGS
unload clknet_3_7_0_clk_core_regs sg13g2_buf_1 [list u_capture_ram2.u_macro_clock_buffer/A]
unload clknet_3_5_0_clk_core_regs sg13g2_buf_1 [list u_capture_ram3.u_macro_clock_buffer/A]

# HOLD ON THE KIT'S LIBERTY
# Sign-off times with the kit's own Liberty (signoff/tpscan_a.toml), whose pin capacitances carry a min-max range, so
# early paths are faster and late ones slower than with the flow platform's older copy. On the final database of
# commit 6e1b7a8 that run read hold -0.006 ns at the slow corner on FFT memory 1's data pins, and less than 0.035 ns on
# five more endpoints (record "Hand-off views and the kit's Liberty"). Each gets a delay cell next to its pin: every
# one has at least 4.2 ns of setup slack, and sg13g2_dlygate4sd1_1 adds about 0.3 ns at the slow corner and 0.12 ns at
# the fast one.
foreach pin {
  u_fft.u_fft_ram1.u_macro/B_DIN[6]
  u_fft.u_fft_ram1.u_macro/B_DIN[7]
  u_fft.u_fft_ram1.u_macro/B_DIN[15]
  u_capture_ram2.u_macro/A_DIN[37]
  u_capture_ram2.u_macro/A_DIN[49]
  u_capture_ram2.u_macro/A_DIN[54]
  {u_power.power1_4\[14\]$_DFF_P_/D}
} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  unload [[$iterm getNet] getName] sg13g2_dlygate4sd1_1 [list $pin]
}

# ANTENNA DIODES AT SRAM PINS
# check_antennas and the kit's antenna deck count a driver that only a higher metal joins. A copy of the deck that
# counts only what is joined at each layer ('signoff help closing') read five nets into SRAM pins of the final
# database of commit 6e1b7a8 over the ratio of 200: FFT memory 0's A_ADDR[4] at 238 (a Metal2 route of 160 um that
# climbs to its driver only further on) and four more at 200 to 210, each charging a gate inside the macro. Each net
# gets a diode next to its pin; the nets are routed again with it.
set new_diodes 0
foreach pin {
  u_fft.u_fft_ram0.u_macro/A_ADDR[4]
  u_fft.u_fft_ram0.u_macro/B_DIN[24]
  u_fft.u_fft_ram0.u_macro/B_DIN[29]
  u_power.u_avg_ram0.u_macro/B_WEN
  u_power.u_avg_ram1.u_macro/A_REN
} {
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] eco_diode_$new_diodes]
  incr new_diodes
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] ok x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend moving $diode
  lappend touched_nets $net
}
