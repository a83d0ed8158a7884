Hand-off views and the kit's Liberty
====================================

Both revisions were signed off on the databases of record "SRAM clock leads: sign-off ECO on both revisions". This
record follows four questions left open there or found while answering them: the port budgets in the hand-off SDC,
a Liberty mismatch between the flow and sign-off, a stricter antenna check, and where the placement stage spends
its time. The databases and probe folders are in ``build/`` (not committed).

Port budgets in the hand-off views
----------------------------------

``at_mean_arrival`` (``/opt/signoff/sdc.tcl``) names as reference the register whose clock arrival lies nearest the
mean, and the SDC that ``make views`` writes keeps that register as ``-reference_pin``. ``flow/views.tcl`` read the
mode before the extracted parasitics, so the choice was made on arrivals without wires. We timed both orders on each
final database, one corner a session, with the SPEF that the views extract (scratch script, not committed), and
read the arrival of the chosen register against the mean at the slow corner:

.. code-block:: text

   revision  clock     SDC before SPEF (old views)           SPEF before SDC
   A         clk_core  u_sequencer.param_rate[3]  -0.137 ns  u_capture.step[14]        -0.00001 ns
   A         clk_fab   u_host.u_registers.cmd_req -0.031 ns  acc_rdata_held[26]        -0.0013 ns
   B         clk_core  u_capture_ram2.data_pin[5] +0.328 ns  u_fft.frame_total[1]      -0.00000 ns
   B         clk_fab   avg_log2[1]                +0.0002 ns acc_wdata[20]             +0.0001 ns

Sign-off's own choice for clk_core lay within 0.5 ps of the mean (``u_sequencer.fd_span_first[2]`` on revision A,
``u_finder.right_pending`` on revision B). On revision B the old order moved the channelizer ports' budgets by a
third of a nanosecond: the worst sample input setup slack read 1.963 ns against 2.301 ns, and tune output 2.961
against 2.623 ns.

``flow/views.tcl`` (commit 2fdf7bc) now extracts and reads the SPEF, reads the mode, and reads the SPEF again so
that the mode's port loads are timed. The driving cells stay held back while the mode is read, as before, so that
the timing model does not count the clock port's driver. ``make views`` and ``make BLOCK=tpscan_b views`` wrote 21
files each. The new slow-corner references are ``u_capture.u_resampler.mu[2]`` (revision A, 0.4 ps before the
mean with the driving cells applied) and ``u_fft.gen_twiddle[0]`` (revision B, 7.5 ps before it). The difference
from the choice with driving cells comes from holding them back; it was not traced further. The flow's stage sessions keep the old order (see "Open after this record").

Two Liberty releases
--------------------

The flow reads the kit's standard-cell Liberty (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision
0.1.4). Without ``[[corner]]`` entries, sign-off read the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The delay tables agree to 0.5%. The differences are in
the pin capacitances, where 0.1.4 gives 193 of the 206 ranges a distinct minimum and maximum and 0.1.3 none, in
the setup and hold tables of the flops (up to 12%) and in the power tables (up to 22%). OpenSTA takes the low end of a range
for early paths and the high end for late ones.

A session on revision A's final database with the kit's Liberty read hold -0.006 ns at the slow corner on FFT memory
1's data input (``u_fft.u_fft_ram1.write_data_pin[7]`` into ``B_DIN[7]``), where sign-off run tpscan_a_r9 read +0.029
ns. Path by path, the launch clock arrived 32 ps earlier, the capture clock 25 ps later, and the clock-to-output
was 7 ps shorter. This explains the session hold of -0.006 ns on revision A noted while the earlier records were
written; other differences between the flow's and sign-off's figures were not traced to it one by one.

Timing-only sign-off runs with the kit's Liberty named under ``[[corner]]`` (``signoff run ... --only timing`` on
copies of the configurations, ``build/signoff/probe_lib_a`` and ``probe_lib_b``):

.. code-block:: text

   revision  setup   hold slow / typ / fast    clock slew  port skew  result
   A         +0.275  -0.006 / +0.034 / +0.012  144.0 ps    0.269 ns   slack FAIL: 2 endpoints, slow, both modes
   B         +0.263  +0.203 / +0.097 / +0.034  138.8 ps    0.481 ns   8 of 8 timing checks pass

   platform Liberty (tpscan_a_r9, tpscan_b_r5): A +0.296, +0.029 / +0.061 / +0.023, 143.4 ps, 0.269 ns;
                                                B +0.288, +0.212 / +0.108 / +0.044, 138.1 ps, 0.480 ns

Both sign-off configurations now name the kit's Liberty for the three corners (commit 164bfb1), so that sign-off
judges the library that the flow implements against. Revision A's sign-off ECO stage gives the seven endpoints
under 0.035 ns an ``sg13g2_dlygate4sd1_1`` next to the pin: FFT memory 1's ``B_DIN[6]``, ``[7]`` and ``[15]``,
capture memory 2's ``A_DIN[37]``, ``[49]`` and ``[54]``, and ``u_power.power1_4[14]``. Each has at least 4.2 ns of
setup slack.

