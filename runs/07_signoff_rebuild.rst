Sign-off rebuild of both revisions
==================================

Both revisions were rebuilt from synthesis with the changes that the run record "Extraction and repair at global
route" called for, and revision A went through a whole ``signoff`` run. Figures name the commit of the flow that
made them; databases are in ``build/`` (not committed).

Synthesis and the RTL match
---------------------------

``flow/synth.tcl`` now maps register arrays to flops before synthesis's memory passes (commit 9dbe239). The netlist
has 102,462 cells against 101,992 (``make synth``, 120 s); the outline script gives 4,349.14 um for revision A at
49% and 3,878.18 um for revision B at 55%, and reads 49.0% on the present 4,346.4 um die, which stays (specification,
section "RTL freeze").

``signoff run --only rtl`` on the placed revision A of this netlist (a scratch configuration with ``files.odb`` set
to ``build/tpscan_a/place.odb``; the check reads the netlist, which is the one that the later stages keep):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 685 s
           fail registers: 78 of 12664 registers' next states differ from the RTL: u_demod.u_carrier.detect_error[0], ...
           note: 37 registers of the RTL have no partner: fd_wr_data[58], u_demod.u_carrier.integral[21],
                 u_demod.u_carrier.proportional[21], u_capture.u_resampler.words2[0][4], u_capture.u_resampler.words2[0][3] and 32 more

341 registers failed on the previous netlist. The 37 registers without a partner were read against the RTL: the
finder's table word bit 58 is loaded only with 1 and has no reset; the resampler's low carry-save bits of the Horner
words (bits 0 to 4 of ``words1`` to ``words3``) are always 0; the CORDIC's lowest angle bits (``z[1][2]``,
``z[3][0]`` to ``z[5][0]``) are the same whichever way each rotation turned; and bit 21 of the carrier loop's gain
terms copies the sign of the 22-bit scaled error. Synthesis ties off or merges them. The configurations list them
under ``[[retimed]]`` with these causes (commit 9d4d6c5), and the same run then passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1072 s
           note: behind [[retimed]], and never changed in the random cycles: u_demod.u_carrier.detect_error[0], ... and 72 more
           note: not a full proof: 1111 of 41214 compare points rest on 20000 random cycles (u_capture.u_mixer.high_left[10], ... and 1108 more)

A weakness stands: the 77 carrier-loop and CORDIC registers behind the listed ones never changed in the check's
random cycles, so the check did not compare them in operation. The bench's gate-level runs (``gatesim``) drive
the demodulator on the netlist.

Placement: repair after legalisation
------------------------------------

The placement stage repairs setup again after the first legalisation, then legalises once more (commit 9dbe239).
On revision A the first repair found 24 endpoints, legalisation moved cells by up to 250.6 um, and the second repair
found no setup violation; the stage's report read setup +0.003 ns (1,707 s). On revision B the first repair found
100 endpoints, legalisation moved cells by up to 392.4 um, the second repair found 121, and the second legalisation
moved cells by up to 281.8 um again; the report read -5.542 ns (TNS -71.660 ns), against -5.189 ns without the
second repair. The second repair does not answer legalisation's moves; the next section finds their cause.

Corridors
---------

The tree of revision A on that placement read setup -0.082 ns (595 s). Its global routing needed 41 extra
iterations to remove overflow, and the timing on the global routes read:

.. code-block:: text

   grt_before func: setup slow WNS -15.118 TNS -416.516 ns, hold fast WNS -0.440 TNS -56.711 ns

The worst path runs from ``u_power.component_1[27]`` to ``u_power.upper_square_2[31]`` through nand, nor and xor
gates of 1 to 3.3 ns each (a ``nand3_1`` 3.34 ns, a ``nand2_2`` 2.95 ns), whose cells lie within about 250 um of
each other, at x 1,748 to 1,800 um and y 983 to 1,250 um: in the 50 um strip between the east edge of the FFT
memories (1,780.5 um) and the core corridor (1,830 to 1,970 um). The repair on global routes brought it to -6.360
ns on 23 endpoints, all ``u_power.upper_square_2``; the run was stopped there.

