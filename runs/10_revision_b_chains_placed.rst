Revision B with its chains placed
=================================

Revision B's closure rebuild (record "Closure rebuild of both revisions") ended with setup -1.951 ns and hold
-1.512 ns at global route and -1.126 ns setup at sign-off, and its wire was 30% longer than revision A's at global
route although its core is a tenth narrower. That record left the cause open. This record gives the cause, the change
to revision B's flow (commit e69e5d7), revision B's rebuild from its floorplan with it, and revision A's seventh
sign-off run on the unchanged final database of commit 93012bd. The databases are in ``build/`` (not committed).

Cause
-----

Revision B keeps revision A's chains (review item DR8): its flow placed the flops with their scan inputs open and then
stitched them in the order that revision A's placement gave, whatever their new places. ``scripts/scan_length.tcl``
sums the straight distance from each scan flop's SCD pin to the pin that drives it:

.. code-block:: text

   revision A, placed database of commit 1356a58:
   scan_length: 12422 scan flops, 0.391 m of scan data wire, mean 31.5 um, longest 2017 um
   revision B, placed database of commit 1356a58:
   scan_length: 12422 scan flops, 2.530 m of scan data wire, mean 203.7 um, longest 2255 um

The 2.14 m more hang on the flops' Q nets, which also carry the functional loads. The earlier probes of revision B,
which stitched nothing, read 4.0 to 4.3 m of legalised HPWL; the flow's placement read 6.50 m (revision A 5.29 m). The long Q nets explain both the long functional paths that
global routing showed (a 2.29 ns ``buf_16`` stage on a long wire) and the crowding that took global routing 39 extra
iterations.

Change
------

Commit e69e5d7. Revision B's setup (``flow/tpscan_b/setup.tcl``) now joins the SCD pins in revision A's order at
the floorplan stage, right after the flops are replaced, so that global placement sees each flop's neighbours in the
chain (``stitch_scan_data_in_order`` in ``flow/lib/scan_order.tcl``). The scan enables are still joined after global
placement, as in revision A, so that the 12,422 loads of ``scan_en`` do not pull the placement together
(``connect_scan_enables``). The placement stage then checks that every flop takes its scan data from its
predecessor in the chain file, following buffers and inverter pairs, since the timing-driven global placement
buffers nets (``check_scan_order``). The first attempt compared nets directly and stopped after global placement on
a scan net that the placer's repair had buffered (``u_host.u_slave.acc_wdata[2]`` at position 2 of chain 0); the
check now follows buffers, and it was seen to fail on the floorplan database with the scan inputs of two flops of
chain 1 swapped. The stitched netlist is the same as before: the same flops in the same chains and positions.

Revision B: placement
---------------------

``make BLOCK=tpscan_b place`` (3,562 s, four threads, on a machine shared with revision A's sign-off run and a
probe):

.. code-block:: text

   place func: setup slow WNS 0.077 TNS 0.000 ns, hold fast WNS -0.290 TNS -121.670 ns
   place shift: setup slow WNS 5.921 TNS 0.000 ns, hold fast WNS -0.290 TNS -121.670 ns
   legalized HPWL        4946648.9 u
   scan_length: 12422 scan flops, 0.574 m of scan data wire, mean 46.2 um, longest 1244 um

The legalised HPWL fell from 6.50 m to 4.95 m, below revision A's 5.29 m, and the scan data wire from 2.53 m to
0.57 m. A probe with the routability mode off (the same scripts in a copy, ``place_routability_driven 0``) read 4.94 m
of HPWL, 0.59 m of scan data wire and setup +0.036 ns, so the mode stays on. The picture has no empty corners; the
cells fill the core evenly east of the columns.

Revision B: tree and global route
---------------------------------

The tree stage (1,157 s) reads setup +0.057 ns and hold +0.050 ns in the functional mode (shift +5.912 ns). Its SRAM
clock leads at placement estimates lie between 0.477 and 1.056 ns; the ECO stage re-taps the memories on the routed
layout.

The global-route stage (1,271 s, eight threads) removed the overflow after 15 extra iterations (39 before, revision A
13) at 8.20 m of wire (11.03 m before, revision A 8.53 m), with Metal2 at 49.4% and Metal3 at 47.4% of their derated
tracks (55.0% and 55.9% before):

.. code-block:: text

   grt_before func: setup slow WNS -5.392 TNS -268.764 ns, hold fast WNS -0.531 TNS -44.064 ns
   grt func: setup slow WNS -1.103 TNS -6.007 ns, hold fast WNS -0.531 TNS -35.143 ns

