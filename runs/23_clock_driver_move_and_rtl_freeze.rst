Clock driver moves and the RTL freeze of the estimation mends
=============================================================

What was run: revision A's sign-off ECO stage with the clock driver move on the layout of the RTL of commit 42661b4
(``make BLOCK=tpscan_a final clock-report`` at commit 68d2fef, three cores) and ``signoff run --only
timing,antenna`` on its final database; the ECO measurement alone, with the new move rule, on that layout's
repaired database; the model studies of the merged estimation mends with and without a gate on the carrier loop's
frequency aid; the unit tests, the model self-test, the function checks, the synthesis, the size check, the
outline script and the four-state simulation of the frozen RTL; and both revisions' flows from their floorplans.

Revision A of commit 42661b4: clock slew
----------------------------------------

The whole run ``tpscan_a_r14`` had failed on 200.6 ps of register clock slew at the typical corner, on the far loads
of ``clknet_7_113_0_clk_core_regs``, whose ``sg13g2_buf_16`` stood above capture memory 3 and its loads below it.
The sign-off ECO edits of commit 68d2fef move that driver to the centre of its loads and give the far loads of two
other nets a buffer of their own. The rebuilt stage and its timing-only run:

.. code-block:: text

   eco_fix func: setup slow WNS 0.161 TNS 0.000 ns, hold fast WNS 0.033 TNS 0.000 ns
   eco_fix: done in 2782 s
   CLOCK REPORT PASS
   PASS  clocks     slew/func/typ_1p20V_25C: 128.07 ps (at most 150), u_band_ram0.data_pin[62]$_DFF_P_/CLK; 0 of 12951 pins over
   PASS  slack, electrical, antenna, corners, parasitics, exceptions, constrained, sdc
   fail pending/*: nothing fails under the pending row tpscan_a:clocks: remove the row

No whole run was made on this database, since the RTL changes below replace it. The edits stay outside the flow in
``eco/tpscan_a_eco_fix_edits_68d2fef.tcl``.

The ECO stage's measurement now writes the same move for every tree buffer, other than an SRAM's hang buffer, that
drives a register clock pin over its target and stands more than 200 um (``clock_move_reach``, the tree's buffer
spacing) from the centre of its loads. Run alone on the repaired database of that layout it named four drivers,
three of them those that sign-off had flagged:

.. code-block:: text

   clkbuf_6_21_0_clk_capture      sg13g2_buf_8   0.140 ns  moved 256 um to its loads' centre
   clkbuf_7_102_0_clk_core_regs   sg13g2_buf_8   0.178 ns  moved 213 um to its loads' centre
   clkbuf_7_113_0_clk_core_regs   sg13g2_buf_8   0.252 ns  moved 416 um to its loads' centre
   clkbuf_7_32_0_clk_fft          sg13g2_buf_8   0.191 ns  moved 582 um to its loads' centre

Each is also made one size larger, as before. A first form with a reach of 150 um that also moved hang buffers
named nine drivers, five of them SRAM hang buffers whose move would shift the SRAM clock leads, so hang buffers are
left where the lead measurement put them. The rule has not yet run in a full ECO stage.

Merged estimation mends
-----------------------

The finder, refinement, timing-loop and carrier-loop mends were made apart (run records "Finder plateau, width and
centre windows", "8PSK refined centre from four x^8 blocks", "Timing loop with a narrow integral after pull-in" and
"Carrier loop frequency aid") and then merged. The model tables of the timing and carrier loops were each made
without the other's change, so both were run again on the merged model. The rate table
(``tests/model/rate_table.py``, 1,920 halves with a rate error) read 86 misses, against 43 with the timing change
alone and 94 before either. The extra misses were 8PSK at Es/N0 14 dB and 12 dB input SNR, where the aid's
rotation wraps on noise and its kicks make the loop slip.

The aid now drops a rotation whose magnitude reaches a set fraction of half a sector. A scratch copy of the model
compared fractions on the 8PSK columns of the two lowest rows (480 halves) and on the offset table
(``tests/model/carrier_table.py --seeds 8``):

.. code-block:: text

   gate                       8PSK rate misses (of 480)   8PSK 0.2 / 0.35 at -1.7%, locked and within 0.5 dB (of 32)
   none                       60                          28 24 / 30 28
   7/8 of half a sector       31                          27 25 / 29 29
   6/8                        26                          27 24 / 30 30
   5/8                        21                          25 21 / 26 25
   4/8                        21                          23 17 / 24 21
   2/8                        11                          15  6 / 17  2
   aid off after 464 symbols  44                          not run
   gain 2^-9 after 464        36                          not run

At 6/8 the existing unit test half ``psk8_slow_esn0_14`` unlocked (11.07 dB), so the gate is at 7/8 (3,584 of 4,096
in 8PSK, 7,168 of 8,192 in QPSK, 19.7 degrees against the 7.2 degrees a symbol of a 2% offset). A new unit test half,
``psk8_slow_wrap`` (8PSK, -4%, Es/N0 14 dB, roll-off 0.2), reads 11.06 dB unlocked on the ungated RTL and model and
fails, and 11.51 dB locked with the gate. The merged model with the gate:

.. code-block:: text

   rate table: 57 of 1920 halves with a rate error read more than 1.5 dB under the same half at the exact rate or unlock
   carrier table, 8PSK roll-off 0.2 at +-1.7% and +-2%: 25 to 28 of 32 lock, 30 at no offset, all unlocked at Es/N0 14 dB
   ceiling script: QPSK 20.37 and 20.91 dB, 8PSK 20.30 and 20.83 dB at roll-offs 0.2 and 0.35

``make unit-tests`` and ``make model-test`` (13 of 13) pass, and so do the function checks (table of runs).

RTL freeze
----------

``make synth`` of the frozen RTL (commit 1aa0e2d) gives 107,167 cells, and ``signoff run --only size`` counts 100,753
of them against 102,000. ``scripts/outline.tcl`` gives revision A 4,451.60 um at 49% and revision B 3,969.46 um at
55%, rounded up to 4,451.6 and 3,969.5 um. ``make xcheck`` on the netlist: XCHECK PASS, 30 STATUS reads, no unknown
control output after reset.

Layouts of the frozen RTL
-------------------------

Both revisions were laid out again from their floorplans on the frozen netlist (``make BLOCK=tpscan_a final
clock-report`` on eight cores, then the same for revision B beside it on seven, under memory limits of 22 and
20 GB). The floorplans are those of the earlier outlines, widened by 11.1 and 9.9 um at the east edge; the pictures
``runs/place_a_freeze.png`` and ``runs/place_b_freeze.png`` show the placements. The stage lines so far:

.. code-block:: text

   revision A
   place func: setup slow WNS 0.057 TNS 0.000 ns, hold fast WNS -0.286 TNS -138.986 ns   (1584 s, HPWL 5.55 m)
   cts func: setup slow WNS 0.053 TNS 0.000 ns, hold fast WNS 0.050 TNS 0.000 ns         (649 s)
   grt func: setup slow WNS -0.311 TNS -2.017 ns, hold fast WNS -0.374 TNS -24.427 ns    (610 s, no overflow, 8.96 m)
   route: done in 2220 s                                                                 (0 violations, 0 antenna, 6.85 m)
   route func: setup slow WNS -0.730 TNS -5.675 ns, hold fast WNS -0.340 TNS -45.342 ns   (extracted, before repair)
   repair func: setup slow WNS -0.641 TNS -29.295 ns, hold fast WNS -0.237 TNS -0.338 ns (2752 s)
   revision B
   place func: setup slow WNS 0.083 TNS 0.000 ns, hold fast WNS -0.293 TNS -127.768 ns   (1712 s, HPWL 5.07 m)
   cts func: setup slow WNS 0.108 TNS 0.000 ns, hold fast WNS -0.015 TNS -0.015 ns       (745 s)
   grt func: setup slow WNS -0.384 TNS -2.708 ns, hold fast WNS -0.854 TNS -50.778 ns    (1092 s, no overflow, 8.46 m)

The ECO stage of revision A was running when this record was written. Its measurement retapped seven SRAM hangs
and moved two clock drivers by the new rule (``clkbuf_7_76_0_clk_fft``, 479 um, and ``clkbuf_7_114__f_clk_core_regs``,
239 um, the latter also split), among 1,508 edits.

Revision A's worst path after global routing is the recovery check of ``u_stitch.words_started[4]`` from the core
reset synchroniser, through a chain of seven ``sg13g2_buf_1`` placement buffers of 0.4 to 0.7 ns each on long
nets. After the routed repair the worst paths are still reset recovery checks from the same synchroniser (-0.64 ns
at ``u_demod.loop_cfg[15]``). The ECO stage's drive pass judges such drivers on the extracted routes; on the
layout of the RTL of commit 42661b4 it took the repair stage's -0.707 ns to +0.167 ns.

The repair stage reads the routed SPEF again for the shift mode after its own edits, so the nets that it has
buffered keep stale parasitics until its closing extraction; its log holds 1,001 STA-1651 warnings (the tool stops
printing them there), as the ECO stage's log of the earlier layout did. The stage's closing figures come from a
fresh extraction.

Not run
-------

Gate simulation and the RTL match on the new netlist, and a whole ``signoff`` run of either revision. The gate
fractions above were compared on one draw each.