Cell density on the tree database, by cell origin (``build/tpscan_a/cts.odb``):

.. code-block:: text

   core corridor 1830-1970        cells      0  density   0.0%
   strip west of it 1780-1830     cells   1019  density  66.8%
   fabric corridor 905-1045       cells      0  density   0.0%
   strip east of it 1045-1095     cells   1134  density  44.5%
   south band below column M      cells   7684  density  45.8%
   east field 3000-4000           cells  44644  density  42.9%

The corridors were hard placement blockages with a 40% density ceiling. The global placer honours the ceiling and
fills them to 40%; the detailed placer treats a hard blockage as full, as the floorplan's channel comment had
already found, and moves every such cell out. That accounts for the legalisation moves of 250 and 392 um and for
the 67% strip beside the core corridor, where the global routes of the power unit's squares detoured. The corridors
are now full placement blockages (commit 9d4d6c5): the global placer then plans without them, as the final layout
always had them. Both revisions were placed again from the floorplan.

Revision A's placement with full corridors (commit 9d4d6c5, 1,706 s): the first repair found 1 endpoint,
legalisation still moved cells by up to 217.0 um, the second repair found 3 endpoints and its legalisation moved
nothing. The report reads setup +0.087 ns (TNS 0) in the functional mode and +5.779 ns in shift. The strip beside
the core corridor holds 26.3% cell density (622 cells), the one beside the fabric corridor 24.9%; the south band
and the east field are unchanged at 45.8% and 42.9%. What still moves cells by 217 um was not found.

Revision B's placement with full corridors (1,958 s): the first repair found 92 endpoints, legalisation moved cells
by up to 208.7 um, the second repair found 13 and its legalisation moved cells by up to 4.8 um. The report reads
setup +0.006 ns (TNS 0), against -5.542 ns with the corridors' ceiling.

Revision A's tree on it read setup +0.100 ns and hold +0.050 ns (603 s; the stage's own estimate), with SRAM clock
leads of 0.668 to 0.888 ns on eleven SRAMs and 1.038 ns on table memory 1 (``cts_sram_clocks.txt``). Global routing
needed 13 extra iterations to remove overflow, against 41, and read before its repair:

.. code-block:: text

   grt_before func: setup slow WNS -4.392 TNS -191.611 ns, hold fast WNS -0.302 TNS -33.148 ns

still on the power unit's squares (``u_power.component_1[0]`` to ``u_power.cross_low_2[12]``). The repair on the
global routes ended at -0.327 ns on 16 endpoints (``u_demod.position``), and the stage at:

.. code-block:: text

   grt func: setup slow WNS -0.319 TNS -2.000 ns, hold fast WNS -0.298 TNS -33.832 ns

CI dry run
----------

``.ci/run`` on a clean clone of commit 2b1185f (the commit that defaults the kit and flow-scripts folders), with ``env -i PATH=... HOME=<empty folder>``: 7 steps passed, 0 failed, in 39 minutes (72 CPU minutes),
above the 20 minutes aimed at. A first try without ``FLOW_HOME`` in the environment stopped in the floorplan; ``.ci/run``
now defaults it and ``PDK_ROOT`` to the machine's folders and fails early when either is missing. The same dry run on
a clean clone of commit 580e1e3 (full corridors, the ``[[retimed]]`` entry) passed 7 of 7 steps in 33 minutes.

Routing and repair of revision A
--------------------------------

Detailed routing took 1,916 s and ended with no violation and no antenna violation. The repair stage (1,460 s)
extracted the routed layout as sign-off does and read before and after itself:

.. code-block:: text

   route func: setup slow WNS -0.675 TNS -4.255 ns, hold fast WNS -0.287 TNS -36.126 ns
   repair func: setup slow WNS -0.087 TNS -0.101 ns, hold fast WNS -0.006 TNS -0.006 ns

