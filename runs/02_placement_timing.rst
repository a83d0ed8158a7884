Placement timing of revision A
==============================

Three placements of the full netlist on the revision A outline decided how the flow places and where the RTL
needed pipelining. Each ran ``make place`` (four threads), timed setup at the slow corner and hold at the fast
corner with ideal clocks and placement parasitics (``build/tpscan_a/place_func_timing.txt``).

First run: plain placement
--------------------------

Global placement was not timing driven and only ``repair_design`` followed it::

   place func: setup slow WNS -7.958 TNS -2363.047 ns, hold fast WNS -0.296 TNS -179.873 ns

The worst path ran from the FFT's twiddle register through eight fanout buffers (5 ns) into the Booth-encoded
butterfly product (10 ns). The same unit had 0.10 ns of slack before layout, so placement had added the wires and
the fanout buffering of the multiplier inputs. Every arithmetic unit failed by 1 to 8 ns.

Second run: timing-driven placement and setup repair
----------------------------------------------------

``global_placement -timing_driven`` and ``repair_timing -setup`` after the scan stitching took the failing
endpoints from thousands to 136 and the worst slack to -1.64 ns before legalisation; after detailed placement::

   place func: setup slow WNS -3.391 TNS -125.008 ns, hold fast WNS -0.297 TNS -181.884 ns
   place shift: setup slow WNS 6.084 TNS 0.000 ns, hold fast WNS -0.297 TNS -181.884 ns

Worst slack per unit from the placed database (all failing endpoints):

================== ========== =========
unit               worst (ns) endpoints
================== ========== =========
FFT                -3.39      50
power              -2.34      39
demodulator MER    -1.58      25
capture resampler  -0.55      16
window             -0.43      4
demodulator CORDIC -0.36      5
Gardner            -0.27      35
finder             -0.02      3
================== ========== =========

The cause in every unit was the same: the final adders of products and the long sums map to ripple carry at about
0.16 ns a bit. The spectrum engine, the capture chain and the finder were pipelined (partial products summed in a
registered stage, one operand register per product, sums split with a registered carry) until every flop-to-flop
path showed 2.5 ns of slack before layout, which covers what placement added. The hold misses are the SRAM input
holds (0.30 ns at the fast corner with ideal clocks), which the clock tree is planned to cover by clocking the macros
early (design review DR11).

The place stage took 27 minutes, most of it in timing-driven global placement and repair. The same flow on the
netlist with the host fixes of commit 15a7a7a gave WNS -4.043 ns and TNS -134.4 ns, again in the FFT products, so
the worst slack moves by about half a nanosecond between netlists that differ away from the critical paths.

Third run
---------

After the pipelining of the spectrum engine, the capture chain, the finder and the demodulator (commit 2474220),
the same flow on the outline of 4,280 x 1,640 um gave::

   place func: setup slow WNS -0.258 TNS -0.807 ns, hold fast WNS -0.297 TNS -175.256 ns
   place shift: setup slow WNS 5.914 TNS 0.000 ns, hold fast WNS -0.297 TNS -175.256 ns

Setup repair ended with 13 failing endpoints, the worst a recovery path of the core reset tree into the intake
(``u_intake.settle_count[14]/RESET_B``), and after legalisation the worst is a carry chain of the power unit's
averaging sum (``u_power.square_3[99]`` to ``u_power.power1_4[20]``). Both are within the 0.43 ns (5% of the
period) that we allow at this stage. The floorplan check passed on this database (netlist utilization 49.1%, eight
chains of 302 and 1,703 to 1,704 flops, 12,228 scan flops).

============ ======= ======== ========
run          WNS     TNS      failing
============ ======= ======== ========
plain        -7.958  -2363.0  thousands
timing       -3.391  -125.0   136 before legalisation
pipelined    -0.258  -0.807   13 before legalisation
============ ======= ======== ========

Fourth run: the landing's CI
----------------------------

``.ci/run`` on a fresh clone of commit 55121ad (empty HOME, empty build folder) passed all five steps in about 32
minutes and placed the design again, with the stitch fix of commit bc4269e in the netlist::

   place func: setup slow WNS -0.874 TNS -2.968 ns, hold fast WNS -0.298 TNS -176.933 ns
   place shift: setup slow WNS 5.675 TNS 0.000 ns, hold fast WNS -0.298 TNS -176.933 ns

Five endpoints fail, all in one sum of the power unit's partial squares (``u_power.component_1[48]`` to
``u_power.cross_2[62..66]``). This misses the 0.43 ns we allow at placement, and it is the next RTL fix: that sum
needs the same split with a registered carry as the other long sums. Between run 3 and run 4 the worst slack moved
by 0.6 ns on netlists that differ only in the stitch unit, so placement noise is of that order too. The floorplan
check and the early sign-off run passed on this database as well.

Not run: clock tree, routing and sign-off timing. Every figure here has ideal clocks.
