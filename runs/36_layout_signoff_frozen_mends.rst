Layout and sign-off of the frozen RTL of the mends
==================================================

This record covers the layout of both revisions on the RTL frozen on commit 7e17d36, the ``[[retimed]]`` list that
the RTL match needs for that netlist, and the sign-off runs on the final databases. Run on this machine: the flow
(``make BLOCK=tpscan_a final clock-report`` on eight cores, ``make BLOCK=tpscan_b final clock-report`` on seven),
``make register-map``, ``scripts/retimed_registers.py``, the RTL match alone on revision A's placed database, the
timing-only and whole ``signoff`` runs named below, and CI on a clean clone. What was not run is named at the end.

Registers that synthesis moves
------------------------------

The ``[[retimed]]`` list of both configurations was written for the layout of the RTL of commit 1aa0e2d. On revision
A's placed database of the frozen RTL the RTL match, run alone with that list, failed:

.. code-block:: text

   signoff run <configuration with place.odb> --only rtl --out build/signoff/a_rtl_place
   FAIL  rtl  873 of 13170 registers have no partner                           (1,052 s)

``scripts/retimed_registers.py --toml`` now writes the list's entries from the register map of ``make
register-map``, and both configurations take them. It found 191 registers: 151 merged by synthesis into a register
of the same next state, 11 tied to a constant, 25 with no net left, and 4 of the finder's stream state machine,
which synthesis re-encodes. The last cause is new: the script reads the ``FSM_RECODE`` lines of the register map's
synthesis log (``make register-map`` now writes it with ``yosys -l``) and traces each register's next-state cone to
a recoded state register. Run on an empty log it stopped on ``u_finder.u_stream.state[0]`` and ``[1]`` and
``window_fill[0]`` and ``[1]``, as it must. With the new list:

.. code-block:: text

   signoff run <configuration with place.odb> --only rtl --out build/signoff/a_rtl_place2
   PASS  rtl  7 of 7 items passed                                              (1,299 s)
     note: behind [[retimed]], and never changed in the random cycles: ... 266 registers
     note: not a full proof: 1301 of 43114 compare points rest on 20000 random cycles

The placed database has the synthesized netlist with scan and port buffers, so this run checks the list. The check
that counts is the RTL match inside each revision's whole run on its final database (below). The note on registers
that never changed in the random cycles stays a weakness of that check: what they feed is not compared in operation.

Revision A
----------

The flow ran from an empty build folder on eight cores (``make BLOCK=tpscan_a final clock-report``). Each stage
gave the same figures as the earlier start of this layout, which had stopped before detailed routing ended, in less
time on this machine:

.. code-block:: text

   synth: done in 66 s                                      (107,755 cells, the netlist of the freeze)
   place func: setup slow WNS 0.016 TNS 0.000 ns, hold fast WNS -0.290 TNS -138.084 ns
   place: done in 1288 s                                    (legalized HPWL 5.57 m)
   cts func: setup slow WNS 0.064 TNS 0.000 ns, hold fast WNS 0.050 TNS 0.000 ns
   cts: done in 581 s
   grt func: setup slow WNS -0.078 TNS -0.336 ns, hold fast WNS -0.443 TNS -45.689 ns
   grt: done in 651 s                                       (no overflow, 8.99 m)
   route: done in 2760 s                                    (0 violations, 6.86 m, 0 antenna nets)
   route func: setup slow WNS -1.195 TNS -9.005 ns, hold fast WNS -0.394 TNS -66.651 ns
   repair func: setup slow WNS -0.213 TNS -0.305 ns, hold fast WNS -0.192 TNS -1.066 ns
   repair: done in 1948 s
   eco_edit func: setup slow WNS 0.041 TNS 0.000 ns, hold fast WNS -0.264 TNS -21.804 ns
   eco func: setup slow WNS 0.026 TNS 0.000 ns, hold fast WNS -0.119 TNS -0.348 ns
   eco: done in 2980 s
   final: done in 152 s

As on the earlier layouts, the routed database missed on reset recovery, and the routed repair, which takes data
pins alone, left it at -0.213 ns. The ECO stage's measurement found SRAM clock leads of 0.331 to 1.149 ns and wrote
1,444 edits (9 retaps, 929 resizes, 498 drive edits, 3 moves, 1 split, 3 unloads), which closed setup. Its own
repair left three hold misses, which the flow reads at the fast corner only.

