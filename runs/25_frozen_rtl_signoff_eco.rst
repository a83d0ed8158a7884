Routed stages and sign-off ECOs on the frozen RTL
=================================================

What was run: the rest of both revisions' flows on the RTL of commit 1aa0e2d (revision A from its ECO stage,
revision B from detailed routing; ``make BLOCK=tpscan_X final clock-report``, revision A on eight cores under a
memory limit of 22 GB, revision B on seven under 20 GB); ``signoff run --only timing,antenna`` on revision A's final
and revision B's first; the stricter antenna deck of sign-off guidance by hand on revision A's GDS; read-only
OpenROAD sessions on the final databases for the hold slacks, clock arrivals and paths quoted below (scratch
scripts, not in the tree); four runs of revision A's sign-off ECO stage and two of revision B's; and whole sign-off
runs of revision A (``tpscan_a_r15``, stopped, and ``tpscan_a_r16``). The flow's own logs are under ``build/logs``
and ``build/tpscan_X``.

Revision A: ECO stage
---------------------

The ECO measurement on the repaired database (-0.641 ns setup, worst at the core reset's recovery checks through
``sg13g2_buf_1`` chains, record "Clock driver moves and the RTL freeze of the estimation mends") wrote 1,509 edits:
seven SRAM hangs moved, two clock drivers moved (``clkbuf_7_76_0_clk_fft`` 479 um, ``clkbuf_7_114__f_clk_core_regs``
239 um, and split), and 1,012 drivers resized, 478 buffered, one net split for drive strength. Among the resized
drivers were the reset fanout's ``fanout54302`` (``sg13g2_buf_1``, 1.63 ns) and the ``place33708``, ``place33709``
and ``place33816`` buffers of the same nets:

.. code-block:: text

   eco_edit func: setup slow WNS 0.272 TNS 0.000 ns, hold fast WNS -0.221 TNS -7.246 ns
   eco func: setup slow WNS 0.236 TNS 0.000 ns, hold fast WNS 0.030 TNS 0.000 ns
   eco: done in 2970 s
   final: done in 150 s
   CLOCK REPORT FAIL
   FAIL u_capture_ram1.u_macro/A_CLK: lead 0.964 ns outside 0.50 to 0.90
   FAIL u_power.u_avg_ram1.u_macro/A_CLK: lead 1.031 ns outside 0.50 to 0.90

The repair stage's ``repair_timing -setup`` had found only 12 endpoints with setup violations while the recovery
checks read -0.641 ns: it takes data pins alone, so a recovery miss is mended only by the drive-strength edits of
the ECO stage, as here.

``signoff run --only timing,antenna`` on that final database (``build/signoff/a_s18_timing``): slack, clocks,
corners, parasitics, constrained, exceptions, sdc and antenna passed (setup +0.236 ns, hold +0.030 ns), and
electrical failed on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table_ram1.u_macro/A_DOUT[61] 68.84 fF (at most 64)

Revision A: sign-off ECO
------------------------

``flow/tpscan_a/eco_fix_edits.tcl`` gives the edits with the figures behind each: one ``sg13g2_buf_1`` ahead of
capture memory 1's hang and two ahead of average memory 1's, a ``sg13g2_dlygate4sd3_1`` at each of the 34 inputs of
those two memories whose hold slack at some corner lay within 0.05 ns of the expected loss, and a ``sg13g2_buf_4``
beside table memory 1's A_DOUT[61]. Runs of the stage:

.. code-block:: text

   run  edits                                   eco_fix timing (setup / hold)   clock report
   1    leads, 34 delay cells, SRAM output      +0.260 / +0.029 ns, 1,245 s      FAIL capture memory 2 0.903 ns
   2    as 1, capture memory 2's hang buf_4     +0.260 / +0.029 ns, 1,205 s      PASS, leads 0.578 to 0.874 ns
   3    as 2, eleven diodes at FFT memory 0     +0.254 / +0.029 ns, 1,152 s      PASS, leads 0.578 to 0.874 ns
   4    as 3, B_ADDR[6] buffered, not a diode   +0.255 / +0.029 ns, 1,304 s      PASS, leads 0.578 to 0.874 ns

In run 1 capture memory 1 read 0.752 ns and average memory 1 0.741 ns; capture memory 2, whose hang shares
``clknet_3_7_0_clk_core_regs`` with capture memory 1's, went from inside the window to 0.903 ns once that net lost
the ``sg13g2_buf_16`` hang's load. ``signoff run --only timing,antenna`` on run 1's final database
(``build/signoff/a_s18_timing2``) passed all nine checks (setup +0.260 ns, hold +0.029 ns, electrical 19 of 19).

