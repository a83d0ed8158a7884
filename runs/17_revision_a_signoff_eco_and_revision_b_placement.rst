Revision A's sign-off ECO and revision B's placement
====================================================

What was run: revision A's sign-off ECO stage (``make BLOCK=tpscan_a eco_fix``) twice on the ECO stage's database
of the flow of commit 674e91a, the final stage and the clock report after each, a strict form of the kit's antenna
deck on the GDS of the final database built from the ECO stage alone, the hand-off views and the scan flush on the
new final database, and revision A's whole ``signoff`` run on it. For revision B: two scratch placements with other
settings, the first global-route pass on each placement, and the flow from the new placement on.

Revision A: SRAM clock leads
----------------------------

The clock report on the final database built from the ECO stage alone failed on five SRAM clock leads (slow corner,
functional mode, window 0.5 to 0.9 ns). The ECO stage's measurement had chosen each hang's tap on the repaired
database, and its own repair and drive edits then moved the arrivals by up to 0.36 ns. Capture memories 2 and 3
both hung on ``clknet_4_11_0_clk_core_regs``, whose driver arrives 0.36 ns after its parent's. A probe read each
hang's delay and the arrival of every tree net within 800 um of it on that database.

The edits (``flow/tpscan_a/eco_fix_edits.tcl``) move the two capture hangs up to ``clknet_3_5_1_clk_core_regs`` and
put one ``sg13g2_buf_1`` ahead of the hang buffers of capture memory 0 and table memory 1 and two ahead of table
memory 0's. Delay cells would take more per cell but put a slow edge into the clock network.

.. code-block:: text

   memory             lead before   after (ns, slow corner, functional mode, make clock-report)
   capture memory 0   0.965         0.818
   capture memory 1   0.668         0.704
   capture memory 2   0.353         0.665
   capture memory 3   0.365         0.697
   table memory 0     1.069         0.864
   table memory 1     0.919         0.745

The report passes at all three corners in both modes. Table memory 0 is 36 ps inside the window's upper end.

Revision A: hold after the later SRAM clocks
--------------------------------------------

The first run of the stage had the lead edits and one ``sg13g2_dlygate4sd1_1`` at band memory 0's A_DIN[55], the
ECO stage's only hold miss (-0.030 ns). It read setup +0.162 ns and hold -0.014 ns (TNS -0.040 ns): the later
clocks of capture memory 0 and table memory 1 took the hold of their data pins below zero. A probe on that database
(fast corner, kit Liberty, extracted parasitics) listed every endpoint below 0.06 ns:

.. code-block:: text

   table memory 1    A_DIN[59] -0.014  [60] -0.007  [48] -0.004  [40] +0.007  [38] +0.020  [39] +0.021
                     [34] +0.022  A_MEN +0.023  A_DIN[47] +0.027
   capture memory 0  A_DIN[6] -0.013  [13] -0.002  [2] +0.004  [1] +0.017  [5] +0.027
   band memory 0     A_DIN[55] +0.007 (after sg13g2_dlygate4sd1_1)

Their setup slack was 6.98 ns (A_MEN) to 7.90 ns. The second run puts a ``sg13g2_dlygate4sd3_1`` at each of these
fifteen pins. The next endpoints below 0.06 ns are register inputs and SRAM pins at +0.030 ns and more that the
edits do not touch.

Revision A: antennas at SRAM pins
---------------------------------

Sign-off's antenna check runs check_antennas, which, like the kit's deck, counts a driver that only a higher metal
joins. The stricter form of the deck given in sign-off guidance (``signoff help closing``) was run by hand on the
GDS of the final database built from the ECO stage alone (36 minutes, one core). It read eleven gates over the
ratio of 200, all in the cumulative TopMetal2 ratio:

