# SIGN-OFF ECO OF REVISION A: EDITS
# Kept outside the flow: it runs at commit 75b9883 as flow/tpscan_a/eco_fix_edits.tcl, on the layout of the RTL of commit 1aa0e2d.
# Sourced by flow/eco.tcl, whose procedures (unload, drive) and lists (moving, touched_nets) these commands use, on a
# copy of the ECO stage's database (make target eco_fix). Net names are those of the ECO stage's database as the flow
# builds it from the RTL of commit 1aa0e2d; each edit stops when a buffer, net or pin is not where this file expects
# it. The figures below were read on the final database built from the ECO stage alone (setup +0.236 ns, hold
# +0.030 ns), with its extracted parasitics and the kit's Liberty.
#
# SRAM CLOCK LEADS
# make clock-report read two leads over the 0.5 to 0.9 ns of the specification's section "Clocks and clock gates"
# (slow corner, functional mode); the other ten lay between 0.5 and 0.9:
#   memory             lead    tap net                       edit
#   capture memory 1   0.964   clknet_3_7_0_clk_core_regs    one sg13g2_buf_1 ahead of the hang
#   average memory 1   1.031   clknet_2_1_1_clk_fft          two sg13g2_buf_1 ahead of the hang
# The ECO stage's measurement had put capture memory 1 on its tap for an expected 0.668 ns and kept average memory
# 1 at 0.868 ns; its repair and drive edits then moved the arrivals. A sg13g2_buf_1 ahead of a hang took 0.14 to
# 0.20 ns off a lead in the sign-off ECO of this block on the RTL of commit 42661b4.
#
# A first run of this stage with these edits gave 0.752 and 0.741 ns, but capture memory 2, whose hang shares
# clknet_3_7_0_clk_core_regs with capture memory 1's, read 0.903 ns once that net lost the sg13g2_buf_16 hang's
# load (0.8 to 0.9 ns before). Its hang, a sg13g2_buf_8 with the memory's clock pin as its only load, is made a
# sg13g2_buf_4: a little slower, which costs its inputs' hold a little (fast corner: 0.070 ns at A_DIN[14] on that
# run's final database, the least of its inputs).
#
# Each new buffer puts that memory's clock later, so hold at its inputs loses about the buffer's delay at every
# corner. The hold edits are further below.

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

check_tap u_capture_ram1 clknet_3_7_0_clk_core_regs
check_tap u_power.u_avg_ram1 clknet_2_1_1_clk_fft
unload clknet_3_7_0_clk_core_regs sg13g2_buf_1 [list u_capture_ram1.u_macro_clock_buffer/A]
unload clknet_2_1_1_clk_fft sg13g2_buf_1 [list u_power.u_avg_ram1.u_macro_clock_buffer/A]
unload [hang_input_net u_power.u_avg_ram1] sg13g2_buf_1 [list u_power.u_avg_ram1.u_macro_clock_buffer/A]
check_tap u_capture_ram2 clknet_3_7_0_clk_core_regs
if {[[[$block findInst u_capture_ram2.u_macro_clock_buffer] getMaster] getName] ne "sg13g2_buf_8"} {
  error "eco_fix: the clock hang of u_capture_ram2 is not a sg13g2_buf_8"
}
resize u_capture_ram2.u_macro_clock_buffer sg13g2_buf_4