against -9.210 / -1.412 ns and -1.951 / -1.512 ns before. Its setup repair ended at -0.566 ns (608 violating
endpoints at its start, 10 at its end; 205 buffers, 213 resizes) with ``RSZ-0062 Unable to repair all setup
violations``, and the stage's report after legalisation reads -1.103 ns on ``u_demod.loop_cfg[40]`` to
``u_demod.u_gardner.integral[3]``: 45 ``buf_1`` rebuffer cells in series (``rebuffer50835`` to ``rebuffer50889``,
0.11 to 0.24 ns each, 5.7 ns in all) between two ``xor2_1`` gates. The next three paths (-0.91, -0.83 and -0.47 ns) end
in the FFT's fifth butterfly stage (``u_fft.sum_5``, ``u_fft.diff_re_sin_5``). The tree stage already takes such
chains out and repairs again; the global-route stage did not. Revision A's global-route netlist holds rebuffer cells
too, but its stage ended at -0.320 ns.

Since ``flow/grt.tcl`` is an input of revision A's stages, whose final database is the one under sign-off, revision B
gets a session of its own at the end of its global-route stage (``flow/tpscan_b/grt_chains.tcl``, run by
``flow/flow.mk`` for a block that has the file): it routes the saved placement again, takes every rebuffer cell out by
name, repairs slew, capacitance and setup on the global routes, legalises, and puts the antenna diodes and fill back.
Revision A's stage keys do not change.

Revision B: rebuffer chains
---------------------------

Three attempts of ``flow/tpscan_b/grt_chains.tcl`` ran on the database that ``flow/grt.tcl`` saved:

- The first rerouted the saved placement (-1.172 ns, TNS -15.454 ns, hold -0.400 ns on the fresh global routes), then
  started an incremental global route and took the 207 rebuffer cells out inside it. ``remove_buffers`` stopped with
  ``Signal 11 received`` in ``grt::GlobalRouter::removeNet`` (called from ``odb::dbNet::mergeNet``). The cells now
  go out before the router holds the nets.
- The second took all 207 rebuffer cells out, routed again (-2.820 ns, TNS -167.567 ns), and repaired with the
  stage's settings: ``repair_timing`` reached -0.579 ns with 175 new buffers, and the stage's report read -1.272 ns on
  the same path with 45 new ``buf_1`` cells in series on the same net. The net is local: its driver (``_147215_``,
  ``o21ai_1``) and both loads lie within 50 um of each other at x = 3,770 um, and every cell of the chain drives only
  the next; it is the branch to the non-critical load ``_147632_/B``, which the chain then makes the worst path.
- The third (the stage as committed) takes out only chained rebuffer cells, those that drive nothing but the next
  rebuffer cell, and repairs setup with ``-skip_buffering``, so that it resizes, swaps pins and clones but strings
  no new chain.

The second attempt saved its database over the one that ``flow/grt.tcl`` had written, so the third ran the whole
stage again with ``make BLOCK=tpscan_b grt`` (1,804 s). ``flow/grt.tcl`` repeated its first run's figures exactly.
The session then read:

.. code-block:: text

   grt_chains: 63 chained rebuffer cells from the setup repair
   grt_chains_before func: setup slow WNS -0.873 TNS -14.723 ns, hold fast WNS -0.557 TNS -44.456 ns
   (repair_timing -skip_buffering: 61 violating endpoints at its start, 15 at its end, -0.359 ns; 53 resizes,
   81 pin swaps)
   grt_chains: 144 rebuffer cells after the second repair
   grt func: setup slow WNS -0.437 TNS -3.309 ns, hold fast WNS -0.678 TNS -47.892 ns

so the stage ends at -0.437 ns (TNS -3.3 ns) where it ended at -1.103 ns (TNS -6.0 ns), on ``u_fft.sum_5[14]``, the
FFT's fifth butterfly stage, which was the second worst path before. Revision A's stage ended at -0.320 ns and its
routed repair took it to +0.097 ns. Hold reads -0.678 ns on the global routes; the repair stage mends hold on the
extracted routed layout, where revision A's clock nets read about 0.7 ns better. With no overflow and setup within
0.44 ns, revision B went on to detailed routing (``make BLOCK=tpscan_b repair``).

Revision A: seventh sign-off run
--------------------------------