.. code-block:: text

   ratio    where (um)        net
   275.6    1463, 1451        FFT memory 0 A_ADDR[2]
   226.0    1439, 1450        FFT memory 0, between A_ADDR[4] and A_ADDR[5]
   200.2 to 210.3             nine more gates (FFT memory 1's north pins, table memory 0, band memory 1, logic)

Sign-off guidance lets ratios up to 220 stand. The three nets at FFT memory 0 get a diode next to the pin in the
second run. The deck was not run again on the new GDS.

Revision A: slew at band memory 0
---------------------------------

A whole run on the final database of the second run of the stage (``build/signoff/tpscan_a_r13``) passed lock,
design, size, structure, crossings, bench, equiv, parasitics, slack, corners, coverage, antenna and grid, and failed
electrical on one pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_band_ram0.u_macro/A_DIN[53] 0.7724 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_band_ram0.u_macro/A_DIN[53] 0.5292 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_band_ram0.u_macro/A_DIN[53] 0.3913 ns (at most 0.38)

The pin's driver, ``place36711`` (``sg13g2_buf_4``), stands 376 um south of it below band memory 1, so its route
runs round that macro. The ECO stage had left it so. A probe of every SRAM input's slew on that database read
0.488 ns next, well inside. The run was stopped after 26 minutes, and a third run of the stage adds a
``sg13g2_buf_4`` next to the pin, so that the long route ends at a standard-cell input (limit 2.5 ns).

Revision A: the sign-off ECO stage
----------------------------------

The third run (with a ``sg13g2_buf_4`` at A_DIN[53]) read hold -0.017 ns at that pin at the fast corner, since the
buffer sharpened its edge, and +0.011, +0.019 and +0.026 ns at capture memory 0's A_DIN[4] and table memory 1's
A_DIN[36] and A_REN. The fourth run puts a ``sg13g2_dlygate4sd3_1`` at each of the four pins instead. Its stage
lines (``make BLOCK=tpscan_a final clock-report``, commit 84495aa):

.. code-block:: text

   eco func: setup slow WNS 0.167 TNS 0.000 ns, hold fast WNS -0.030 TNS -0.030 ns
   eco_fix func: setup slow WNS 0.162 TNS 0.000 ns, hold fast WNS 0.033 TNS 0.000 ns
   eco_fix: done in 1623 s
   final: done in 265 s
   CLOCK REPORT PASS (slow, typical and fast corner, functional and shift mode)

The leads are those of the table above. The picture ``runs/final_a_signoff_eco.png`` shows this final database.

Revision B: placement
---------------------

Revision B's placement on the present netlist (routability mode on, density 0.62, no padding) ended at 5.89 m of
legalised HPWL against revision A's 5.41 m, although the old netlist had placed shorter than revision A. Its global
placer ran 1,107 iterations, 706 of them in the routability mode's inflation rounds, and finished with a weighted
congestion of 1.18 and a last rise of HPWL from 4.81 m to 5.51 m. Its global route needed 44 extra iterations and
10.30 m of wire, and before repair read -11.70 ns on a tree path whose buffers ``clkbuf_2_3_2`` and ``clkbuf_5_26_0``
took 1.36 and 1.18 ns on detoured nets.

Two scratch placements from the same floorplan, each then routed globally with no extra iterations (the first
pass's overflow, which on both revisions sits mostly in Metal4 at the SRAM pin edges, and its wire):

.. code-block:: text

   setting                               HPWL      setup     first pass overflow   wire
   routability on, density 0.62 (was)    5.894 m   +0.002    25,624                8.48 m
   routability off, density 0.62         5.078 m   +0.110    28,028                7.53 m
   routability off, density 0.58         5.179 m   +0.041    27,671                7.66 m
   revision A (routability off, 0.60)    5.409 m   +0.005    25,653 (tree stage)   8.25 m (tree stage)

The first-pass overflow is of the same size on every placement and on revision A, whose global route removes it in
a few iterations, so the wire decides. Revision B now places with the mode off and density 0.62
(``flow/tpscan_b/setup.tcl``); the flow's placement reproduced the scratch run's figures exactly.

Revision A: whole run on the sign-off ECO database
--------------------------------------------------

The whole run ``build/signoff/tpscan_a_r14`` (``signoff run signoff/tpscan_a.toml -j 4 --record``, 7,937 s to the
end of DRC, excerpt ``runs/excerpts/signoff_a_r14.txt``) on the final database of the fourth run ended SIGNOFF
FAIL. 27 checks passed, DRC, LVS, slack, electrical, gate simulation, mutants, power (70.8 mW) and IR drop among
them. The RTL match read 852 registers as different and stands open under the tool row ``tpscan_a:rtl``. The
clock check failed:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 200.57 ps (at most 150), u_sequencer.cap_step[2]$_DFFE_PN0P_/CLK; 5 of 12951 pins over

A probe read every register clock pin over 150 ps at the typical corner. Three of the five
(``u_sequencer.cap_step[2]`` and capture memory 2's read and write pin registers) hang on
``clknet_7_113_0_clk_core_regs``, whose ``sg13g2_buf_16`` stands above capture memory 3 while its loads lie below
it, so the net runs round the macro. The other two are far loads of ``clknet_7_32_0_clk_fft`` (a power unit
register) and ``clknet_7_102_0_clk_core_regs`` (a capture memory 0 pin register). The ECO stage's clock-slew pass
only upsizes a tree net's driver, and these drivers are already the largest.

A scratch build of the sign-off ECO stage with an ``sg13g2_buf_8`` ahead of the far loads of all three nets
(``signoff run --only timing,antenna`` on its final database) passed everything it ran but clocks, at 229.9 ps on
capture memory 2's write pin register: on ``clknet_7_113_0`` the new buffer only moved the detour behind it. The
edits file now moves that net's driver to the centroid of its loads (``setLocation`` and a legalisation of the
moved cell) and keeps the buffers on the two other nets.

The strict antenna deck still read 275.6 at (1463, 1450) in FFT memory 0 on the GDS with the diode at A_ADDR[2].
That pin lies at 1,448.7 um, and A_ADDR[7], at 1,464.6 um with a 1.27 mm route on Metal4 and Metal5, is the gate
under that point, so the diode moved to A_ADDR[7].

Revision B: global route and routing
------------------------------------

With the placement above, the tree stage read -0.043 ns (860 s). Global routing had no overflow after 16 extra
iterations, at 8.48 m of wire and -0.484 ns (1,514 s), against 44 iterations, 10.30 m and -2.540 ns before. The
detailed route took 3,409 s. The routed repair stage saved its database and was then killed by the 16 GB memory
limit that it ran under beside revision A's whole run, at its closing timing report, so the stage has no key and
runs again from the routed database. It needs more than 16 GB.

.. code-block:: text

   stage            before (routability on)     now (routability off)
   placement        +0.002 ns, 5.89 m HPWL      +0.110 ns, 5.08 m HPWL
   tree             -0.024 ns                   -0.043 ns
   global route     -2.540 ns, 44 iterations    -0.484 ns, 16 iterations, 8.48 m
   detailed route   not run                     3,409 s
   routed repair    not run                     killed at its closing report (16 GB)