The stricter antenna deck (``signoff help closing``; 25 minutes on one core) on run 1's GDS read ten gates over the
ratio of 200, five of them over the 220 that the guidance lets stand, all inside FFT memory 0 near its south pin
edge (261.2, 249.7, 245.9, 240.8, 230.8). Run 3 adds a diode at each of eleven long nets into that memory's pins
between x = 1,405 and 1,445 um. The deck on run 3's GDS read no gate over 220; five lie between 200.0 and 207.7
(at 1,770.7/1,409, 1,239.9/702, 292.4/653, 3,336.8/924 and 3,518.0/814 um), which the guidance lets stand.

The whole run ``tpscan_a_r15`` on run 3's database failed electrical at its 448th second:

.. code-block:: text

   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_fft.u_fft_ram0.u_macro/B_ADDR[6] 0.3858 ns (at most 0.38)

the diode's capacitance on that net. The run was stopped there (its log is kept as
``build/logs/signoff_a_r15_killed.log``; lock, design, size, structure, placement, bench, parasitics, slack and
corners had passed). Run 4 puts a ``sg13g2_buf_4`` next to that pin in place of its diode. The strict deck on run 4's
GDS read the same five gates between 200.0 and 207.7 as on run 3's, and none over 220.

Clock report of run 4 (slow corner, functional mode): ``clk_core`` 12,707 registers, skew 1.022 ns; SRAM leads
0.578 (FFT memory 0) to 0.874 ns (capture memory 2).

Revision B: routing, repair and ECO stages
------------------------------------------

.. code-block:: text

   route: done in 2712 s                        6.40 m, 0 violations, 0 antenna violations
   route func: setup slow WNS -0.974 TNS -6.767 ns, hold fast WNS -0.315 TNS -32.598 ns
   repair func: setup slow WNS -1.993 TNS -631.593 ns, hold fast WNS -0.062 TNS -0.287 ns   (2,254 s)
   eco_edit func: setup slow WNS -0.242 TNS -0.613 ns, hold fast WNS -0.484 TNS -118.657 ns
   eco func: setup slow WNS -0.148 TNS -0.348 ns, hold fast WNS -0.042 TNS -0.173 ns          (3,420 s)
   eco_setup func: setup slow WNS -0.152 TNS -0.406 ns, hold fast WNS 0.046 TNS 0.000 ns      (2,712 s)
   final: done in 132 s
   CLOCK REPORT FAIL
   FAIL u_capture_ram3.u_macro/A_CLK: lead 1.272 ns outside 0.50 to 0.90
   FAIL u_table_ram0.u_macro/A_CLK: lead 1.276 ns outside 0.50 to 0.90
   FAIL u_table_ram1.u_macro/A_CLK: lead 0.468 ns outside 0.50 to 0.90

The repair stage made the reset recovery paths worse (-0.974 to -1.993 ns): its ``repair_design`` put a
``sg13g2_buf_1`` (``fanout55174``, 2.46 ns) on the core reset's fanout, judged without wire parasitics. The ECO
stage's drive-strength pass made it a ``sg13g2_buf_8``, and the recovery paths then passed.

Revision B's setup ECO gained a section that makes buffers of more than 0.25 ns on the data side of failing paths
larger, one size at a time, on the trial terms of its tree buffers (``flow/tpscan_b/eco_setup.tcl``). On this
database it found no such buffer: the three failing endpoints were FFT memory read paths whose delay lies in the
wire after a ``sg13g2_buf_16``. The section's code was first run on revision A's final database with the slack
bound raised to 0.6 ns, where it tried 41 sizes and kept none, as the total negative slack there was zero. The
stage moved seven SRAM hangs.

Revision B: sign-off ECO
------------------------

``flow/tpscan_b/eco_fix_edits.tcl``: four ``sg13g2_buf_1`` ahead of capture memory 3's and table memory 0's hangs,
table memory 1's hang moved to ``clknet_3_4_1_clk_core_regs`` (expected lead 0.689 ns), the last of eight hold
delay cells on the path to ``u_sequencer.div_numerator[21]`` made a ``sg13g2_buf_1`` (-0.115 ns; hold slack
through it 0.470 ns fast), and a ``sg13g2_buf_8`` east of the capture memories' column on each of the three FFT
read nets that route round that column (x up to 2,906 um in the final DEF, 0.85 to 0.91 pF, -0.152, -0.115 and
-0.025 ns).