``signoff run signoff/tpscan_a.toml --out build/signoff/tpscan_a_r7 -j 6 --record`` on the final revision A of the
flow of commit 93012bd, whose stage keys no later commit has changed (``make BLOCK=tpscan_a final`` keeps every
stage), alone among sign-off runs on the machine (cores 0 to 6; revision B's stages ran on the others):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 14592 s
   figures: ... setup_slack_ns=0.29564 hold_slack_ns=0.029007 ...
   SIGNOFF PASS tpscan_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision A is signed off. DRC ran the kit's 862 KLayout rules with no violation; its longest deck took 243 minutes,
within the time-out of patience 5 (300 minutes). Every other figure equals the sixth run's on the same database:
setup +0.296 ns, hold +0.029 ns, clock slew 143.41 ps, port skew 0.268 ns, IR drop 0.082%, 71.38 mW, 6.55 m of wire.
Check lines and figures are in ``runs/excerpts/signoff_a_r7.txt``. The project's own clock report still fails on the
SRAM clock leads of capture memories 2 and 3 (0.942 and 0.934 ns, row ``sram_clock_lead_a``), which sign-off does
not judge.

Revision A: SRAM clock leads with grouped re-taps (experiment)
--------------------------------------------------------------

The clock report of the signed-off revision A still fails on capture memories 2 and 3 (row ``sram_clock_lead_a``):
the ECO moved three capture memories' hangs off tree nets shared with capture memory 2, which it kept, and those
nets got faster. An experiment ran on cores left free, in a copy of the scripts (not committed), on revision A's
repaired database: ``flow/eco_measure.tcl`` with the SRAM section changed, ``flow/eco.tcl``, ``flow/extract.tcl``
and the clock report at the slow corner in the functional mode on the ECO's edited database (the ECO stage's own
repair pass, which only adds hold buffers on data paths, was left out).

First try: every hang whose tap net loses another hang moves too, and no hang moves onto a net that loses one;
this repeats until no new hang has to move. Six hangs moved (four before): capture memory 2 and table memory 0
joined them, and the report read:

.. code-block:: text

   u_capture_ram0.u_macro/A_CLK        3.521     2.931     0.590
   u_capture_ram1.u_macro/A_CLK        3.533     2.859     0.674
   u_capture_ram2.u_macro/A_CLK        3.406     2.773     0.632
   u_capture_ram3.u_macro/A_CLK        3.431     2.597     0.834
   u_table_ram0.u_macro/A_CLK          3.348     4.166    -0.818
   u_table_ram1.u_macro/A_CLK          3.272     2.957     0.315
   slow   func  clk_core      12120     2.915     3.201     4.659     1.744

The four capture memories came inside the window, but both table memories had moved onto the same net
(``clknet_3_1_1_clk_core_regs``), whose clock then arrived up to 1.7 ns later than measured, at the table memories
and at its registers (clk_core's latest register 4.659 ns against 4.164 ns). The measurement takes a net's delay as
routed before the edits, and two new hangs with their wires change it too much for that.

Second try: as the first, and at most one new hang a net. The six hangs went to six nets:

.. code-block:: text

   u_capture_ram0.u_macro               3.761     2.579     1.182 clknet_4_14_0_clk_core_regs                  0.499  outside the window
   (eco_edits.txt of the experiment: registers, SRAM and lead before, new tap, expected lead)

   u_capture_ram0.u_macro/A_CLK        3.420     3.064     0.356
   u_capture_ram1.u_macro/A_CLK        3.437     2.667     0.771
   u_capture_ram2.u_macro/A_CLK        3.409     2.718     0.691
   u_capture_ram3.u_macro/A_CLK        3.441     2.567     0.874
   u_table_ram0.u_macro/A_CLK          3.351     2.663     0.688
   u_table_ram1.u_macro/A_CLK          3.344     2.664     0.680
   slow   func  clk_core      12120     2.899     3.188     4.108     1.208
   FAIL u_capture_ram0.u_macro/A_CLK: lead 0.356 ns outside 0.50 to 0.90

Eleven of the twelve memories lie inside the window (0.680 to 0.874 ns), against ten in the signed-off database,
and clk_core's spread is 1.208 ns against 1.257 ns. Capture memory 0 misses: with one new hang a net, the nearest
choice it was left gave an expected lead of 0.499 ns, already outside the window, and it read 0.356 ns. The
measurement took that choice without a check. The rule is not in the committed flow: the ECO stage is an input of
revision A's signed-off database, and changing it means a new ECO stage and a new sign-off run of revision A. What
the next change needs: a choice whose expected lead falls outside the window is refused, and the memory then keeps
its net or takes a net already given a hang. Only the slow corner in the functional mode was reported, on the ECO's
edited database; the ECO's repair pass, the final stage and sign-off did not run on it.

Revision B: detailed routing
----------------------------

``make BLOCK=tpscan_b repair`` routed revision B in 4,131 s (eight threads): the router ended with 0 violations after
its sixth iteration (26,163 after the first), the antenna rounds left 0 net and 0 pin violations, and the wire is
6.23 m. On the extracted routed layout:

.. code-block:: text

   route func: setup slow WNS -0.536 TNS -1.007 ns, hold fast WNS -0.468 TNS -29.392 ns

against -1.802 / -339.725 ns and -1.395 / -345.709 ns on the rebuild of commit 1356a58, and -0.493 / -2.513 ns and
-0.298 / -40.163 ns on revision A's route stage, which the repair stage took to +0.097 ns and -0.013 ns. The repair
stage of revision B was running when this record was written; its result, the ECO, the final stage and sign-off
are not in this record.
