Revision B: sign-off ECO and whole sign-off run
===============================================

The timing-only sign-off run on revision B's final database of the setup ECO stage (record "Revision B: repair, ECO
and setup ECO", run ``tpscan_b_setup_timing``) passed slack and missed port skew, one register's clock slew, slew at
table memory 0's data inputs and capacitance on two buffers. This record gives the cause of each, read on that
database, the sign-off ECO stage that commit a3452d0 adds to revision B's flow, and the whole ``signoff`` run on the
result. The databases are in ``build/`` (not committed). Revision A's flow and stage keys are unchanged through this
record.

Causes, read on the setup ECO stage's final database
----------------------------------------------------

Scratch OpenROAD sessions (not committed) read ``build/tpscan_b/final.odb`` with its extracted parasitics, one
corner a session, and the timing-only run's reports (``build/signoff/tpscan_b_setup_timing/timing/*/*/sta.tsv``,
whose ``sink`` rows give each register's clock arrival):

- Slew at table memory 0's data inputs: ``A_DIN[14]``, ``[12]``, ``[11]``, ``[9]`` and ``[5]`` (1.19, 1.02, 0.97,
  1.01 and 0.83 ns at the slow corner) are each driven by a wire buffer of the smallest size, ``wire52650`` to
  ``wire52656`` (``sg13g2_buf_1``), on nets 217 um tall with two or three loads. They are not in the ECO stage's
  netlist and are in the setup ECO stage's, so that stage's repair inserted them. Hold slack at those inputs is
  above 1.19 ns at every corner, so a stronger driver costs no hold.
