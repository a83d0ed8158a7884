# SIGN-OFF ECO OF REVISION B: EDITS
# Kept outside the flow: it runs at commit 75b9883 as flow/tpscan_b/eco_fix_edits.tcl, on the layout of the RTL of commit 1aa0e2d.
# Sourced by flow/eco.tcl, whose procedures (unload, resize, retap, new_buffer) and lists (moving, touched_nets)
# these commands use, on a copy of the setup ECO stage's database (make target eco_fix). Net and cell names are
# those of that database as the flow builds it from the RTL of commit 1aa0e2d; each edit stops when a buffer, net
# or pin is not where this file expects it. The figures below were read on the final database built from the setup
# ECO stage alone (stage timing: setup -0.152 ns, hold +0.046 ns), with its extracted parasitics and the kit's
# Liberty, slow corner unless stated.

# New buffers are numbered past the highest that the database holds already, since the ECO stages' edits used the
# same names and flow/eco.tcl's count starts at 0 in each session.
foreach inst [$block getInsts] {
  if {[regexp {^eco_[a-z]+_([0-9]+)$} [$inst getName] -> number] && $number >= $new_buffers} {
    set new_buffers [expr {$number + 1}]
  }
}

proc hang_buffer {sram} {
  global block
  set buffer [$block findInst ${sram}.u_macro_clock_buffer]
  if {$buffer eq "NULL"} {
    error "eco_fix: no clock hang buffer for $sram"
  }
  return $buffer
}

proc check_tap {sram net_name} {
  set tap [[[hang_buffer $sram] findITerm A] getNet]
  if {[$tap getName] ne $net_name} {
    error "eco_fix: the clock hang of $sram is on [$tap getName], not $net_name"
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

# SRAM CLOCK LEADS
# make clock-report read three leads outside the 0.5 to 0.9 ns of the specification's section "Clocks and clock
# gates" (slow corner, functional mode):
#   memory             lead    register mean   hang            tap net
#   capture memory 3   1.272   4.203           sg13g2_buf_16   clknet_4_10_0_clk_core_regs
#   table memory 0     1.276   3.514           sg13g2_buf_8    clknet_1_0_2_clk_core_regs
#   table memory 1     0.468   3.313           sg13g2_buf_8    clknet_3_1_1_clk_core_regs
# The setup ECO stage had chosen these taps for expected leads of 0.749, 0.768 and 0.681 ns on the ECO stage's
# database; the capture memories' registers' mean arrival had moved by +0.72 ns between the repaired and the ECO
# stage's database, and its repair moved them again.
# Capture memory 3 and table memory 0 need their clocks later. Four sg13g2_buf_1 go ahead of each hang: on revision
# A's sign-off ECO one took 0.21 ns off a lead behind a sg13g2_buf_16 hang, and two 0.29 ns behind another. No free
# tree net near them gave a lead in the window without sharing a net with another hang.
# Table memory 1 needs its clock earlier: it moves to clknet_3_4_1_clk_core_regs (186 um from the hang, two loads,
# no hang), whose routed arrival gives an expected lead of 0.689 ns.
check_tap u_capture_ram3 clknet_4_10_0_clk_core_regs
check_tap u_table_ram0 clknet_1_0_2_clk_core_regs
check_tap u_table_ram1 clknet_3_1_1_clk_core_regs
foreach sram {u_capture_ram3 u_table_ram0} {
  for {set step 0} {$step < 4} {incr step} {
    set buffer [hang_buffer $sram]
    unload [[[$buffer findITerm A] getNet] getName] sg13g2_buf_1 [list [$buffer getName]/A]
  }
}
retap u_table_ram1.u_macro_clock_buffer clknet_3_4_1_clk_core_regs

# The later clocks cost hold at the two memories' inputs. Their least hold slacks on that final database: capture
# memory 3 0.310 ns fast (A_DIN[5]), 0.480 typical; table memory 0 0.367 fast (A_DIN[8]). Four sg13g2_buf_1 are
# expected to take about 0.2 ns fast and 0.3 typical, so no delay cell is added here; the stage's timing and the
# sign-off timing check say what remains.

# SETUP: HOLD CELL ON A SETUP PATH
# u_sequencer.entry_word[56] to u_sequencer.div_numerator[21] read -0.115 ns through eight sg13g2_dlygate4sd3_1
# that the hold repairs had put on the path. The last, hold56121, drives only div_numerator[21]'s D, whose hold
# slack through it was 0.470 ns fast, 0.736 typical and 1.217 slow; it took 0.593 ns at the slow corner. It becomes
# a sg13g2_buf_1.
set inst [$block findInst hold56121]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
  error "eco_fix: hold56121 is not the expected sg13g2_dlygate4sd3_1"
}
resize hold56121 sg13g2_buf_1

# SETUP: FFT MEMORY READS AROUND THE CAPTURE COLUMN
# Three read paths missed: FFT memory 1 A_DOUT[11] to u_fft.u_fft_ram1.rd_data[11] -0.152 ns, FFT memory 0 A_DOUT[11]
# to u_fft.u_fft_ram0.rd_data[11] -0.115 ns and A_DOUT[5] to rd_data[5] -0.025 ns. Each runs through a sg13g2_buf_16
# wire buffer in the channel above FFT memory 1 (y 1,211 to 1,310 um) to a register south of table memory 1 (y 595
# to 670 um), and the route of each buffer's output net goes east round the capture memories' column (x up to
# 2,844 to 2,906 um in the final DEF): 0.85 to 0.91 pF, 1.15 to 1.39 ns of wire and 2.2 to 2.6 ns of slew at D, so
# the register's setup time reads 0.70 to 0.75 ns. A sg13g2_buf_8 on the far side of that column, at (2,860, 900)
# um, takes each net's register, so that the route is cut about half way. The registers' outputs have over 6 ns of
# setup slack (FFT memory 1's rd_data[11]: 6.401 ns).
foreach {wire_buffer register} {
  wire53354 u_fft.u_fft_ram1.rd_data*11*
  wire38033 u_fft.u_fft_ram0.rd_data*11*
  wire37997 u_fft.u_fft_ram0.rd_data*5*
} {
  set buffer [$block findInst $wire_buffer]
  if {$buffer eq "NULL"} {
    error "eco_fix: no $wire_buffer"
  }
  set net [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match $register [[[lindex $loads 0] getInst] getName]]
      || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "eco_fix: [$net getName] does not drive $register D alone"
  }
  new_buffer $net sg13g2_buf_8 $loads [expr {2860 * $dbu}] [expr {900 * $dbu}] eco_unload
}

# SLEW AT TWO SRAM INPUTS
# signoff run --only timing,antenna on the final database of the first run of this stage passed slack (36 of 36
# items), clocks, corners, antenna and the rest, and failed electrical on two SRAM data inputs:
#   table memory 0 A_DIN[23]     1.794 ns slow (at most 0.5952), 1.475 typical, 1.231 fast
#   capture memory 2 A_DIN[53]   0.6422 ns slow
# Each gets a sg13g2_dlygate4sd3_1 next to it, so that its long route ends at a standard cell's input and the
# memory's pin sees the cell's own short net; a delay cell and not a buffer, as on revision A's earlier layout, so
# that the pin's hold does not shrink. Their setup slack at the slow corner was above 4.6 ns (table memory 0's A_DIN[23]
# 4.636 ns on the final database built from the setup ECO stage).
foreach pin {
  u_table_ram0.u_macro/A_DIN[23]
  u_capture_ram2.u_macro/A_DIN[53]
} {
  unload [[[pin_iterm $pin] getNet] getName] sg13g2_dlygate4sd3_1 [list $pin]
}
