Closure rebuild of both revisions
=================================

Both revisions were rebuilt from synthesis with the flow of commit 1356a58: a buffer at every signal port, the
typical corner and margins in the routed repair, an ECO stage on the routed database, and revision B placed without
padding. The build folder was empty at the start, so every stage ran. Databases are in ``build/`` (not committed).

Revision B placement
--------------------

Revision B's core loses a tenth of revision A's width while the macros, channels and corridors stay. With revision
A's placement settings (one site of padding a side, density 0.60) the global placer reported its cells at 66.9% of
the free area, raised the density to 0.67 and spread the cells evenly over the whole core; that database's global
route did not converge (record "Sign-off rebuild of both revisions", section "Revision B"). Three probes ran from
revision B's floorplan, each through global placement, legalisation and a global route of at most 10 extra
iterations (three threads each, no scan stitching, repair or tree, so their wire is not the flow's):

.. list-table::
   :header-rows: 1

   * - probe
     - padding (sites a side)
     - density
     - routability mode
     - cells of free area
     - legalised HPWL
     - extra iterations
     - global route wire
   * - p0
     - 0
     - 0.60
     - no
     - 53.3%
     - 4.10 m
     - 6
     - 6.49 m
   * - p0rd
     - 0
     - 0.62
     - yes
     - 53.3%
     - 4.00 m
     - 6
     - 6.39 m
   * - p1rd
     - 1
     - 0.70
     - yes
     - 66.9%
     - 4.33 m
     - 9
     - 6.79 m

All three ended without overflow. The settings of p0rd went into revision B's setup (commit 1356a58): no padding,
density 0.62, routability mode. Revision A keeps its settings, so its stages repeat the earlier results.

Revision B's placement then took 2,136 s and reads setup +0.010 ns (TNS 0) in the functional mode and +5.973 ns in
shift; its legalised HPWL is 6.50 m against 7.33 m with the old settings (revision A: 5.29 m). The picture has free
space at the core's corners and along the columns' edges, which the old one did not. The tree took 716 s and reads
setup -0.007 ns and hold +0.038 ns (-0.200 ns before). Global routing removed the overflow after 39 extra
iterations (revision A: 13) at 11.03 m of wire (11.07 m before, revision A about 8.5 m):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          417454        229695           55.02%             0 /  0 /  0
   Metal3          737986        412435           55.89%             0 /  0 /  0
   Metal4         1036691        236090           22.77%             0 /  0 /  0
   Metal5         1267590        333657           26.32%             0 /  0 /  0
   Total          3459721       1211877           35.03%             0 /  0 /  0

Timing on the global routes is far worse than revision A's, before and after that stage's repair (2,522 s):

.. code-block:: text

   grt_before func: setup slow WNS -9.210 TNS -811.665 ns, hold fast WNS -1.412 TNS -515.925 ns
   grt func: setup slow WNS -1.951 TNS -889.051 ns, hold fast WNS -1.512 TNS -598.268 ns

The repair itself ended at -0.350 ns on 44 endpoints (497 buffers, 194 resizes for electrical repair; 303 buffers
and 391 resizes for setup); the legalisation after it moved a cell by 207.9 um, and the stage's report then reads
-1.951 ns on ``u_window.win_q[12]`` and -1.61 ns of recovery from the core reset synchroniser
(``u_core_reset.stage2``) into the sequencer, through ten ``place*`` buffers of sizes 1 and 2 and one 2.29 ns stage
of a ``buf_16`` on a long wire. Revision A's wire is 23% shorter at placement and 30% shorter at global route; why
revision B's is so much longer than its placement suggests was not found.

Revision A: port buffers and the three-corner repair
----------------------------------------------------

The placement stage now buffers every signal port before its electrical repair (``buffer_ports``, 92 input and 68
output ``sg13g2_buf_4``); the stage took 2,174 s with three probes beside it and again reads setup +0.087 ns, as
do the tree (+0.100 ns, hold +0.050 ns, 691 s) and the global route (-0.320 ns, 13 extra iterations, 8.53 m, 763 s).
Detailed routing took 2,792 s.

The repair stage now times the slow, typical and fast corners together and runs ``repair_design`` with 20% slew and
capacitance margins before and after its timing repairs. It took 3,790 s (1,460 s with two corners and no second
``repair_design``) and reads:

.. code-block:: text

   route func: setup slow WNS -0.493 TNS -2.513 ns, hold fast WNS -0.298 TNS -40.163 ns
   repair func: setup slow WNS 0.097 TNS 0.000 ns, hold fast WNS -0.013 TNS -0.050 ns

Its first ``repair_design`` found 93 slew, 18 fanout and 118 capacitance violations and inserted 110 buffers in 209
nets; 624 hold buffers followed. The second ``repair_design`` found 50 slew and 119 capacitance violations and
changed nothing (0 resized, 0 buffers, 167 nets "repaired"). The margins therefore did not mend the electrical
misses. The ECO stage's first session lists what is left on the repaired database at all three corners
(``report_check_types -violators``, ``build/tpscan_a/eco_electrical_before.txt``), for example:

.. code-block:: text

   u_fft.u_fft_ram1.u_macro/B_WEN          0.60    2.05   -1.45 (VIOLATED)
   u_table_ram0.u_macro/A_DIN[11]          0.60    1.33   -0.74 (VIOLATED)
   u_demod_gate.u_gate/SCE                 2.51    2.97   -0.46 (VIOLATED)
   fanout37407/X                           2.51    2.93   -0.42 (VIOLATED)
   u_capture.cap_wr_data[20]$_DFF_P_/Q       8     11     -3 (VIOLATED)
   u_capture_ram3.u_macro/A_DOUT[37]       0.06    0.08   -0.02 (VIOLATED)

Reading the nets behind them (a session on ``repair.odb`` with its extracted parasitics) gave three causes:

* SRAM inputs are driven from buffers that stand far from the pin. ``A_DIN[11]`` of table memory 0 (pin at y 904 um)
  is driven by ``wire53331``, a ``buf_1`` at y 501 um, through 154 fF of wire; ``B_WEN`` and ``B_MEN`` of FFT memory 1
  (y 1,195 um) by a ``buf_1`` at y 584 um through 235 fF. The routes run round the memories below, so the repair's
  estimate of the new nets is far shorter than the wire.
* The scan enable's buffer tree (``fanout37407``, the ``SCE`` pins) is held constant by case analysis in the repair
  stage, so ``repair_design`` leaves it alone; the placement stage frees it, the repair stage does not.
* Fanout over 8 on a few registers and buffers, left by the timing repairs, which the second ``repair_design`` did not
  mend.

None of these was changed in this rebuild; they are the next flow changes (buffers placed at the SRAM pins in the
ECO, the case analysis lifted around the repair stage's ``repair_design``).

Revision A: ECO stage
---------------------

The ECO stage (3,990 s) measured the repaired database on its extracted parasitics at the three corners and wrote
ten edits (``build/tpscan_a/eco_edits.tcl``, figures in ``eco_edits.txt``):

.. code-block:: text

   sram                             registers      sram      lead new_tap                                   expected
   u_table_ram1.u_macro                 3.339     2.224     1.116 clknet_3_1_1_clk_core_regs                   0.726
   u_capture_ram3.u_macro               3.605     3.123     0.482 clknet_3_5_0_clk_core_regs                   0.724
   u_capture_ram1.u_macro               3.774     2.649     1.124 clknet_3_6_1_clk_core_regs                   0.691
   u_capture_ram0.u_macro               3.761     2.579     1.182 clknet_3_7_1_clk_core_regs                   0.640

   clock drivers with a register clock pin over 0.14 ns at the typical corner
   u_band_ram1.u_macro_clock_buffer         sg13g2_buf_8        0.195 ns  to sg13g2_buf_16
   u_capture_ram1.u_macro_clock_buffer      sg13g2_buf_8        0.183 ns  to sg13g2_buf_16
   u_capture_ram3.u_macro_clock_buffer      sg13g2_buf_8        0.208 ns  to sg13g2_buf_16
   clkbuf_7_79_0_clk_fft                    sg13g2_buf_8        0.167 ns  to sg13g2_buf_16
   u_fft.u_fft_ram1.u_macro_clock_buffer    sg13g2_buf_8        0.161 ns  to sg13g2_buf_16
   u_power.u_avg_ram1.u_macro_clock_buffer  sg13g2_buf_8        0.212 ns  to sg13g2_buf_16

The other eight SRAMs read leads of 0.649 to 0.806 ns and kept their taps. A first version of the edit session
resized cells with the parasitics loaded and stopped with ``EST-0104 inconsistent parasitics state`` (on the tree
database); the edits are therefore written by one session and applied by another with none loaded. The edit
session rerouted 17 nets with no router violation. The repair that follows read and left:

.. code-block:: text

   eco_edit func: setup slow WNS 0.156 TNS 0.000 ns, hold fast WNS -0.169 TNS -7.773 ns
   eco func: setup slow WNS -0.377 TNS -3.142 ns, hold fast WNS 0.049 TNS 0.000 ns

The later SRAM clocks cost hold at their inputs (177 endpoints, 156 hold buffers). The setup repair resized one cell,
and the reroute of the 163 nets that touch new or moved cells then left -0.377 ns on the power unit's squares
(``u_power.component_1[15]`` to ``u_power.cross_low_2[12]``: two ``buf_1`` stages of 1.09 and 1.03 ns and two
``xnor2_1`` of 1.26 and 1.01 ns on long wires). The repair stage had left that family at +0.097 ns. The final stage
(185 s) took the ECO's database.

Revision B: routing, repair and final
-------------------------------------

Detailed routing took 4,118 s (revision A: 2,792 s) and ended with no router or antenna violation. The repair stage
took 5,190 s and read:

.. code-block:: text

   route func: setup slow WNS -1.802 TNS -339.725 ns, hold fast WNS -1.395 TNS -345.709 ns
   repair func: setup slow WNS -1.299 TNS -63.063 ns, hold fast WNS -0.297 TNS -4.310 ns

It inserted 314 buffers and resized 185 cells for slew and capacitance, inserted 1,758 hold buffers for 951
endpoints (revision A: 624), resized 70 cells for setup and stopped with ``RSZ-0062`` (unable to repair all setup
violations), rerouted 1,844 nets and needed two antenna rounds (226, then 11 nets). The worst setup path runs from
``u_sequencer.cap_start`` to ``u_capture.gain[2]`` through weak cells on long wires: ``buf_1`` stages of 0.56, 0.96
and 2.02 ns, an ``inv_1`` of 1.21 ns and a ``buf_4`` of 1.10 ns. The electrical repair's buffers are too weak for the
routes that revision B's longer wires take; revision A shows the same on its SRAM inputs. Sizing those buffers
to the routed wire is the next flow change for both revisions.

Revision B's ECO stage was not run: the make target of the running build still held the ECO's first, single-session
recipe and stopped on the missing edit list, and there was no time left for the ECO and a sign-off run after it.
The final stage took revision B's repair database (``make BLOCK=tpscan_b FINAL_FROM=repair final``, 238 s).

Sign-off runs
-------------

``signoff run signoff/tpscan_a.toml -j 5 --record --out build/signoff/tpscan_a_r4`` on revision A's final database
(started 13:03) and ``signoff run signoff/tpscan_b.toml -j 5 --record --out build/signoff/tpscan_b_r1`` on revision
B's (started 13:48) ran side by side. The pending rows of this record's commits were written while both ran. The
lines below are the tool's own, with the pending rows' text cut. Revision A (ended 16:08):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 203 s
   PASS  coverage     15 of 15 items passed, 277 s
   PASS  crossings    10 of 10 items passed, 280 s
   PASS  placement    3 of 3 items passed, 386 s
   PASS  grid         7 of 7 items passed, 779 s
   PASS  equiv        6 of 6 items passed, 779 s
   OPEN  electrical   9 of 19 items passed, 787 s
   PASS  parasitics   3 of 3 items passed, 787 s
   FAIL  slack        35 of 36 items passed, 831 s
           fail setup/func/slow_1p08V_125C: -0.18462 ns (at least 0), u_power.component_1[15]$_DFF_P_/Q to u_power.cross_low_2[12]$_DFF_P_/D; 7 of 25763 endpoints miss, by 0
   PASS  corners      12 of 12 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 1308 s
   PASS  constrained  19 of 19 items passed, 1308 s
   FAIL  clocks       16 of 17 items passed, 1308 s
           fail pending/*: nothing fails under the pending row tpscan_a:clocks: remove the row
   PASS  sdc          23 of 23 items passed, 1308 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  lvs          12 of 12 items passed, 2198 s
   PASS  power        4 of 4 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2630 s
   PASS  macros       15 of 15 items passed, 3301 s
   PASS  gatesim      24 of 24 items passed, 3342 s
   PASS  mutants      2 of 2 items passed, 6176 s
   PASS  rtl          7 of 7 items passed, 6340 s
   PASS  drc          3 of 3 items passed, 10661 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tpscan_a (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``clocks`` passes on the layout (146.9 ps worst clock slew at the typical corner): the ECO's larger clock buffers
answer the slew item, and the check fails only on the pending row ``tpscan_a:clocks``, removed since. DRC took 178
minutes, most of it one of the kit's extra decks; hold reads +0.142, +0.106 and +0.062 ns at the slow, typical and
fast corners, power 71.27 mW, static IR drop 0.08%, and the final layout's utilization 51.1%. ``electrical`` passes the port buffers now (9 of
19 items against 8); its slew and capacitance items stay open. ``slack`` misses setup at the slow corner by
0.185 ns on 7 endpoints, the power unit's squares that the ECO's reroute slowed; hold passes at every corner.

Revision B, first run (not ended at this record's last commit; its DRC was still running):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  placement    3 of 3 items passed, 152 s
   PASS  antenna      1 of 1 items passed, 264 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  crossings    10 of 10 items passed, 331 s
   PASS  coverage     15 of 15 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 522 s
   OPEN  electrical   7 of 19 items passed, 522 s
   FAIL  slack        29 of 36 items passed, 529 s
   PASS  corners      12 of 12 items passed, 560 s
   PASS  constrained  19 of 19 items passed, 1042 s
   PASS  exceptions   3 of 3 items passed, 1042 s
   OPEN  clocks       11 of 16 items passed, 1043 s
   PASS  sdc          23 of 23 items passed, 1050 s
   PASS  power        4 of 4 items passed, 1245 s
           fail slew/func/typ_1p20V_25C: 54 pins over; worst u_capture_ram1.u_macro/A_ADDR[1] 1.992 ns (at most 0.476), u_capture_ram1.u_macro/A_ADDR[5] 1.451 ns (at most 0.
           fail setup/func/slow_1p08V_125C: -1.1261 ns (at least 0), u_sequencer.cap_start$_DFF_PN0_/Q to u_capture.gain[2]$_DFFE_PN0P_/D; 86 of 25763 endpoints miss, by 48.
           fail hold/func/slow_1p08V_125C: -0.26395 ns (at least 0), u_capture.cap_wr_data[7]$_DFF_P_/Q to u_capture_ram2.data_pin[7]$_DFF_P_/D; 6 of 25753 endpoints miss, b
           fail hold/func/typ_1p20V_25C: -0.28023 ns (at least 0), u_capture.cap_wr_data[7]$_DFF_P_/Q to u_capture_ram2.data_pin[7]$_DFF_P_/D; 10 of 25753 endpoints miss, by
           fail hold/func/fast_1p32V_m40C: -0.25214 ns (at least 0), u_capture.cap_wr_data[7]$_DFF_P_/Q to u_capture_ram3.data_pin[7]$_DFF_P_/D; 27 of 25753 endpoints miss, 
           fail hold/shift/slow_1p08V_125C: -0.26395 ns (at least 0), u_capture.cap_wr_data[7]$_DFF_P_/Q to u_capture_ram2.data_pin[7]$_DFF_P_/D; 6 of 25752 endpoints miss, 
           fail hold/shift/typ_1p20V_25C: -0.28023 ns (at least 0), u_capture.cap_wr_data[7]$_DFF_P_/Q to u_capture_ram2.data_pin[7]$_DFF_P_/D; 10 of 25752 endpoints miss, b
           fail hold/shift/fast_1p32V_m40C: -0.25214 ns (at least 0), u_capture.cap_wr_data[7]$_DFF_P_/Q to u_capture_ram3.data_pin[7]$_DFF_P_/D; 27 of 25752 endpoints miss,
           fail port_skew/func/slow_1p08V_125C/clk_core: 1.0419 ns (at most 0.5), u_core_reset.stage1$_DFF_PN0_/CLK at 4.385, mean 3.344; 2 of 64 port registers over [open: 
           fail slew/func/typ_1p20V_25C: 1385.7 ps (at most 150), u_fft.stream_3[0]$_DFF_P_/CLK; 13 of 12422 pins over [open: revision B's final database comes from its repa

Revision B's clocks check reads 1,386 ps of slew at the typical corner on 13 register clock pins (worst
``u_fft.stream_3[0]``) and port skew over 0.5 ns at every corner, and its clock report (``make clock-report``,
``excerpts/clock_b_final.txt``) reads 2.96 ns of skew on ``clk_core`` at the slow corner (3.123 to 6.086 ns) and SRAM
clock leads of 1.03 to 1.65 ns on seven memories. One cause was read after the run (a session on the final
database with the typical corner and its extracted parasitics): ``clkbuf_6_36_0_clk_fft``, a ``buf_8`` of the FFT's
tree at (1,767, 811) um, drives seven loads directly through 0.710 pF, and the farthest, ``u_fft.stream_3[0]`` at
(1,574, 678) um, sees 1.382 ns of slew there. That is far more wire than the 330 um between them; how the router
took that net, and which other nets of the tree are like it, was not read.

Project checks on the final databases: the scan flush passes on both (``excerpts/scan_flush_a_final.txt``,
``excerpts/scan_flush_b_final.txt``); the pin comparison of the two final DEFs passes (163 pins, no difference);
``make views`` wrote 19 files for each revision. Revision A's clock report (``excerpts/clock_a_final.txt``) reads
SRAM clock leads of 0.624 to 0.873 ns on ten memories and 0.925 and 0.908 ns on capture memories 2 and 3. The ECO's
session had read 0.743 ns on capture memory 2, with three corners loaded, against 0.925 ns here with one; the
difference was not explained.