First run of the stage (1,685 s):

.. code-block:: text

   eco_fix func: setup slow WNS 0.002 TNS 0.000 ns, hold fast WNS 0.047 TNS 0.000 ns
   CLOCK REPORT PASS

``signoff run --only timing,antenna`` on its final database (``build/signoff/b_s18_timing``): slack (36 of 36,
setup +0.002 ns, hold +0.047 ns), corners, parasitics, antenna, exceptions, constrained and sdc passed;

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_table_ram0.u_macro/A_DIN[23] 1.794 ns (at most 0.5952),
        u_capture_ram2.u_macro/A_DIN[53] 0.6422 ns (at most 0.5952)
   fail port_skew/func/slow_1p08V_125C/clk_core: 1.0705 ns (at most 0.5), u_capture_ram0.rdata[40]$_DFF_P_/CLK at
        4.168, mean 3.098; 2 of 64 port registers over (0.744 typical, 0.550 fast)

The second run adds a ``sg13g2_dlygate4sd3_1`` next to each of those two SRAM pins (1,901 s):

.. code-block:: text

   eco_fix func: setup slow WNS 0.002 TNS 0.000 ns, hold fast WNS 0.049 TNS 0.000 ns
   CLOCK REPORT PASS

``signoff run --only timing,antenna`` on it (``build/signoff/b_s18_timing2``) passed eight of nine checks,
electrical 19 of 19 among them, and failed clocks on port skew alone:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 1.0599 ns (at most 0.5), u_capture_ram0.rdata[40]$_DFF_P_/CLK at
        4.157, mean 3.097; 2 of 64 port registers over (0.7371 typical, 0.54555 fast)

``u_capture_ram0.rdata[40]`` is the last register of scan chain 3 and drives ``scan_out[3]``. The capture memories'
registers' mean clock arrival had moved by +0.72 ns between the repaired database and the ECO stage's, whose hang
moves and ``sg13g2_buf_16`` hang resizes load the upper nets of the capture branch of the tree; that is the likely
cause, not measured further. A probe of the final database listed the ``clk_core_regs`` tree nets whose driver
arrives between 2.5 and 3.1 ns at the slow corner: none lies within 600 um of capture memory 0, so no edit for it
was written.

Revision A: whole sign-off run
------------------------------

``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r15 -j 4 --record`` on run 3's database was stopped
(above). ``tpscan_a_r16`` on run 4's final database (commit a31e025) ended **SIGNOFF OPEN** after 6,137 s (excerpt
``runs/excerpts/signoff_a_r16.txt``): 28 checks passed, 5 not applicable, and the RTL match open under the pending
row ``tpscan_a:rtl``:

.. code-block:: text

   PASS  slack        36 of 36 items passed      setup +0.2546 ns, hold +0.0294 ns
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim, mutants, power (73.76 mW), ir, routing, macros, bench, coverage, equiv, crossings and the rest
   OPEN  rtl          5 of 6 items passed
           fail registers: 852 of 13111 registers' next states differ from the RTL: u_demod.u_cordic.x[1][13], ...
           note: 191 registers of the RTL have no partner; 6 registers of the final netlist have no partner

The RTL match reads as in ``tpscan_a_r14`` on the layout of the earlier RTL (852 registers), on signoff 1.6d. The
run wrote its figures to ``runs/signoff.csv``.

The same check alone on the same database (``signoff run signoff/tpscan_a.toml --only rtl --out
build/signoff/tpscan_a_rtl_r16``) also read open, after 517 s: 855 of 13,111 registers' next states differ, with the
same first names (``u_demod.u_cordic.x[1][13]``, ``u_capture.nco_step[23]``, ...). On the layout of commit c3ce36e
the check had passed alone twice while failing in whole runs, which is why the pending row gave a 'tool:' reason.
Here it fails alone as well, and the ``[[retimed]]`` list of ``signoff/tpscan_a.toml`` was written for the RTL
before commit 42661b4: the registers that synthesis removes from the present RTL (191 RTL registers without a
partner, among them ``u_capture.nco_step[23]``, the top bit of the widened NCO step) have not been read against it.
The pending row now says so, without a 'tool:' reason.

CI
--

``.ci/run`` on a clean clone of commit 4815d9c, with an empty HOME, on seven cores beside the whole run: 9 passed,
0 failed, 2,658 s.