The clock report on that final database failed three leads, and ``signoff run --only timing,antenna``
(``build/signoff/a_s21_timing``) passed 8 of 9 checks and failed slack on hold alone:

.. code-block:: text

   FAIL u_capture_ram1.u_macro/A_CLK: lead 0.279 ns outside 0.50 to 0.90
   FAIL u_capture_ram2.u_macro/A_CLK: lead 0.250 ns outside 0.50 to 0.90
   FAIL u_fft.u_fft_ram1.u_macro/A_CLK: lead 0.913 ns outside 0.50 to 0.90
   hold/func/slow_1p08V_125C -0.24463 ns (at least 0), u_band_ram0.data_pin[51]$_DFF_P_/Q to
     u_band_ram0.u_macro/A_DIN[51]; 3 of 27045 endpoints miss, by 0.6608 ns in all
   setup_slack_ns=0.02576

The ECO stage had put both capture memories' hangs on ``clknet_4_10_0_clk_core_regs`` for an expected 0.652 and
0.637 ns. That net's driver stands 700 um south of them, and the two hangs, one of them made a ``sg13g2_buf_16`` by
the same stage's clock driver pass, put 0.2 ns of wire and load on it (3.264 ns at the hangs against 3.065 at the
driver). A probe of the final database at the slow corner listed every tree net of the register tree with its
arrival, fanout and place. The nearest nets that bring the leads into the middle of the window are
``clknet_3_7_0_clk_core_regs`` (2.929 ns, 206 um away) for capture memory 1 and ``clknet_2_3_1_clk_core_regs``
(2.731 ns, 287 um) for capture memory 2. FFT memory 1 takes a ``sg13g2_buf_1`` ahead of its hang. The three hold
misses are band memory 0's ``A_DIN[49]``, ``[51]`` and ``[60]``, each after a ``sg13g2_buf_8`` on a long net to the
memory's 0.86 ns hold time at the slow corner. Each takes a delay cell, and so does FFT memory 1's ``B_ADDR[1]``,
whose 0.112 ns of fast hold slack the buffer ahead of the hang would nearly use up.

These edits are ``flow/tpscan_a/eco_fix_edits.tcl``, applied by the sign-off ECO stage to a copy of the ECO stage's
database. Its first run:

.. code-block:: text

   eco_fix func: setup slow WNS 0.039 TNS 0.000 ns, hold fast WNS -0.018 TNS -0.018 ns
   eco_fix: done in 1695 s
   slow func leads: capture memory 1 0.758, capture memory 2 0.866, FFT memory 1 0.714 ns
   FAIL u_capture_ram0.u_macro/A_CLK: lead 0.915 ns outside 0.50 to 0.90

Capture memory 0's hang shares ``clknet_2_3_1_clk_core_regs`` with capture memory 2's new one, and the new load
slowed that net's registers more than the memory (0.887 to 0.915 ns). Sign-off (``build/signoff/a_s21_timing2``)
read one hold miss, on the scan input of ``u_capture_ram2.addr_pin[2]`` (-0.018 ns at the fast corner, 7.25 ns of
setup), whose branch now hangs from the slower net. The second run adds a ``sg13g2_buf_1`` ahead of capture memory
0's hang and delay cells at that scan input and at the memory's ``A_DIN[6]``, which had 0.087 ns of fast hold slack
before the buffer. A first try of it stopped at once, since the database keeps the register's brackets escaped
(``u_capture_ram2.addr_pin\[2\]$_DFF_P_``), and the edit file now names it so.

The second run:

.. code-block:: text

   eco_fix func: setup slow WNS 0.039 TNS 0.000 ns, hold fast WNS 0.011 TNS 0.000 ns
   eco_fix: done in 1530 s
   final: done in 196 s
   CLOCK REPORT PASS                      (slow func leads 0.640 to 0.876 ns on all twelve memories)

``signoff run --only timing,antenna`` on that final database (``build/signoff/a_s21_timing3``) passed 9 of 9
checks: setup +0.039 ns, hold +0.011 ns (``figures: setup_slack_ns=0.039005 hold_slack_ns=0.01075``), clock slew,
port skew, electrical and antennas within their limits. The picture ``runs/final_a_7e17d36.png`` is this database.