# HOLD AT THE TWO MEMORIES' INPUTS
# Expected loss of hold slack for each sg13g2_buf_1 ahead of a hang: about 0.17 ns slow, 0.115 typical and 0.08
# fast (the slow corner's 0.14 to 0.20 ns over this tree's corner ratios). The hold slacks below (ns) were read on
# the same final database by report_checks -path_delay min to each memory's pins, one corner at a time; every input
# whose slack at some corner lies within 0.05 ns of the expected loss (one buffer for capture memory 1, two for
# average memory 1) gets a sg13g2_dlygate4sd3_1 next to it: 20 pins of capture memory 1 and 14 of average memory 1.
# No other input of the two lay within that margin. Their setup slack at the slow corner was above 5.9 ns.
#   pin                                       fast   typical   slow
#  u_capture_ram1.u_macro/A_DIN[21]         0.060   0.126   0.244
#  u_capture_ram1.u_macro/A_DIN[57]         0.072   0.145   0.273
#  u_capture_ram1.u_macro/A_DIN[27]         0.075   0.154   0.291
#  u_capture_ram1.u_macro/A_DIN[25]         0.076   0.152   0.286
#  u_capture_ram1.u_macro/A_DIN[59]         0.082   0.162    >0.3
#  u_capture_ram1.u_macro/A_DIN[50]         0.087   0.170    >0.3
#  u_capture_ram1.u_macro/A_DIN[15]         0.088   0.172    >0.3
#  u_capture_ram1.u_macro/A_DIN[58]         0.092   0.181    >0.3
#  u_capture_ram1.u_macro/A_DIN[60]         0.093   0.180    >0.3
#  u_capture_ram1.u_macro/A_DIN[16]         0.098   0.192    >0.3
#  u_capture_ram1.u_macro/A_DIN[54]         0.100   0.193    >0.3
#  u_capture_ram1.u_macro/A_DIN[20]         0.103   0.203    >0.3
#  u_capture_ram1.u_macro/A_DIN[42]         0.103   0.202    >0.3
#  u_capture_ram1.u_macro/A_DIN[56]         0.106   0.208    >0.3
#  u_capture_ram1.u_macro/A_DIN[22]         0.115   0.224    >0.3
#  u_capture_ram1.u_macro/A_ADDR[3]         0.118   0.239    >0.3
#  u_capture_ram1.u_macro/A_DIN[17]         0.124   0.240    >0.3
#  u_capture_ram1.u_macro/A_ADDR[4]         0.124   0.297    >0.3
#  u_capture_ram1.u_macro/A_DIN[41]         0.125   0.240    >0.3
#  u_capture_ram1.u_macro/A_DIN[18]         0.125   0.242    >0.3
#  u_power.u_avg_ram1.u_macro/B_DIN[22]     0.097   0.203    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[16]     0.111   0.221    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[19]     0.120   0.233    >0.4
#  u_power.u_avg_ram1.u_macro/A_ADDR[3]     0.132    >0.3    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[18]     0.132   0.251    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[25]     0.138   0.254    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[28]     0.140   0.264    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[24]     0.142   0.267    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[29]     0.142   0.268    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[30]     0.147   0.276    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[26]     0.150   0.283    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[23]     0.173    >0.3    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[21]     0.185    >0.3    >0.4
#  u_power.u_avg_ram1.u_macro/B_DIN[17]     0.186    >0.3    >0.4
foreach pin {
  u_capture_ram1.u_macro/A_DIN[21]
  u_capture_ram1.u_macro/A_DIN[57]
  u_capture_ram1.u_macro/A_DIN[27]
  u_capture_ram1.u_macro/A_DIN[25]
  u_capture_ram1.u_macro/A_DIN[59]
  u_capture_ram1.u_macro/A_DIN[50]
  u_capture_ram1.u_macro/A_DIN[15]
  u_capture_ram1.u_macro/A_DIN[58]
  u_capture_ram1.u_macro/A_DIN[60]
  u_capture_ram1.u_macro/A_DIN[16]
  u_capture_ram1.u_macro/A_DIN[54]
  u_capture_ram1.u_macro/A_DIN[20]
  u_capture_ram1.u_macro/A_DIN[42]
  u_capture_ram1.u_macro/A_DIN[56]
  u_capture_ram1.u_macro/A_DIN[22]
  u_capture_ram1.u_macro/A_ADDR[3]
  u_capture_ram1.u_macro/A_DIN[17]
  u_capture_ram1.u_macro/A_ADDR[4]
  u_capture_ram1.u_macro/A_DIN[41]
  u_capture_ram1.u_macro/A_DIN[18]
  u_power.u_avg_ram1.u_macro/B_DIN[22]
  u_power.u_avg_ram1.u_macro/B_DIN[16]
  u_power.u_avg_ram1.u_macro/B_DIN[19]
  u_power.u_avg_ram1.u_macro/A_ADDR[3]
  u_power.u_avg_ram1.u_macro/B_DIN[18]
  u_power.u_avg_ram1.u_macro/B_DIN[25]
  u_power.u_avg_ram1.u_macro/B_DIN[28]
  u_power.u_avg_ram1.u_macro/B_DIN[24]
  u_power.u_avg_ram1.u_macro/B_DIN[29]
  u_power.u_avg_ram1.u_macro/B_DIN[30]
  u_power.u_avg_ram1.u_macro/B_DIN[26]
  u_power.u_avg_ram1.u_macro/B_DIN[23]
  u_power.u_avg_ram1.u_macro/B_DIN[21]
  u_power.u_avg_ram1.u_macro/B_DIN[17]
} {
  unload [[[pin_iterm $pin] getNet] getName] sg13g2_dlygate4sd3_1 [list $pin]
}