- Capacitance: ``fanout52680`` and ``fanout52683`` are ``sg13g2_buf_1`` (Liberty's limit 300 fF) on nets of 65 by
  982 um and 209 by 990 um with five and eight loads, also inserted by the setup ECO stage's repair. The worst hold
  slack among their loads is 0.27 ns at the typical corner.
- Port skew: sign-off's mean is that of all 12,120 register clock pins of ``clk_core`` (2.966 ns). The ten port
  registers over the limit are ``u_core_reset.stage1`` and ``stage2`` (3.578 ns; the only loads of
  ``clknet_leaf_142_clk_core_regs``) and eight of ``u_intake``'s sample registers on
  ``clknet_leaf_263_clk_core_regs`` and ``clknet_leaf_264_clk_core_regs`` (3.487 to 3.502 ns), at the south-east
  corner. All three leaves hang below ``clknet_2_3_1_clk_core_regs``, whose ``buf_8`` driver spends 0.45 ns on six
  loads over 294 by 861 um (four of them the capture memories' clock hangs that the ECO stage put there), and then
  below chains of ``buf_8`` tree buffers with one to five loads each, 0.16 to 0.29 ns a level. A neighbouring branch
  in the same corner reaches its registers at about 2.7 ns.
- Clock slew at ``u_demod.u_gardner.rd_addr[4]`` (226 ps at the typical corner, 276 ps at the slow corner): the
  register hangs directly on the level-7 tree net ``clknet_7_74_0_clk_demod`` (``buf_16``, six loads over 779 by 294
  um), 640 um from the driver; the leaf buffers nearest it are 76 um away.

Trial of the resizes
--------------------

A resize changes no net, so the extracted parasitics stay valid: six scratch sessions (slow, typical and fast, each
in both modes, ``replace_cell`` in steps, each step added to the ones before) read:

.. code-block:: text

   step (cumulative)                                  slow setup  fast hold  port skew, slow func
   none                                               0.270       0.044      0.640 ns, 10 over
   data drivers (7 wire + 2 fanout buffers to buf_4)  0.270       0.044      0.640; A_DIN[14] 1.189 -> 0.336 ns
   clkbuf_2_3_1 to buf_16                             0.270       0.044      0.514, 2 over
   clkbuf_3_6_0 to buf_16                             0.270       0.042      0.483
   leaf buffers 142, 263, 264 to buf_16               0.270       0.042      0.491
   7_107_0, 7_100_0, 7_101_0, 5_25_0, 5_26_0          0.252       0.043      0.391
   4_12_0, 4_13_0, 3_6_1                              0.196       0.028      0.316
   2_3_0                                              0.099       0.028      0.218

The session's port skew takes the mean of every register's clock pin and reads 0.640 ns where sign-off read 0.612
ns, so it is the more pessimistic. Larger leaf buffers made it worse (their inputs load the nets above); the last
two steps cost setup and hold for skew already inside the limit.

Sign-off ECO stage (commit a3452d0)
-----------------------------------

``flow/tpscan_b/eco_fix_edits.tcl`` holds the edits in ``flow/eco.tcl``'s commands, each instance checked for its
expected size first, so that a rebuilt upstream stage (which renames buffers) stops the stage instead of editing
other cells:

- the seven wire buffers and two fanout buffers to ``sg13g2_buf_4``;
- ``clkbuf_2_3_1``, ``clkbuf_3_6_0``, ``clkbuf_7_107_0``, ``clkbuf_7_100_0``, ``clkbuf_7_101_0``, ``clkbuf_5_25_0``
  and ``clkbuf_5_26_0`` (``clk_core_regs``) to ``sg13g2_buf_16``;
- a new ``sg13g2_buf_8`` (``eco_unload_0``) at ``u_demod.u_gardner.rd_addr[4]``, driven from
  ``clknet_7_74_0_clk_demod``, taking that register's clock pin. This is a new net, so it could not be tried on
  extracted wires; the register's worst hold slack as an endpoint was 0.302 ns at the fast corner.

The guard was seen to stop on databases the edits were not written for: a scratch session that sources the edits
file with stand-in ``resize`` and ``unload`` commands stops with "wire52650 is sg13g2_buf_4, not sg13g2_buf_1" on
revision B's final database (edits already applied) and "wire52650 is not in the database" on revision A's, and
passes every guard on the setup ECO stage's database.

``flow/tpscan_b/eco_fix.tcl`` then mends antennas, places fill and saves the database as ``eco_fix``, extracts and
times it, with no ``repair_design`` or ``repair_timing``, so nothing changes beyond the edits. ``flow/flow.mk`` runs
both as the ``eco_fix`` stage, only for a block that has the file, and the final stage takes it; revision A has no
such file.

``make BLOCK=tpscan_b eco_fix`` (1,840 s, 8 threads): detailed placement moved the 17 edited cells by at most 23 um;
29 nets were rerouted, the router went from 477 violations to 0 in six iterations, and no antenna net was found. The
flow's report (three corners in one session):

.. code-block:: text

   eco_setup func: setup slow WNS 0.270 TNS 0.000 ns, hold fast WNS 0.044 TNS 0.000 ns
   eco_fix func: setup slow WNS 0.263 TNS 0.000 ns, hold fast WNS 0.013 TNS 0.000 ns

The flow's worst hold path is ``scan_in[2]`` into ``u_power.u_avg_ram0.write_data_pin[23]`` (scan data input) in the
functional mode. ``make BLOCK=tpscan_b final``: 276 s.

On the final database: the scan flush passes (``make BLOCK=tpscan_b scan-flush``, SCAN FLUSH PASS); the pin
comparison against revision A passes (``make compare-pins``: 163 pins, 0 differences); ``make BLOCK=tpscan_b views``
wrote 19 files in ``build/tpscan_b/views`` (commit 599f41b added the pin list and the scan chain order to
the views; ``make views`` and ``make BLOCK=tpscan_b views`` then wrote 21 files for each revision); the clock report (``make BLOCK=tpscan_b clock-report``, excerpt
``runs/excerpts/clock_b_fix_final.txt``) reads eleven SRAM leads between 0.667 and 0.891 ns at the slow corner in
the functional mode and table memory 0 at 1.339 ns, and fails on it (``sram_clock_lead_b``).

Whole sign-off run (run tpscan_b_r4)
------------------------------------

``signoff run signoff/tpscan_b.toml --out build/signoff/tpscan_b_r4 -j 6 --record`` on the committed tree of
a3452d0, whose pending list no longer holds the rows ``tpscan_b:electrical`` and ``tpscan_b:clocks``. It ended
**SIGNOFF PASS** after 10,533 s (excerpt ``runs/excerpts/signoff_b_r4.txt``): 30 checks passed, 4 not applicable
(rebuilt, levels, faults, and record, whose figures this run wrote into ``runs/signoff.csv``). Revision B is signed
off on this database. From ``build/signoff/tpscan_b_r4/report.json``:

.. code-block:: text

   slack       setup +0.287 ns (slow), hold +0.218 / +0.108 / +0.047 ns (slow, typical, fast), both modes
   electrical  0 pins over; worst slew u_capture_ram2.u_macro/A_DIN[36] 0.4945 ns (at most 0.5952, slow);
               worst capacitance u_band_ram1.u_macro/A_DOUT[63] 57.79 fF (at most 64)
   clocks      port skew 0.479 ns (at most 0.5, slow, func), worst u_fft.u_fft_ram0.rd_data[26] at 3.438 ns against
               a mean of 2.959 ns; clock slew 138.1 ps (at most 150, typical) on u_capture_ram3.addr_pin[7]
   power, ir   69.17 mW with the bench's activity; static drop 1.435 mV (0.12%)
   drc         862 KLayout rules, 0 violations; the check ended 10,533 s into the run
   layout      utilisation 57.5% of the core with tree, repair, ECO and hold buffers; 0 router violations

The port skew passes with 21 ps to spare, and its worst register is now an FFT memory's read register that the
trial's session did not count as a port register (it took the registers that ports reach through buffers alone);
the sessions' 0.391 ns was for that narrower set.

SRAM clock leads: experiments for the next ECO
----------------------------------------------

Two scratch experiments (edits and sessions in ``build/scratch/``, not committed) looked for edits that bring the
leads outside the window into it, each applied with ``flow/eco.tcl`` to a copy of a database, rerouted (0 router
violations), extracted with ``flow/extract.tcl`` and timed one corner a session in the functional mode. The new cell
was then tried at other sizes with ``replace_cell``, which changes no net.

- Revision B, table memory 0 (lead 1.339 ns at the slow corner on the sign-off ECO stage's database). No tree net
  near the memory arrives between 1.76 and 2.44 ns at the slow corner, so a later tap would mean a long wire. A
  ``sg13g2_dlygate4sd3_1`` ahead of its hang buffer (``unload clknet_1_0_1_clk_core_regs sg13g2_dlygate4sd3_1
  u_table_ram0.u_macro_clock_buffer/A``) gives a lead of 0.689 ns (typical 0.429, fast 0.286 ns); as
  ``dlygate4sd2_1`` 1.005 ns and as ``dlygate4sd1_1`` 1.091 ns. On the unedited database the same sessions read setup
  0.263 ns (slow) and hold 0.032, 0.008 and 0.037 ns (slow, typical, fast); with the delay cell setup 0.264 ns and
  hold 0.148, 0.008 and 0.037 ns. The slow corner's worst hold path on the unedited database is the port path
  ``scan_in[2]`` below, whose input delay (the SDC's ``at_mean_arrival``) these sessions place differently from
  sign-off; with the delay cell it no longer is, and that change was not traced.
- Revision A, capture memories 2 and 3 (0.942 and 0.934 ns on its signed-off database). Resizing their hang buffers
  reached 0.914 ns (memory 2, ``buf_8`` to ``buf_4``) and 0.880 or 0.723 ns (memory 3, ``buf_16`` to ``buf_8`` or
  ``buf_4``, with its clock pin's slew rising to 0.30 or 0.51 ns at the slow corner). A ``sg13g2_dlygate4sd1_1``
  ahead of each hang buffer gave 0.688 and 0.623 ns but hold -0.027 ns at the fast corner and -0.014 ns at the
  typical one; as ``sg13g2_buf_1`` it gives 0.801 and 0.737 ns with the sessions' worst hold unchanged from the
  unedited database (0.012 ns fast, 0.034 ns typical) and setup 0.275 ns.

The sessions read hold differently from sign-off on the ports' paths: the worst hold path of a session on revision
B's final database is ``scan_in[2]`` into ``u_power.u_avg_ram0.write_data_pin[23]`` at 0.008 ns (typical), which the
whole run below reads at 0.165 ns. These sessions, like the flow's (``read_mode`` before ``read_routed_spef`` in
``flow/repair.tcl``, ``flow/eco_measure.tcl``, ``flow/tpscan_b/eco_setup.tcl`` and the stage reports), read the SDC
before the extracted parasitics, so ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``) sets the ports' budgets from
arrivals without the extracted wires. The same session on the same database with the SPEF read first and the SDC after it reads:

.. code-block:: text

   corner  SDC before SPEF (flow)     SDC after SPEF            sign-off run tpscan_b_r4
   slow    setup 0.263, hold 0.032    setup 0.263, hold 0.204   setup 0.287, hold 0.218
   typ     setup 3.382, hold 0.008    setup 3.297, hold 0.097   hold 0.108 (u_power.u_avg_ram0 B_DIN[0])
   fast    setup 3.726, hold 0.037    setup 3.859, hold 0.037   hold 0.047

With the SDC read after the SPEF, the typical corner's worst hold path is the one sign-off names
(``u_power.u_avg_ram0.write_data_pin[0]`` into the memory's ``B_DIN[0]``), and every figure lies within 0.024 ns of
sign-off's, on the pessimistic side. This is the likeliest cause of the flow's and sign-off's different figures noted
in the record "Revision B: repair, ECO and setup ECO". The flow is not changed here: the order is in the stage
library and the repair, so changing it reruns every stage of both revisions from the repair on, and revision A's
signed-off database with them. On revision A's signed-off database a session with the SDC first reads -0.006 ns hold
at the slow corner (``u_fft.u_fft_ram1.write_data_pin[7]`` into the FFT memory) where sign-off read +0.029 ns, and
reads the same with the SPEF first. Read side by side (the session's ``report_checks -to`` against sign-off's
``hold.rpt`` of run tpscan_a_r7), the path has the same cells: the session's launching clock arrives at 2.88 ns
against sign-off's 2.909, its data at 3.51 against 3.553, its capturing clock at 2.74 against 2.718, with a
reconvergence credit of 0.19 against 0.157 ns and the same hold time of the memory (0.913 ns). The cell delays along
both clock branches differ by a few percent, which points at the parasitics or their annotation rather than at the
constraints; it was not traced further.

Neither edit is in the flow: each changes a final
database that a whole run has judged, and each needs a whole run of its own (about four hours).

Open after this record
----------------------

- SRAM clock leads outside the window: revision B's table memory 0 (1.339 ns) and revision A's capture memories 2
  and 3 (0.942 and 0.934 ns). The experiments above give an edit for each; each needs a new final database and a
  whole sign-off run of its revision.
- The flow's sessions read the SDC before the extracted parasitics (above); the order is shared by every stage from
  the repair on and by both revisions.
- The setup ECO stage's repair inserted the smallest buffers on long nets (``wire52650`` to ``wire52656``,
  ``fanout52680``, ``fanout52683``); its margins did not keep them within the limits on the routed wires, and the
  sign-off ECO stage mended these by name.