Revision A's stage table:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns), fast corner
     - time (s)
   * - place
     - +0.016
     - -0.290
     - 1,288
   * - tree
     - +0.064
     - +0.050
     - 581
   * - global route
     - -0.078
     - -0.443
     - 651
   * - detailed route
     - -1.195
     - -0.394
     - 2,760
   * - routed repair
     - -0.213
     - -0.192
     - 1,948
   * - ECO stage
     - +0.026
     - -0.119
     - 2,980
   * - sign-off ECO stage, first run
     - +0.039
     - -0.018
     - 1,695
   * - sign-off ECO stage, second run
     - +0.039
     - +0.011
     - 1,530

Revision B
----------

Revision B's flow (``make BLOCK=tpscan_b final clock-report``, seven cores) started once revision A's placement had
written its chain order:

.. code-block:: text

   place func: setup slow WNS 0.110 TNS 0.000 ns, hold fast WNS -0.293 TNS -127.496 ns
   place: done in 1661 s                                    (legalized HPWL 5.11 m)
   cts func: setup slow WNS 0.057 TNS 0.000 ns, hold fast WNS 0.032 TNS 0.000 ns
   cts: done in 680 s
   grt func: setup slow WNS -0.615 TNS -1.494 ns, hold fast WNS -0.802 TNS -58.535 ns
   grt: done in 1346 s                                      (no overflow, 8.58 m)
   route: done in 2784 s                                    (0 violations, 6.46 m)
   route func: setup slow WNS -1.205 TNS -9.002 ns, hold fast WNS -0.373 TNS -25.652 ns
   repair func: setup slow WNS -1.230 TNS -4.017 ns, hold fast WNS -0.037 TNS -0.040 ns
   repair: done in 2563 s
   eco func: setup slow WNS -0.057 TNS -0.074 ns, hold fast WNS -0.117 TNS -0.242 ns
   eco: done in 5057 s
   eco_setup func: setup slow WNS 0.014 TNS 0.000 ns, hold fast WNS 0.050 TNS 0.000 ns
   eco_setup: done in 3252 s
   final: done in 166 s

The pictures ``runs/place_b_7e17d36.png`` and ``runs/final_b_7e17d36.png`` are the placed and final databases. The clock report on the final database failed
three leads, and ``signoff run --only timing,antenna`` (``build/signoff/b_s21_timing``) passed 7 of 9 checks:

.. code-block:: text

   FAIL u_fft.u_fft_ram0.u_macro/A_CLK: lead 1.517 ns outside 0.50 to 0.90
   FAIL u_table_ram0.u_macro/A_CLK: lead 1.263 ns outside 0.50 to 0.90
   FAIL u_table_ram1.u_macro/A_CLK: lead 0.931 ns outside 0.50 to 0.90
   FAIL  clocks       14 of 16 items passed
     fail port_skew/func/slow_1p08V_125C/clk_core: 0.98512 ns (at most 0.5), u_capture_ram0.rdata[41]$_DFF_P_/CLK
       at 4.063, mean 3.078; 3 of 64 port registers over
   FAIL  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_table_ram0.u_macro/A_DIN[10] 1.177 ns (at most 0.5952),
       u_fft.u_fft_ram0.write_data_pin[13]$_DFF_P_/D 2.75 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table_ram0.data_pin[51]$_DFF_P_/Q 610.4 fF
   PASS  slack        36 of 36 items passed             (setup +0.014 ns, hold +0.050 ns)

