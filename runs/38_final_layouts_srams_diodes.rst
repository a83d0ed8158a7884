Final layouts with the SRAM antenna diodes
==========================================

This record covers revision A's routed repair, ECO, sign-off ECO and final stages of the flow with the SRAM antenna
diodes (record "Antenna diodes at the SRAMs"), on the RTL frozen on commit 7e17d36, with its clock report, the
project's antenna checks and the sign-off runs on its final databases, and revision B's stages as far as they went.
Run on this machine: the stages and checks named below. What was not run is named at the end.

Revision A: routed repair and ECO stages
----------------------------------------

The routed repair stage ran at commit 381506e from the routed stage of commit 02e7330 (eight cores), and the ECO
stage at commit 381506e (``make BLOCK=tpscan_a eco``); both inputs are unchanged since:

.. code-block:: text

   route func: setup slow WNS -0.612 TNS -4.131 ns, hold fast WNS -0.394 TNS -61.633 ns
   repair func: setup slow WNS -0.467 TNS -0.556 ns, hold fast WNS -0.235 TNS -1.339 ns
   repair: done in 5356 s                                 (64 SRAM diodes added, none out of reach)
   eco_edit func: setup slow WNS 0.085 TNS 0.000 ns, hold fast WNS -0.268 TNS -23.052 ns
   eco func: setup slow WNS 0.127 TNS 0.000 ns, hold fast WNS 0.022 TNS 0.000 ns
   eco: done in 6930 s                                    (52 SRAM diodes added by its repair)

The routed repair's worst path is reset recovery again (``u_core_reset.stage2`` to the Gardner loop's registers
through a string of sg13g2_buf_1, -0.467 ns), which the ECO stage's drive-strength edits mend, as on the layout
without the diodes. The ECO stage's measurement wrote 1,470 edits: 9 SRAM hang retaps (expected leads 0.63 to 0.76 ns), 918 resizes,
522 buffers at drivers, 16 unloads, 4 moves of clock drivers and 1 split.

Revision A: the ECO stage's final database
------------------------------------------

A final database built from the ECO stage alone (``make BLOCK=tpscan_a FINAL_FROM=eco final clock-report``, final
305 s) was read three ways before the sign-off ECO edits were written.

The clock report failed four capture memories (slow corner, functional mode; window 0.5 to 0.9 ns):

.. code-block:: text

   u_capture_ram0.u_macro/A_CLK   registers 3.931  sram 2.964  lead 0.968     (ECO stage expected 0.707)
   u_capture_ram1.u_macro/A_CLK   registers 3.923  sram 3.505  lead 0.418     (expected 0.726)
   u_capture_ram2.u_macro/A_CLK   registers 3.765  sram 3.694  lead 0.071     (expected 0.632)
   u_capture_ram3.u_macro/A_CLK   registers 3.771  sram 3.333  lead 0.439     (expected 0.760)

The other eight memories read 0.610 to 0.883 ns. ``scripts/sram_tap_candidates.tcl`` (new; it edits nothing) lists
each hang's delay and the tree nets near its buffer with the lead each would give at the present hang delay. Capture
memory 1's hang buffer stands 413 um from its clock pin and 700 um from its tap's driver (hang delay 0.698 ns), and
capture memories 1 and 3 share one tree net whose driver stands 546 to 863 um away: the ECO stage's estimates, which
take the hang delay as it was on the old tap, missed by 0.26 to 0.56 ns.

The whole sign-off run on that database, in a separate work tree of the same commit with the same lock
(``signoff run signoff/tpscan_a.toml --out build/signoff/a_s24_eco_whole -j 6 --record``), failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         slew, slow corner: u_band_ram0.u_macro/A_DIN[51] 0.9748 ns (at most 0.5952), A_DIN[49] 0.6383,
         u_fft.u_fft_ram1.u_macro/A_ADDR[5] 0.6200, u_capture_ram2.u_macro/A_DIN[3] 0.6020
         capacitance, slow corner: u_fft.u_fft_ram0.u_macro/A_DOUT[28] 65.12 fF (at most 64)
   FAIL  clocks       14 of 16 items passed
         slew, typical corner: 160.93 ps (at most 150) at u_capture.cap_wr_data[22]$_DFF_P_/CLK, 1 of 13068 pins
   PASS  slack        36 of 36 items passed

Each slow SRAM input ends a route of 340 to 660 um. ``make antenna-gds`` on its GDS failed one gate pair, a
standard-cell net, at a ratio of 200.0 against 200 from Metal4 up: input A2 of ``_171027_`` (sg13g2_a21oi_1), at the
end of a route of about 890 um from a sg13g2_buf_4, which OpenROAD's check and repair at a margin of 10% had passed
(items in ``build/tpscan_a/antenna_gds_eco/antenna_items.txt``; 47 minutes).

Revision A: sign-off ECO stage
------------------------------

``flow/tpscan_a/eco_fix_edits.tcl`` is written for this layout from those readings (its header gives each edit's
reason): capture memory 0 gets a sg13g2_buf_1 ahead of its hang; capture memories 1, 2 and 3 move to
``clknet_3_5_0_clk_core_regs``, ``clknet_2_3_1_clk_core_regs`` and ``clknet_3_4_0_clk_core_regs``; the four slow
SRAM inputs get a sg13g2_buf_2 at the pin and FFT memory 0's A_DOUT[28] a sg13g2_buf_4 beside it; the slow register
clock pin gets a sg13g2_buf_8 beside it; ``_171027_/A2`` gets an antenna diode. The edits of the layout without the
diodes move to ``eco/tpscan_a_eco_fix_edits_c1d2ae7.tcl`` and ``eco/tpscan_b_eco_fix_edits_3ce1023.tcl``.