Its steps: the clock's delay chains (2,729 registers below no chain at 3.215 ns mean; 2 of the 10 buffers before
3,352 registers at 3.535 ns taken off), 56 buffers of electrical repair, 592 hold buffers for 614 endpoints, one
setup endpoint resized, 615 nets rerouted (19 router violations, then 0), one antenna round (20 nets, 46 diodes),
then none. The worst setup paths it leaves run from ``u_power.component_1[13]`` to ``u_power.cross_low_2[11]``
(-0.09 ns) and into ``u_capture_ram1.data_pin[57]`` (-0.01 ns). The final stage took 154 s.

The scan flush passes on the final netlist, eight chains of 302 and 1,731 to 1,732 flops (``make scan-flush``,
excerpt ``excerpts/scan_flush_a_final.txt``).

Revision B
----------

Revision B (same flow, commit 9d4d6c5) placed at +0.006 ns and its tree read setup -0.200 ns (TNS -0.450 ns) and
hold +0.006 ns (752 s), with SRAM clock leads of 0.732 to 0.931 ns. Its global routing did not remove overflow: after
136 extra iterations in 78 minutes (three rounds of the router's 50, the last disabling the clock nets' non-default
rules) it was stopped. A probe on the tree database (``global_route -congestion_iterations 5 -allow_congestion``,
2 minutes at eight threads) left this overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          417454        234050           56.07%             1 /  3 / 509
   Metal3          737986        439440           59.55%             5 /  1 / 212
   Metal4         1036691        242239           23.37%             1 /  4 / 1084
   Metal5         1267590        304337           24.01%             4 /  1 / 132
   Total          3459721       1220066           35.26%            11 /  9 / 1937
   [INFO GRT-0018] Total wirelength: 11068552 um

Summed over 250 um squares of its congestion report, 1,656 of the 1,937 overflows lie at y 500 to 750 um between
x 500 and 2,000 um, at the bottoms of columns W and M (band memory 1 ends at 469 um, table memory 1 at 696 um) and
in the corridor between them, where the vertical routes out of the corridors and channels turn into the south band.
``scripts/compare_pins.py`` on revision A's final DEF against a DEF written from revision B's tree database passes
(163 pins compared, no difference; pins do not change after the floorplan), which stands in for ``make
compare-pins`` until revision B has a final DEF. Revision A's global route of the same flow needed 13 extra iterations and its total wirelength was about 8.5 m; why
revision B's is 11.1 m was not found. Revision B was not routed this session, so it has no final database, no
sign-off run, no pin comparison and no hand-off views.

Sign-off run of revision A
--------------------------

