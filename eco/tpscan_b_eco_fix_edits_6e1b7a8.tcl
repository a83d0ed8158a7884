# SIGN-OFF ECO OF REVISION B: EDITS
# Kept outside the flow: it runs at commit 6e1b7a8 as flow/tpscan_b/eco_fix_edits.tcl, on the layout of the RTL before commit 42661b4.
# Sourced by flow/eco.tcl, whose procedures (resize, unload) and lists (moving, touched_nets) these commands use, on a
# copy of the setup ECO stage's database (make target eco_fix). They mend the misses that the timing-only sign-off run
# on that stage's final database read (build/signoff/tpscan_b_setup_timing, flow of commit e3ea999):
# - slew at table memory 0's data inputs, 1.183 ns against 0.595 ns at the slow corner on A_DIN[14], and over on
#   A_DIN[12], [11], [9] and [5]: each is driven by a wire buffer of the smallest size (sg13g2_buf_1) that the setup
#   ECO's repair put on a net of 217 um;
# - capacitance on fanout52680 and fanout52683 (318.8 and 305.8 fF against sg13g2_buf_1's 300 fF): buffers of the
#   smallest size on nets of 982 and 990 um;
# - port skew, 0.612 ns against 0.5 ns at the slow corner: the ten port registers over the limit (u_core_reset's
#   two synchronizer stages, eight of u_intake's sample registers) hang below clknet_2_3_1_clk_core_regs, whose
#   driver (sg13g2_buf_8) spends 0.45 ns on six loads spread over 294 by 861 um, and below a chain of buf_8 tree
#   buffers with one to five loads each;
# - clock slew of 226 ps against 150 ps at the typical corner on u_demod.u_gardner.rd_addr[4]: the register hangs
#   directly on a level-7 tree net (clkbuf_7_74_0_clk_demod) 640 um from its driver;
# - table memory 0's clock lead, 1.339 ns at the slow corner in the functional mode against 0.5 to 0.9 ns (the clock
#   report on the final database of the flow of commit a3452d0): its hang buffer sits on clknet_1_0_1_clk_core_regs,
#   and no tree net near the memory arrives late enough for a lead near 0.7 ns.
# The resizes were tried first on the setup ECO's final database with its extracted parasitics (a resize changes no
# net), one corner and one mode per session as sign-off times them, each step added to the ones before:
#   step (cumulative)              slow setup WNS  fast hold WNS  port skew (slow, func; registers' mean of all sinks)
#   none                           0.270 ns        0.044 ns       0.640 ns, 10 registers over
#   the data drivers               0.270           0.044          0.640; A_DIN[14] slew 1.189 -> 0.336 ns
#   clkbuf_2_3_1 to buf_16         0.270           0.044          0.514, 2 over
#   clkbuf_3_6_0 to buf_16         0.270           0.042          0.483
#   leaf buffers 142, 263, 264     0.270           0.042          0.491 (worse: their larger inputs slow the nets above)
#   branch: 7_107_0 7_100_0 7_101_0 5_25_0 5_26_0   0.252  0.043  0.391
#   4_12_0 4_13_0 3_6_1            0.196           0.028          0.316
#   2_3_0                          0.099           0.028          0.218
# The edits below take the steps up to the branch and leave out the leaf buffers and the two last steps, which cost
# setup and hold slack for skew that is already inside the limit. The register clock tap is a new buffer, not a
# resize, so it could not be tried on extracted wires; its register's worst hold slack at the fast corner was 0.302 ns
# (as an endpoint), against the 0.1 ns or so that one buffer of one load adds to its clock.
# The instance names are those of the setup ECO stage's database as built by the flow; a rebuilt upstream stage
# renames its buffers, and then these edits stop at the first name that is missing or of another size.

# New buffers are numbered past the highest that the database holds already, since the earlier ECO stages' edits used
# the same names (eco_unload_N, eco_drive_N) and flow/eco.tcl's count starts at 0 in each session.
foreach inst [$block getInsts] {
  if {[regexp {^eco_[a-z]+_([0-9]+)$} [$inst getName] -> number] && $number >= $new_buffers} {
    set new_buffers [expr {$number + 1}]
  }
}

proc expect_master {name master} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_fix: $name is not in the database; the edits were written for another build of the setup ECO stage"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco_fix: $name is [[$inst getMaster] getName], not $master; the edits were written for another build"
  }
}

# DRIVE STRENGTH
foreach name {wire52650 wire52651 wire52652 wire52653 wire52654 wire52655 wire52656 fanout52680 fanout52683} {
  expect_master $name sg13g2_buf_1
  resize $name sg13g2_buf_4
}

# CLOCK TREE OF THE PORT REGISTERS
foreach name {clkbuf_2_3_1_clk_core_regs clkbuf_3_6_0_clk_core_regs clkbuf_7_107_0_clk_core_regs
  clkbuf_7_100_0_clk_core_regs clkbuf_7_101_0_clk_core_regs clkbuf_5_25_0_clk_core_regs clkbuf_5_26_0_clk_core_regs} {
  expect_master $name sg13g2_buf_8
  resize $name sg13g2_buf_16
}

# CLOCK TAP OF ONE REGISTER
expect_master clkbuf_7_74_0_clk_demod sg13g2_buf_16
# The database's name keeps its escaped brackets; [list] keeps them from being read as a list's escapes.
unload clknet_7_74_0_clk_demod sg13g2_buf_8 [list {u_demod.u_gardner.rd_addr\[4\]$_DFFE_PN0P_/CLK}]

# SRAM CLOCK HANG
# A delay cell ahead of table memory 0's hang buffer (u_macro_clock_buffer, sg13g2_buf_8). Tried first on a copy of
# this stage's database of the flow of commit a3452d0 (the edits above applied), the new cell's wires routed and the
# result extracted, timed one corner per session: the lead came to 0.689 ns at the slow corner (0.429 typical, 0.286
# fast), and the block's worst setup and hold slack in those sessions did not change (0.264 ns slow setup, 0.037 ns
# fast hold).
unload clknet_1_0_1_clk_core_regs sg13g2_dlygate4sd3_1 [list u_table_ram0.u_macro_clock_buffer/A]