Antennas counted layer by layer
-------------------------------

'signoff help closing' gives a copy of the kit's antenna deck that counts a diode or driver only once the layers
processed so far join it. We ran it on both final GDS files (``klayout -b -r``, single-threaded, 66 minutes for
revision A and 55 for B). It found nothing in the standard cells' own nets. Every gate it flags lies inside an SRAM,
on a net from one of its input pins, with our route attached:

.. code-block:: text

   revision  net (SRAM pin)                         ratio   dominant layer
   A         FFT memory 0 A_ADDR[4]                 237.7   Metal2 (a 160 um route into the pin)
   A         power memory 1 A_REN and A_MEN        209.5   Metal3
   A         power memory 0 B_WEN and B_MEN        204.6   Metal3
   A         FFT memory 0 B_DIN[24]                 200.6   Metal4
   A         FFT memory 0 B_DIN[29]                 200.2   Metal4
   B         FFT memory 0, near x 1439 um           201.2   Metal2
   B         table memory 0, near x 1262 um         201.7   Metal3

The limit is 200. The same guidance lets a ratio up to 220 stand, so revision A's A_ADDR[4] is the one real miss.
``check_antennas`` and the kit's deck pass all of them because both count the driver, which these routes reach only
on a higher layer. The SRAM LEF gives the pin's gate area (0.201 um2) correctly. Revision A's sign-off ECO stage
(commit c3ce36e) gives each of its five nets an ``sg13g2_antennanp`` next to the pin and routes the net again.
Revision B's two nets, at 201, were left as they are.

The same deck on revision A's new final GDS (commit c3ce36e, 71 minutes) no longer flags any of the five SRAM
nets. It flags one gate: the input of a new delay cell (``eco_unload_448``, on capture memory 2's ``data_pin`` net)
at 202.7, within the 220 that may stand.

Where the placement stage spends its time
-----------------------------------------

CI takes about 50 minutes, of which revision A's placement stage took 2,401 s. A copy of ``flow/place.tcl`` with a
time stamp before each command (scratch, four threads, as the stage) took 3,044 s:

.. code-block:: text

   global_placement -timing_driven        2,405 s
     Nesterov to overflow 0.63               150 s
     first timing-driven round             1,925 s  repair_design 106 s, 180 s to its next line, and a
                                                    buffering pass over 109,427 pins (1,640 s)
     Nesterov to overflow 0.19                76 s
     second round and the last iterations    254 s
   stitch_scan_chains                        152 s
   global_connect                            158 s
   repair_design, repair_timing (twice),
   estimate_parasitics (three times)         285 s
   detailed placement and the rest            48 s

The buffering pass of the first timing-driven round is 54% of the stage. The placer's overflow list
(``-timing_driven_net_reweight_overflow``) decides when those rounds run. Changing it changes the placement and
rebuilds both revisions, so it was not tried here.

The same run answers why the first legalisation moves cells by up to 217 um. Of the 49 cells that moved more than
50 um, 42 were added during or after global placement (port buffers ``input*`` and ``output*`` at north-edge pins,
and the repairs' ``place*`` and ``wire*`` buffers), placed at a pin or over a macro and legalised to the
nearest free row. The other seven are netlist cells that global placement left over a macro, such as ``_178578_``
(an inverter at x 489 um inside power memory 1, moved 217 um to its edge).

Names that the SPEF reader cannot resolve
-----------------------------------------

The ECO sessions (``flow/eco.tcl`` and the repair after it, ``flow/eco_fix.tcl``) read back their own SPEF with
over 1,000 ``STA-1652`` warnings (the message limit), all on pins of ``eco_drive_*`` and ``eco_unload_*`` cells, whose
output nets carry the cell's own name. Those nets are timed there without their wires. The final stage renames such
nets apart (``flow/final.tcl``), so sign-off, the clock report and the views read every net; the repair stage's
session has no such warning. Naming the new nets apart in ``flow/eco.tcl`` changes the ECO stage and every stage
after it in both revisions, so it was not done here.

Revision A's sign-off ECO stage
-------------------------------

``make eco_fix final`` (flow of commit c3ce36e, eight threads) rebuilt the stage from the ECO stage's database with
the two SRAM clock hangs, the seven delay cells and the five diodes. A first start was ended by hand once the diode
edits had been written, and the stage ran again with all of them (2,349 s, final 383 s):

.. code-block:: text

   eco func:     setup slow WNS 0.275 TNS 0.000 ns, hold fast WNS 0.012 TNS 0.000 ns
   eco_fix func: setup slow WNS 0.269 TNS 0.000 ns, hold fast WNS 0.022 TNS 0.000 ns
   detailed placement moved cells by at most 15.4 um; 14 nets rerouted; router 94, 94, 2 violations, then 0
   check_antennas: 0 net and 0 pin violations

``make clock-report`` on the new final database passes: all twelve leads lie between 0.602 and 0.898 ns at the slow
corner (excerpt ``runs/excerpts/clock_a_hold_eco_final.txt``), table memory 0 still at 0.898 ns. ``make views``
wrote 21 files, ``make scan-flush`` passes (SCAN FLUSH PASS, all eight chains) and ``make compare-pins`` passes
(163 pins, 0 differences).

Whole sign-off runs with the kit's Liberty
------------------------------------------

- Revision B's sixth run, ``signoff run signoff/tpscan_b.toml --out build/signoff/tpscan_b_r6 -j 6 --record`` on
  the tree of commit 164bfb1, ended **SIGNOFF PASS** after 14,047 s (excerpt ``runs/excerpts/signoff_b_r6.txt``):
  30 checks passed, 4 not applicable. Its frozen check compared it with revision A's final database of the flow
  of commit 6e1b7a8, since it ran before revision A's new final stage had ended. ``signoff run
  signoff/tpscan_b.toml --only frozen`` against the new one (``build/signoff/tpscan_b_frozen_r11``) passes: 2 of 2
  items, logic and pins kept.

  .. code-block:: text

     slack       setup +0.263 ns (slow), hold +0.203 / +0.097 / +0.034 ns (slow, typical, fast), both modes
     clocks      port skew 0.481 ns (at most 0.5); clock slew 138.8 ps (at most 150, typical)
     power, ir   70.01 mW with the bench's activity (69.18 with the platform's Liberty); static drop 1.444 mV (0.12%)
     drc         862 KLayout rules, 0 violations
     layout      utilisation 57.5%

- Revision A's tenth run (``build/signoff/tpscan_a_r10``, -j 4, in a memory cgroup of 24, later 26 GB, with its OOM
  score raised) was started once revision B's run had only its DRC decks and RTL match left. About 65 minutes in,
  with both runs' DRC decks going, the machine's out-of-memory killer ended its sign-off process (``Killed process
  22978 (python3) ... oom_score_adj:1000``), and its three orphaned decks were ended by their ids. The 20 checks that
  had ended had passed, among them slack with the kit's Liberty:

  .. code-block:: text

     setup +0.269 ns (slow); hold +0.022 / +0.041 / +0.034 ns (slow, typical, fast), both modes
     worst hold: FFT memory 1's B_DIN[11] (slow, typical) and B_DIN[28] (fast)

  The seven endpoints that the delay cells took moved out of the list; FFT memory 1's other data inputs are now the
  worst, 22 ps inside the limit.