The ECO stage had moved FFT memory 0 and table memory 0 for expected leads of 0.861 and 0.692 ns. The port skew
miss is the one of revision B's layout of the RTL of commit 1aa0e2d (1.060 ns at the same registers). A probe of the
final database traced the capture memory 0 read registers to leaves at 4.05 to 4.32 ns (slow corner, the clock
report's arrival), below ``clknet_3_6_1_clk_core_regs`` and ``clknet_3_7_1_clk_core_regs``, on the east end of the
register tree, where the mean of the 64 port registers is 3.078 ns.

Revision B's sign-off ECO stage (``flow/tpscan_b/eco_fix_edits.tcl``) takes these edits:

* FFT memory 0 keeps its tap and takes a ``sg13g2_dlygate4sd3_1`` and a ``sg13g2_buf_1`` ahead of its hang. Every
  other net of its tree that would suit stands 650 um or more away, and the one that would, also clocks FFT memory 1
  (lead 0.528 ns).
* Table memory 0 moves to ``clknet_3_4_1_clk_core_regs`` (2.568 ns at its driver, 373 um away), and table memory 1
  takes a ``sg13g2_buf_1`` ahead of its hang.
* The end of scan chain 3 (``u_capture_ram0.rdata[41]``) and its start (``u_core_reset.stage1``) move their clock
  pins to the upper tree nets ``clknet_3_7_1_clk_core_regs`` and ``clknet_3_6_1_clk_core_regs``, since no leaf within
  800 um arrives before 3.55 ns. The synchronizer's second stage takes a delay cell at both inputs from the first,
  whose fast hold slack (0.16 ns) the earlier launch would use up.
* The three nets over the slew and capacitance limits take a strong buffer beside their drivers.

Its first run:

.. code-block:: text

   eco_fix func: setup slow WNS 0.013 TNS 0.000 ns, hold fast WNS 0.011 TNS 0.000 ns
   eco_fix: done in 1948 s
   slow func leads: FFT memory 0 0.771, table memory 0 0.574, table memory 1 0.848 ns
   FAIL u_capture_ram0.u_macro/A_CLK: lead 0.970 ns outside 0.50 to 0.90
   FAIL u_capture_ram1.u_macro/A_CLK: lead 0.966 ns outside 0.50 to 0.90

and ``signoff run --only timing,antenna`` on it (``build/signoff/b_s21_timing2``) passed 8 of 9 checks, electrical
and slack (+0.013 / +0.011 ns) among them:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/slow_1p08V_125C/clk_core: 0.54134 ns (at most 0.5),
       u_power.u_avg_ram0.write_data_pin[6]$_DFF_P_/CLK at 3.62, mean 3.078; 1 of 64 port registers over
     fail slew/func/typ_1p20V_25C: 261.47 ps (at most 150), u_capture_ram0.rdata[41]$_DFF_P_/CLK; 1 of 13068 pins over

Port skew fell from 0.985 to 0.541 ns, and the one register over is the start of scan chain 1, which the probe had
put at 3.823 ns (clock report's arrival) on ``clknet_leaf_83_clk_fft``. The moved chain end now hangs from a 534 um
wire, whose slew at its clock pin is over the limit at the typical corner, and the capture memories 0 and 1 read
later leads, since the registers they are judged against moved later with the new load on
``clknet_3_7_1_clk_core_regs``. The next edits would be a clock buffer halfway along that wire in place of the long
hang, a tap for chain 1's first register on an earlier net of the FFT tree, and a buffer ahead of the two capture
hangs. They were not written or run.

``make compare-pins`` on the two final DEFs passed (163 pins, 0 differences).

Sign-off
--------

Revision A's whole run (``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r17 -j 4 --record``) was
started on the final database of the sign-off ECO stage's second run, beside revision B's sign-off ECO stage and
CI, and took 6,585 s (excerpt ``runs/excerpts/signoff_a_r17.txt``):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 5112 s
   PASS  gatesim      24 of 24 items passed, 5287 s
   PASS  mutants      2 of 2 items passed, 5952 s
   FAIL  rtl          7 of 8 items passed, 6337 s
           fail pending/*: nothing fails under the pending row tpscan_a:rtl: remove the row
           note: behind [[retimed]], and never changed in the random cycles: ... and 261 more
           note: not a full proof: 1303 of 43114 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 6585 s
   figures: ... power_mw=71.498 period_ns=8.695 setup_slack_ns=0.039005 hold_slack_ns=0.01075 ...
   SIGNOFF FAIL tpscan_a (not signed off): 28 passed; failed: rtl

The RTL match itself passed with the present ``[[retimed]]`` list; the check failed its pending item, because the
row that had kept the match open on earlier layouts no longer covered a failure. The row is removed. Run alone without
the row (``signoff run signoff/tpscan_a.toml --only rtl --out build/signoff/a_s21_rtl``), the check passed (7 of 7 items, 864 s).
No whole run has been made since, so revision A is not signed off. Revision B has no whole run: its sign-off ECO
stage still leaves the misses above, so its netlist's equivalence to revision A's (a check of its whole run) was not
run either.

CI (``.ci/run`` on a clean clone of commit c1d2ae7, empty HOME, seven cores beside revision A's whole run and
revision B's flow) passed 9 of 9 steps in about 2,600 s.