Its first run (commit 09d8617, ``make BLOCK=tpscan_a final clock-report macro-diodes``, eight cores):

.. code-block:: text

   eco_fix: done in 4773 s      (OpenROAD's antenna check found clknet_2_3_1_clk_core_regs at capture memory 2's new
                                hang; one repair round, then 0)
   eco_fix func: setup slow WNS 0.127 TNS 0.000 ns, hold fast WNS -0.100 TNS -0.167 ns
   final: done in 280 s
   CLOCK REPORT PASS            leads 0.571 to 0.898 ns (capture memories 0 to 3: 0.788, 0.864, 0.842, 0.854;
                                table memory 0 0.571, table memory 1 0.898, FFT memory 1 0.882)
   macro diodes: PASS, 4084 pins with a diode within 40.0 um   (farthest 35.9 um, 4,878 antenna cells in all)
   antenna gds: PASS, no item in 31 categories                (make antenna-gds: stricter deck, four threads, 52 minutes)

The capture memories came out 0.05 to 0.21 ns above the estimates, all inside the window; table memory 0 moved from
0.683 to 0.571 ns and table memory 1 from 0.871 to 0.898 ns without an edit of their own, so both stand within
0.08 ns of the window's edges. The picture ``runs/final_a_diodes.png`` is this database.

The whole sign-off run on it (``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r18 -j 8 --record``,
commit 09d8617) fails slack on hold (excerpt ``runs/excerpts/signoff_a_r18.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        30 of 36 items passed
         hold, slow corner: -0.1536 ns, u_band_ram0.data_pin[49]$_DFF_P_/Q to u_band_ram0.u_macro/A_DIN[49];
         3 of 27045 endpoints miss (typical -0.1123 and fast -0.0999 ns, 2 endpoints each), in both modes
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed

LVS, mutants and DRC had not reported when this record was written; the other checks that had reported passed.

The misses are band memory 0's A_DIN[49] (slow -0.154, fast -0.100 ns) and A_DIN[51] (-0.033, -0.067 ns), each now
behind the new sg13g2_buf_2, and at the slow corner only the scan input of ``u_finder.fd_wr_data[51]`` (-0.014 ns).
The SRAM view's hold time grows as the input edge sharpens (1.018 ns at the slow corner behind the buffer), so the
slow edge of the long route had given those pins their margin. OpenROAD's reading of the stage (hold -0.100 ns at
the fast corner) showed the same pins.

The present ``flow/tpscan_a/eco_fix_edits.tcl`` puts a sg13g2_dlygate4sd3_1 at those two SRAM inputs in place of the
buffer, and one at the scan input, as the layout without the diodes had at band memory 0. Its run had not finished
when this record was written.

Revision B
----------

The routed repair stage ran from the routed stage of commit 02e7330 (seven cores), and the ECO stage started:

.. code-block:: text

   route func: setup slow WNS -1.302 TNS -9.671 ns, hold fast WNS -0.316 TNS -26.501 ns
   repair func: setup slow WNS -0.304 TNS -0.906 ns, hold fast WNS -0.051 TNS -0.051 ns
   repair: done in 6161 s                                 (112 SRAM diodes added, none out of reach)
   eco_edit func: setup slow WNS -0.683 TNS -48.491 ns, hold fast WNS -0.876 TNS -261.689 ns

The ECO stage's measurement wrote 1,465 edits (6 SRAM hang retaps, 914 resizes, 524 buffers at drivers, 19 unloads,
1 move, 1 split). Its repair added 302 SRAM diodes in three rounds for the hold buffers it put on SRAM nets, and left
three pins of table memory 1 without a diode within reach (``A_DIN[62]`` 41.8 um, ``A_DIN[63]`` 49.6 um, ``A_BM[63]``
43.8 um), the crowded east end where the global-route stage had needed the reach of 40 um. Its detailed routing of
1,294 rerouted nets was then stopped by the flow's memory limit of 20 GB (the kernel's out-of-memory kill inside the
flow's control group). It was not started again: revision A's sign-off ECO stage and whole sign-off run held the
rest of the machine's memory.

Not run
-------

- Revision A: the present sign-off ECO edits (delay cells at band memory 0's A_DIN[49] and A_DIN[51] and the scan
  input) had not finished when this record was written, so no run below reads them.
- Revision A's whole run on the final database of the earlier ECO stage (``a_s24_eco_whole``) was stopped in its DRC
  once the sign-off ECO stage's final database existed; its other checks are the ones quoted above (rtl passed, 7 of
  7 items, as did lvs, routing, gatesim and mutants).
- Revision B's ECO stage (stopped by the memory limit), setup ECO, sign-off ECO and final stages, its clock report,
  the stricter antenna deck on its GDS, its whole run and the equivalence of its netlist to revision A's; B has no
  sign-off ECO edits for the layout with the diodes.
- ``make views`` and ``make compare-pins`` on the new final databases.
- CI as a whole was not run here on these commits.
