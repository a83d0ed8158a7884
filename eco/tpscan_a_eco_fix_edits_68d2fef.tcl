# SIGN-OFF ECO OF REVISION A: EDITS
# Kept outside the flow: it runs at commit 68d2fef as flow/tpscan_a/eco_fix_edits.tcl, on the layout of the RTL of commit 42661b4.
# Sourced by flow/eco.tcl, whose procedures (retap, unload) and lists (moving, touched_nets) these commands use, on a
# copy of the ECO stage's database (make target eco_fix). Net names are those of the ECO stage's database as the flow
# builds it; retap and unload stop when a buffer, net or pin is not where this file expects it.
#
# SRAM CLOCK LEADS
# The clock report (make clock-report) on the final database built from the ECO stage alone read five SRAM clock
# leads outside the 0.5 to 0.9 ns of the specification's section "Clocks and clock gates" (slow corner, functional
# mode). The ECO stage's measurement had chosen each hang's tap on the repaired database; its repair and drive edits
# then moved the arrivals by up to 0.36 ns. The arrivals below were read on that final database with its extracted
# parasitics, slow corner, kit Liberty (the register mean is that of the SRAM wrapper's flops; "hang" is the delay
# from the tap net's driver to the SRAM clock pin):
#   memory             lead    hang    tap net (driver arrival)          edit
#   capture memory 0   0.965   0.234   clknet_2_3_1_clk_core_regs 2.699   one sg13g2_buf_1 ahead of the hang
#   capture memory 2   0.353   0.339   clknet_4_11_0_clk_core_regs 3.052  tap moved to clknet_3_5_1 (2.688), 17 um
#   capture memory 3   0.365   0.362   clknet_4_11_0_clk_core_regs 3.052  tap moved to clknet_3_5_1 (2.688), 325 um
#   table memory 0     1.069   0.404   clknet_2_3_0_clk_core_regs 2.241   two sg13g2_buf_1 ahead of the hang
#   table memory 1     0.919   0.168   clknet_3_1_1_clk_core_regs 2.702   one sg13g2_buf_1 ahead of the hang
# The moved taps give leads of about 0.72 and 0.73 ns before the two new loads slow clknet_3_5_1 (which also feeds
# capture memory 1, lead 0.668). A sg13g2_buf_1 ahead of a hang buffer took 0.14 to 0.20 ns off a lead in an
# earlier sign-off ECO of this block; delay cells (sg13g2_dlygate4sd1_1) would take more but put a slow edge into
# the clock network, so only buffers are used. A first run of this stage with these edits gave, by make
# clock-report on its final database (slow corner, functional mode): capture memories 0, 2 and 3 at 0.818, 0.665 and
# 0.697 ns, table memories 0 and 1 at 0.858 and 0.767 ns, capture memory 1 at 0.704 ns, the others unchanged.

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

check_tap u_capture_ram2 clknet_4_11_0_clk_core_regs
check_tap u_capture_ram3 clknet_4_11_0_clk_core_regs
retap u_capture_ram2.u_macro_clock_buffer clknet_3_5_1_clk_core_regs
retap u_capture_ram3.u_macro_clock_buffer clknet_3_5_1_clk_core_regs

unload clknet_2_3_1_clk_core_regs sg13g2_buf_1 [list u_capture_ram0.u_macro_clock_buffer/A]
unload clknet_3_1_1_clk_core_regs sg13g2_buf_1 [list u_table_ram1.u_macro_clock_buffer/A]
unload clknet_2_3_0_clk_core_regs sg13g2_buf_1 [list u_table_ram0.u_macro_clock_buffer/A]
unload [hang_input_net u_table_ram0] sg13g2_buf_1 [list u_table_ram0.u_macro_clock_buffer/A]

# HOLD
# The ECO stage's timing (fast corner, kit Liberty, extracted parasitics) read one hold miss, -0.030 ns at band
# memory 0's A_DIN[55]. The lead edits above move capture memory 0's and table memory 1's clocks later, and a first
# run of this stage with them and a sg13g2_dlygate4sd1_1 at A_DIN[55] (which that cell took to +0.007 ns) read at
# the fast corner:
#   table memory 1    A_DIN[59] -0.014, [60] -0.007, [48] -0.004, [40] +0.007, [38] +0.020, [39] +0.021,
#                     [34] +0.022, A_MEN +0.023, A_DIN[47] +0.027 ns
#   capture memory 0  A_DIN[6] -0.013, [13] -0.002, [2] +0.004, [1] +0.017, [5] +0.027 ns
# Each of these pins, and A_DIN[55], gets a sg13g2_dlygate4sd3_1 next to it. Their setup slack on that run was 6.98
# ns (A_MEN) to 7.90 ns at the slow corner; the stage's timing report after the edits gives what remains.
foreach pin {
  u_table_ram1.u_macro/A_DIN[59]
  u_table_ram1.u_macro/A_DIN[60]
  u_table_ram1.u_macro/A_DIN[48]
  u_table_ram1.u_macro/A_DIN[40]
  u_table_ram1.u_macro/A_DIN[38]
  u_table_ram1.u_macro/A_DIN[39]
  u_table_ram1.u_macro/A_DIN[34]
  u_table_ram1.u_macro/A_MEN
  u_table_ram1.u_macro/A_DIN[47]
  u_capture_ram0.u_macro/A_DIN[6]
  u_capture_ram0.u_macro/A_DIN[13]
  u_capture_ram0.u_macro/A_DIN[2]
  u_capture_ram0.u_macro/A_DIN[1]
  u_capture_ram0.u_macro/A_DIN[5]
  u_band_ram0.u_macro/A_DIN[55]
} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_fix: no pin $pin"
  }
  unload [[$iterm getNet] getName] sg13g2_dlygate4sd3_1 [list $pin]
}