``signoff run signoff/tpscan_a.toml -j 8 --record --out build/signoff/tpscan_a_r3`` on the final database of commit
9d4d6c5's flow (configuration of that commit, started 05:57). The tool's lines, with the pending rows' text cut:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    7 of 7 items passed, 67 s
   FAIL  antenna      1 of 2 items passed, 118 s
           fail pending/*: nothing fails under the pending row tpscan_a:antenna: remove the row
   PASS  placement    3 of 3 items passed, 144 s
   PASS  crossings    10 of 10 items passed, 190 s
   PASS  coverage     15 of 15 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 319 s
   OPEN  electrical   8 of 19 items passed, 319 s
           fail slew/func/slow_1p08V_125C: 30 pins over; worst u_power.power1_4[11]$_DFF_P_/D 3.051 ns (at most 2.507), _177814_/Y 3.047 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 20 pins over; worst u_stitch.band_st_wdata[40]$_DFFE_PP_/Q 330 fF (at most 300), u_capture_ram2.u_macro/A_DOUT[43] 92.86 fF (at most 64)
           fail slew/func/typ_1p20V_25C: 7 pins over; worst u_table_ram0.u_macro/A_DIN[26] 0.5797 ns (at most 0.476), u_table_ram0.u_macro/A_DIN[33] 0.5619 ns (at most 0.476)
           fail capacitance/func/typ_1p20V_25C: 4 pins over; worst u_capture_ram2.u_macro/A_DOUT[43] 83.37 fF (at most 64), u_capture_ram3.u_macro/A_DOUT[40] 79.43 fF (at most 64)
           fail capacitance/func/fast_1p32V_m40C: 2 pins over; worst u_capture_ram2.u_macro/A_DOUT[43] 73.91 fF (at most 64), u_capture_ram3.u_macro/A_DOUT[40] 70.45 fF (at most 64)
           (the same five in the shift mode)
           fail port_buffers: 76 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[13] and 71 more
   FAIL  slack        36 of 37 items passed, 322 s
           fail pending/*: nothing fails under the pending row tpscan_a:slack: remove the row
   PASS  corners      12 of 12 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 650 s
   PASS  exceptions   3 of 3 items passed, 652 s
   OPEN  clocks       14 of 16 items passed, 654 s
           fail slew/func/typ_1p20V_25C: 175.84 ps (at most 150), u_fft.diff_9[12]$_SDFF_PN1_/CLK; 1 of 12422 pins over
           fail slew/shift/typ_1p20V_25C: 175.84 ps (at most 150), u_fft.diff_9[12]$_SDFF_PN1_/CLK; 1 of 12422 pins over
   PASS  sdc          23 of 23 items passed, 658 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  macros       15 of 15 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  routing      6 of 6 items passed, 882 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1213 s
   PASS  lvs          12 of 12 items passed, 1351 s
   FAIL  rtl          7 of 8 items passed, 1807 s
           fail pending/*: nothing fails under the pending row tpscan_a:rtl: remove the row

The antenna, slack and RTL match checks pass on the layout; they fail only on their stale pending rows, which this
record's commits remove from ``signoff/pending``. Worst slacks in sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``, rows ``worst``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.127
     - +0.018
   * - func
     - typical
     - +3.448
     - +0.036
   * - func
     - fast
     - +4.266
     - +0.029
   * - shift
     - slow
     - +5.995
     - +0.018
   * - shift
     - typical
     - +7.069
     - +0.036
   * - shift
     - fast
     - +7.651
     - +0.029

Static IR drop (``ir/VDD.log``, ``ir/VSS.log``): 0.07% on VDD and 0.08% on VSS, worst 0.78 and 1.00 mV. The
clock report (``make clock-report``, own extraction as sign-off's) reads a slow-corner skew of 1.231 ns over the
12,120 clk_core registers (2.901 to 4.132 ns insertion) and 0.256 ns over the 302 clk_fab registers, and fails on
three SRAM leads (``u_capture_ram0`` 1.142 ns, ``u_capture_ram1`` 1.072 ns, ``u_table_ram1`` 1.114 ns). ``make
views`` wrote the 19 hand-off files of revision A, one corner to a session.

The run's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5809 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tpscan_a (not signed off): 24 passed; failed: rtl, antenna, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC took 97 minutes; its nine decks report no violation, and the wells deck's NW.b1 (1,158 in the second run) is
gone with the row between back-to-back macros. Metal density was not checked by the run. ``runs/signoff.csv`` holds
the run's figures: setup slack +0.127 ns, hold slack +0.018 ns, 71.19 mW, cell area 1.920 mm2 on a core of 6.914
mm2 (51.0% with the macros' 1.604 mm2), 6.52 m of wire, 102,450 synthesised cells as the check counts them.

With the stale rows removed from ``signoff/pending``, the groups that had failed on them were run again on the same
database (``signoff run signoff/tpscan_a.toml --only antenna,slack,electrical,clocks -j 6 --out
build/signoff/tpscan_a_r3_pending``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 76 s
   OPEN  electrical   8 of 19 items passed, 222 s
   PASS  slack        36 of 36 items passed, 222 s
   OPEN  clocks       14 of 16 items passed, 358 s
   SIGNOFF PARTIAL tpscan_a (not signed off): 2 passed; open: clocks, electrical; not run: ...

The RTL match alone on the same database (``--only rtl -j 4 --out build/signoff/tpscan_a_r3_rtl``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 582 s

With these two reruns every group of the third run either passes or is open under a row of ``signoff/pending``
(electrical, clocks); a whole run with the updated pending file, whose verdict would then read OPEN, was not made.