- Revision A's eleventh run (``build/signoff/tpscan_a_r11``, -j 4) was started as soon as the tenth had been cleared
  up, beside revision B's last DRC deck, and later had CI, the antenna deck and revision B's frozen check beside it.
  Every check that had ended by 09:30 passed except the RTL match (slack as in the tenth run):

  .. code-block:: text

     FAIL  rtl          5 of 6 items passed, 10747 s
             fail registers: 1364 of 12317 registers' next states differ from the RTL: u_band_ram0.data_pin[14], ...
             note: 328 registers of the RTL have no partner: fd_wr_data[56], fd_wr_data[57], u_stitch.level_9[15], ...
             note: 15 registers of the final netlist have no partner: u_finder.state[0], u_finder.state[10], ...

  The netlist's ``u_finder.state`` is the one-hot recoding that synthesis made of the RTL's four-bit state, which
  the earlier runs paired. The same check alone on the same database and configuration
  (``signoff run signoff/tpscan_a.toml --only rtl --out build/signoff/tpscan_a_rtl_r11``) passed 7 of 7 items in
  1,193 s, with the usual 37 registers only in the RTL. The run's equivalence check to the synthesised netlist
  passed, and revision B passes the RTL match on the same netlist. Nothing in the sign-off ECO touches a register.
  The item stands in ``signoff/pending`` as ``tpscan_a:rtl`` with a 'tool:' reason; the cause inside the command
  was not found. The run ended **SIGNOFF FAIL** on that check alone after 14,690 s: 28 checks passed, DRC
  included (862 rules, 0 violations), 5 not applicable (excerpt ``runs/excerpts/signoff_a_r11.txt``).

Open after this record
----------------------

- Revision A is not signed off on the present flow: a whole run with the RTL match passing is still to come, and
  ``signoff/pending`` holds ``tpscan_a:rtl``. Two whole runs still do not fit side by side in 47 GB, even with the
  second in a memory cgroup.
- The flow's stage sessions read the SDC before the extracted parasitics, and the ECO sessions time their new
  buffers' nets without wires. Both fixes rebuild both revisions from the repair or ECO stage.
- Revision B's two SRAM nets at 201 and revision A's delay cell input at 202.7 in the layer-by-layer antenna deck.
- The placement stage's first timing-driven round (1,925 s) keeps CI near 55 minutes.
