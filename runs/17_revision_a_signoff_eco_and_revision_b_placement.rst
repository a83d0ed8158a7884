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