# ANTENNA DIODES AT SRAM PINS
# check_antennas and the kit's antenna deck count a driver that only a higher metal joins. The stricter form of the
# deck that sign-off guidance gives ('signoff help closing'), run by hand on the GDS of the final database built
# from the ECO stage alone, read eleven gates over the ratio of 200. Nine lie between 200.2 and 210.3, which that
# guidance lets stand (up to 220). Two lie inside FFT memory 0 at its south pin edge, at x = 1,439 and 1,463 um:
# 226.0 and 275.6. The deck names no net. Diodes at A_ADDR[4] and A_ADDR[5] (pins at 1,442.7 and 1,441.7 um, 1.29
# and 1.31 mm of route) took the first away on the fourth run's GDS. A diode at A_ADDR[2] (1,463.1 um, a short
# route) left the second at 275.6, so that diode now goes to A_ADDR[7] (1,464.6 um), whose route of 1.27 mm runs
# on Metal4 and Metal5, the longest of the pins within 4 um of that gate.
set new_diodes 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $new_diodes} {
    set new_diodes [expr {$number + 1}]
  }
}
foreach pin {
  u_fft.u_fft_ram0.u_macro/A_ADDR[7]
  u_fft.u_fft_ram0.u_macro/A_ADDR[4]
  u_fft.u_fft_ram0.u_macro/A_ADDR[5]
} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_fix: no net at $pin"
  }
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

# SLEW AT AN SRAM INPUT
# Band memory 0's A_DIN[53] is driven by place36711 (sg13g2_buf_4), which stands 376 um south of the pin, below band
# memory 1, so that its route runs round that macro. Sign-off's electrical check on the final database of this
# stage's second run read 0.772 ns of slew there at the slow corner against the SRAM pin's 0.595 (0.529 against 0.476
# typical, 0.391 against 0.380 fast), the only pin over its limit. The next SRAM input read 0.488 ns. A cell next to
# the pin takes it over, so that the long route ends at a standard-cell input, whose limit is 2.5 ns. A sg13g2_buf_4
# there (third run of this stage) sharpened the pin's edge and left hold at -0.017 ns at the fast corner, so the
# cell is a delay cell, as at the pins below.
unload net36710 sg13g2_dlygate4sd3_1 [list u_band_ram0.u_macro/A_DIN[53]]

# HOLD AFTER THE THIRD RUN
# The third run's fast corner read capture memory 0's A_DIN[4] at +0.011 ns and table memory 1's A_DIN[36] and A_REN
# at +0.019 and +0.026 ns, nearer than before the delay cells beside them. Each gets a delay cell too (setup slack
# 7.25 to 7.83 ns on that run).
foreach pin {
  u_capture_ram0.u_macro/A_DIN[4]
  u_table_ram1.u_macro/A_DIN[36]
  u_table_ram1.u_macro/A_REN
} {
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_fix: no pin $pin"
  }
  unload [[$iterm getNet] getName] sg13g2_dlygate4sd3_1 [list $pin]
}

# CLOCK SLEW AT THE TYPICAL CORNER
# Sign-off holds register clock pins to 150 ps at the typical corner. Its clocks check on the final database of this
# stage's fourth run read five pins over, each a far load of a tree net whose driver, already sg13g2_buf_16, stands
# across or beside a macro from it:
#   pin                                   slew     net (driver position)            load position
#   u_sequencer.cap_step[2] CLK           200.6 ps clknet_7_113_0 (2,427, 769 um)  2,169, 315 um, below capture memory 3
#   u_capture_ram2.read_pin CLK           182.4    same net                         2,418, 554
#   u_capture_ram2.write_pin CLK          181.9    same net                         2,389, 554
#   u_power.u_avg_ram1.rd_data[7] CLK     174.2    clknet_7_32_0 (865, 1,030)       324, 784
#   u_capture_ram0.data_pin[3] CLK        151.4    clknet_7_102_0 (1,723, 792)      1,704, 1,351, in column M's channel
# The far loads of clknet_7_32_0 and clknet_7_102_0 get a sg13g2_buf_8 of their own at their centre, so that the
# long route ends at one buffer input and the near loads keep the driver with less wire. On clknet_7_113_0 every
# load lies below capture memory 3 and the driver above it, so such a buffer (fifth run of this stage) left the
# capture pin registers at 229.9 ps. That driver moves to the centre of its loads instead, and the long route then
# ends at its input.
set driver [$block findInst clkbuf_7_113_0_clk_core_regs]
set output_net [[$driver findITerm X] getNet]
if {[$output_net getName] ne "clknet_7_113_0_clk_core_regs"} {
  error "eco_fix: clkbuf_7_113_0_clk_core_regs drives [$output_net getName]"
}
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$output_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
}
$driver setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
$driver setPlacementStatus PLACED
lappend moving $driver
lappend touched_nets [[$driver findITerm A] getNet] $output_net

unload clknet_7_32_0_clk_fft sg13g2_buf_8 \
  [list {u_power.u_avg_ram1.rd_data\[7\]$_DFF_P_/CLK} clkbuf_leaf_68_clk_fft/A clkbuf_leaf_18_clk_fft/A]
unload clknet_7_102_0_clk_core_regs sg13g2_buf_8 [list {u_capture_ram0.data_pin\[3\]$_DFF_P_/CLK}]