# CAPACITANCE AT AN SRAM OUTPUT
# signoff run --only timing,antenna on that final database read one pin over its limit in the electrical check:
# table memory 1's A_DOUT[61], 68.84 fF against 64 at the slow corner, whose net runs to u_table_ram1.rdata[61]
# about 160 um away (Manhattan) on a detour. A sg13g2_buf_4 beside the memory's pin takes the net's load.
drive [[[pin_iterm {u_table_ram1.u_macro/A_DOUT[61]}] getNet] getName] sg13g2_buf_4

# ANTENNA DIODES AT FFT MEMORY 0
# check_antennas and the kit's antenna deck count a driver that only a higher metal joins. The stricter form of the
# deck that sign-off guidance gives ('signoff help closing') was run by hand (klayout -b, 25 minutes) on the GDS of
# the first run of this stage. It read ten gates over the ratio of 200, five of them over the 220 that the guidance
# lets stand, all inside FFT memory 0 about 50 um north of its south pin edge (y = 1,398.7 um), in the cumulative
# Metal1 to Metal4 ratio:
#   x (um)    ratio
#   1,436.1   261.2
#   1,412.1   249.7 and 240.8
#   1,439.2   245.9
#   1,409.6   230.8
#   the other five: 207.7 (1,770.7, 1,408), 207.0 (1,239.9, 701), 203.1 (292.4, 653), 200.7 (3,336.8, 924),
#   200.0 (3,518.0, 814)
# The deck names no net, and the macro's inner gates do not stand at their pins' x: on the layout of the RTL of
# commit 42661b4 a gate at 1,439 um went with diodes at A_ADDR[4] and A_ADDR[5] (1,441.7 and 1,442.7 um) and one at
# 1,463 um with A_ADDR[7] (1,464.6 um), not with A_ADDR[2] (1,463.1 um). So every input of the memory between 1,405
# and 1,445 um whose net comes from outside the memory's channel (pin box over 150 um) gets a diode next to the
# pin, unless its net has one: B_ADDR[1] has one from the routed stage's antenna repair, and B_MEN shares B_WEN's net.
# With a diode at B_ADDR[6] as well (third run of this stage), the whole sign-off run tpscan_a_r15 read that pin's
# slew at 0.3858 ns against 0.38 at the fast corner, the only pin over its limit. B_ADDR[6] gets a sg13g2_buf_4 next
# to it instead, so that its long route ends at a standard cell's input, which the stage's antenna repair judges.
unload [[[pin_iterm {u_fft.u_fft_ram0.u_macro/B_ADDR[6]}] getNet] getName] sg13g2_buf_4 [list {u_fft.u_fft_ram0.u_macro/B_ADDR[6]}]
set new_diodes 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $new_diodes} {
    set new_diodes [expr {$number + 1}]
  }
}
foreach pin {
  u_fft.u_fft_ram0.u_macro/B_ADDR[8]
  u_fft.u_fft_ram0.u_macro/B_ADDR[7]
  u_fft.u_fft_ram0.u_macro/B_ADDR[2]
  u_fft.u_fft_ram0.u_macro/B_ADDR[3]
  u_fft.u_fft_ram0.u_macro/B_WEN
  u_fft.u_fft_ram0.u_macro/B_ADDR[0]
  u_fft.u_fft_ram0.u_macro/B_ADDR[4]
  u_fft.u_fft_ram0.u_macro/B_ADDR[5]
  u_fft.u_fft_ram0.u_macro/A_ADDR[5]
  u_fft.u_fft_ram0.u_macro/A_ADDR[4]
} {
  set iterm [pin_iterm $pin]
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
