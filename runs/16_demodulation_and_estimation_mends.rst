Demodulation and estimation mends
=================================

What was run: model studies of each fault, the unit tests of every group, the model self-test, the top-level bench
with coverage and mutants (``signoff run signoff/tpscan_a.toml --only lock,design,bench,coverage,mutants``), the
flow's synthesis, the outline script and the four-state simulation on the new netlist, and revision A's flow from
its floorplan on. No layout of the new RTL has reached routing, and no whole sign-off run has judged one. Each
"before" figure below comes from the same test run on the RTL and model of commit 015bf2b, copied to a scratch folder.

NCO step of a refined entry
---------------------------

The sequencer's ``increment``, the NCO step per channelizer sample (the offset in tune words times 40.96), was 16
bits wide and wrapped above 1,600 tune words (390.6 kHz). The model computes it in Python integers, so the two
disagreed, and no test had an offset that large: the stand-in carrier peaks of the sequencer test and the offset of
bench case low_rate (600 words) stay below it. It is now 24 bits (largest value about 755,000 at 9 MBd). The rest
of the chain (offset words at most 18,432, the 32-bit products, the divider input) was checked for width.

A step ``offsets`` of the sequencer unit test writes three refined entries: QPSK 4,000 kBd at +800.8 kHz, QPSK
7,900 kBd at -3,857 kHz and 8PSK 6,000 kBd at -1,242 kHz.

.. code-block:: text

   before FAIL sequencer: ... offsets: capture settings [... 3277 ...] against [... 134349 ...]
   now    PASS sequencer: 5 entries, 4 measured, 3 refined

Initial tap and CMA_RADIUS
--------------------------

``tps_equalizer`` formed the centre tap's start value, radius x 768, from the unclamped CMA_RADIUS in 21 bits, so it
wrapped from 2,731 on. It now uses the clamped radius, and the model clamps to 2,047 before it saturates. Demodulator
unit-test cases ``radius_2047``, ``radius_2731``, ``radius_3000``, ``radius_32768`` and ``radius_65535`` run one
half and must all give the sums and locked bit of 2,047.

.. code-block:: text

   before FAIL radius_3000 err 1ba4aca2/1ba59dcc sig ffb09683/ffb0c9a8 locked 1/1 (rtl/model)
   now    PASS radius_* err 459469676 sig 4290032903 locked 1 (all five, 3, 4 and 6 taps)

Rate detector and the measure pass's restart
--------------------------------------------

The old detector took the sign bits of a leaky sum of the Gardner output and of a strobe-minus-midpoint magnitude
sum. At a roll-off of 0.2 the Gardner output's symbol-rate component is about 0.13 of its RMS, the magnitude
depended on the carrier phase, and near lock both signs flipped at random, so the steps random-walked the timing
integral by a few per cent (7.10 dB with six taps on a QPSK half at roll-off 0.2, the exact rate and 30 dB). Its mean response at +4% was
about a tenth of that at -4%.

The new detector (specification, section "Symbol-rate error") builds the phasor from two magnitude terms, a strobe
term and a quarter-point term, gives each sum's sign a hysteresis of level_sum / 128 from acquire symbol 40 on, uses
a lag of five symbols and steps of 1,024 to symbol 255 and 512 to symbol 511, and presets the integral at 16,384
(+1.77%), which centres plus and minus 4% in its capture range.

With the detector mended, about a quarter of the exact-rate halves at roll-off 0.2 still read more than 1.5 dB low.
The measure pass restarted from the integral alone and so left out the mean of the proportional term. About 0.05%
of rate error puts the restart half a symbol off. The demodulator now records the position at acquire sample 832
and extrapolates the restart from the measured length of the last 1,024 samples. A RESTART state takes the cycles
of four phase-search iterations (now 23), so every half still takes 4,136 cycles.

.. code-block:: text

   demodulator unit test, case qpsk_narrow_exact (QPSK, roll-off 0.2, exact rate, 30 dB, RMS 6,717, 3 taps; the same at 6)
   before FAIL qpsk_narrow_exact sig 151001980 err 30403575 under the least reading (6.96 dB)
   now    PASS qpsk_narrow_exact err 1070287 sig 151065357 locked 1 cycles 4136 (21.50 dB)

   model self-test
   before FAIL demodulator at the exact rate: 6 taps 7.23 dB, other halves 19.55 dB; 3 taps 6.96 dB, 17.83 dB
         FAIL demodulator at 4% rate error: not locked at 4% rate error (roll-off 0.2 added to the check)
   now    PASS 6 taps 24.09 dB, other halves 23.09 dB; 3 taps 21.50 dB, other halves 19.95 dB
         PASS largest loss 0.77 dB at 4% rate error; wrong input caught: not locked at 8%

The specification's table in "Symbol-rate error" now comes from ``tests/model/rate_table.py`` (24 halves a cell).
The script behind the earlier table was not in the repository, and this one gives 15 to 21 of 24 within 1.5 dB
for QPSK at roll-off 0.2 on the model of commit 015bf2b, not the 9 of 24 that the earlier table gave at +4%. Of 150 random
halves at 16 dB and plus or minus 4%, 2 read more than 3 dB under their group's median (15 before, and 6 unlocked).
At 12 dB and roll-off 0.2, 19 of 96 halves with a rate error still read more than 1.5 dB low: the Gardner loop's
own timing wanders by up to about 0.15 symbol there.

Refinement, rate line
---------------------

One block of 1,024 samples at 4 R_est holds 256 symbols. At a roll-off of 0.2 the symbol-rate line of ``|x|^2`` is
weak against the continuous part of its spectrum, which rises toward the low end of the search. A floating-point
run of the old steps picked a wrong bin in 65 of 300 blocks at roll-off 0.2 and in none at 0.35. The FFT now gets
the log of the power, a Q5.10 value from a leading-one detector in the squarer, and both refinement blocks are
smoothed by (1, 1) / 2 first, which removes much of the noise that the resampler folds in from near 2 R_est. A
neighbourhood comparison of the bins added nothing once the log was used.

.. code-block:: text

   capture unit test, ten QPSK entries of 1,500 to 4,200 kBd at roll-off 0.2
   before FAIL capture refine_qpsk_3300kbd: rate_bin=184 (true 256.0); ...3900kbd: rate_bin=161; 18 of 25 cases
   now    capture: 25 of 25 cases pass, every rate_bin=256

Refinement, carrier line
------------------------

The x^8 spectrum of a pulse-shaped 8PSK carrier holds lines at 8 df plus and minus the symbol rate nearly as strong
as the carrier line, and the largest bin over all bins picked one of them in 52 of 180 floating-point blocks. The
power unit now keeps the x^M bin powers in the averaging memory, which nothing else uses in a MEASURE, and a second
pass scores each bin as ``P[k] + g min(W[k - r], W[k + r])`` with three-bin sums W, the rate bin r of the first
block and g = 2 for x^4, 4 for x^8. Only the carrier line has a line on both sides. The pass adds about 3,100
cycles to the x^M job. Removing the amplitude modulation before the eighth power made the side lines stronger and
was not used.

.. code-block:: text

   capture unit test, six 8PSK entries of 3.0 to 4.0 MBd estimated 1.1 to 1.5 times the rate, 0.3 of the range up
   before FAIL capture refine_8psk_3000kbd: carrier_bin=386 (true 153.6), and 367, -43, 336, 376 for four more
   now    every carrier_bin=154

   model refinement test (tests/control/test_refinement.py, random QPSK and 8PSK, both roll-offs,
   estimates 0.73 to 1.6 times the rate, offsets up to 0.95 of the range)
                    rate misses      QPSK centre      8PSK centre
   before, 30 dB      84 of 600        3 of 300         86 of 300
   now,    30 dB       0 of 600        0 of 300          6 of 300
   before, 20 dB      49 of 300        0 of 150        102 of 150
   now,    20 dB       0 of 300        0 of 150         25 of 150
   before, 15 dB     111 of 300       13 of 150        147 of 150
   now,    15 dB       0 of 300        0 of 150        125 of 150

The 20 and 15 dB lines are ``--esn0 20 15`` runs of the same test on both trees (seed 21). 8PSK refinement of the
centre therefore works at high Es/N0 only.

Bench case refine8 (8PSK, 3.5 MBd, estimate 1.3 times the rate, 0.3 of the range below the carrier, seed 72) is a
carrier whose largest smoothed x^8 bin is a side line: with the model's score replaced by the plain power the
refined centre lands 1,791 tune words off, with the score 1 word. The first seed tried (71) left the side lines
below the carrier line once the block was smoothed, and the sign-off mutant that freezes the score's lower window
register (``tps_power``, ``below_power``) survived it. With seed 72 it is caught. On the RTL of commit 015bf2b the bench fails
that case on its sums.

Finder
------

With 16 frames averaged, the largest smoothed bin of a run lies 1 to 2 dB above the carrier's mean level, so the old
edges were read 1 to 2 dB down instead of 3 dB: a floating-point run of the documented steps on averaged Hann
periodograms gave a mean rate error of -4.8%, 518 of 915 carriers outside plus or minus 4%. Smoothing in the log
domain also narrows steep edges, which took a 1.27 MBd carrier below 1,000 kBd. The finder now takes the plateau as
the mean of the middle 2^k bins of the run, the width as an area of the unsmoothed bins over the window from 4.5 to
1.5 dB below the plateau, and the centre as a balance of the smoothed bins over the first 3 dB above the run level
(specification, section "Finder"). It has no divider now. Entries are written up to 46,800 kBd with the rate field
limited to 45,000, so that a 45 MBd carrier read a little high keeps its entry.

.. code-block:: text

   finder unit test, case finder_gaussian (20 SCANs of 3 spans, 179 carriers of 8 to 45 MBd)
   before FAIL 65 of 179 within 4% and 1%, mean rate error -4.74%, rate -15.2 to 1.6%; 1 below 8 MBd without an entry
   now    PASS 170 of 179 within, mean rate error 0.24%, rate -4.7 to 5.3%, centre up to 2.01%

   tests/model/finder_spans.py 60 100 (60 SCANs, 549 carriers of 8 to 45 MBd, 10 to 25 dB above the floor)
   before 193 within both limits, mean rate error -5.03%
   now    518 within both limits, mean +0.42%, 1.84% standard deviation, worst -5.6% and +6.9%;
         centre 0.38% standard deviation, worst 1.70%

The requirement asks for every such carrier, and 31 of 549 miss, 22 of them at roll-off 0.35 and 25 below 15 MBd,
where the scatter of a smoothed bin at 16 frames (about 0.5 dB) moves an edge by about 1% of the rate. The tests
pass at 90% of carriers within both limits; that is their own bar, not the requirement's. A finder search takes
about 22,000 cycles (22,620 with 64 entries, 21,963 before).

The bench's corner test searches the band bins of its noise SCANs again by the specification's rules and compares
the table. Its reference was rewritten to the new steps; on the new RTL the old reference failed
(``finder, threshold 1/16: STATUS.entry_count 64, expected 52``). It now requires the noise to reach a plateau of
several bins, a run at an end of the range and a window clipped at both ends (159, 3 and 167 of them, 88 carriers).

Function checks
---------------

``signoff run signoff/tpscan_a.toml --only lock,design,bench,coverage,mutants --out build/signoff/func4 -j 8``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     15 of 15 items passed (lines 99.5%, branches 98.4%)
   PASS  mutants      2 of 2 items passed (26 of 30, 86.7%; control draw 18 of 20, 90.0%)
   figures: bench_frame_cycles=5632 bench_demod_cycles=4136

The earlier run of the same set, before case refine8, caught 25 of 30. The survivors are
``u_demod.u_mer.partial_signal`` never reset, ``u_capture.smooth_valid`` never reset (it is written in every cycle,
from zero while the reset holds the sample valid low), ``~st_req`` stuck at 1 in the band arbiter,
``u_capture.u_squarer.second_low1[8]`` stuck at 1 (it adds 256 to a product that the normalization to 11 bits and
the log's ten bits drop at the capture's levels, so only a refinement decision on the edge of a bin could show it),
the FFT's ``GEN_RUN`` case match and the Gardner loop's ``preloading``. None was decided by the check.

Every unit test passes (``make unit-tests``, 72 s: spectrum 6 cases and the negative checks, demodulator 16 cases
at the delivered 3 taps, control capture 25 and finder 10 cases, sequencer, the refinement test, host 3,357 checks
and its fault run), and so does the model self-test (13 passed).

Synthesis and outlines
----------------------

``make synth``: 106,423 cells, 1.564 mm2 mapped (102,462 and 1.503 mm2 before). The sign-off size check
(``--only size``) counts 100,110 cells, buffers and ties aside, against 102,000. Per unit, in syntheses of the unit
alone, the power unit gained about 1,840 cells, the capture 600, the demodulator 1,840, and the finder lost 150.
The outline script reads 50.1% on the old width, outside the floorplan check's 0.5 points, so the outlines were set
again from this netlist: revision A 4,440.5 x 1,640 um (49.0%), revision B 3,959.6 x 1,640 um (55.0%). The
four-state simulation passes on the netlist (``XCHECK PASS: 30 STATUS reads``).

Quick syntheses of single units put the new logic within the period before layout, except the demodulator's 34-bit
restart-position subtraction, at -0.20 ns with no wires in a synthesis of ``tps_demod`` alone (the phase search it
replaced read -0.33 ns in the same run and was closed by the flow).

Layout on the new outlines
--------------------------

Both revisions were placed on their new outlines, then taken through the tree and global-route stages (flow of
commit 674e91a for the tree), with CI and each other beside them on separate cores.

.. code-block:: text

   stage                          revision A                        revision B
   place                          +0.005 ns, hold -0.287, 1,901 s   +0.002 ns, hold -0.291, 1,872 s
   tree, first (flow 42661b4)     -0.733 ns, TNS -2.734             not run
   global route, first            -0.769 ns, TNS -13.323, overflow 0 not run
   tree (flow 674e91a)            -0.126 ns, TNS -1.789, 933 s      -0.024 ns, TNS -0.100, 768 s
   global route                   -0.460 ns, TNS -5.863,            -2.540 ns, TNS -44.169,
                                  hold -0.187, 14 extra iterations  hold -1.412, 45 extra iterations

On revision A's first tree the second setup repair left 37 ``sg13g2_buf_1`` rebuffer cells in series, each driving
only the next, between two gates of the timing integral's adder (``u_demod.loop_cfg[37]`` to
``u_demod.u_gardner.integral[4]``), about 4.5 ns of delay, and the global-route repair kept the chain. The tree stage
now takes every rebuffer cell with a single load out after its second setup repair (114 on this tree), repairs
design rules and runs a last setup repair without buffering. Revision A's worst path after the new tree is the same
integral path as a real path (the timing ki shift register, 1.5 ns of repeaters away, then the shifter and the
saturating adder), at -0.126 ns. After its global-route repair the worst paths are the demodulator's restart
position (``u_demod.extrapolation`` to ``u_demod.position``, the 34-bit subtraction), at -0.460 ns. Revision A's
detailed routing was started from that database, since the routed repair of the earlier layouts recovered more than
that (-0.320 ns at global route to +0.097 ns after the repair stage).

Revision A's detailed routing took 2,557 s and left no antenna violation. On its extracted layout the repair stage
began at -0.247 ns (TNS -1.462) and hold -0.398 ns. Its setup repair ended at +0.032 ns by its own estimate, but
after the rerouting of the repaired nets and a new extraction the stage reads -0.707 ns (TNS -4.719) and hold
-0.205 ns (TNS -1.513), 2,399 s in all. The worst paths are now the power unit's, from ``u_power.pipe_bin`` to
``u_power.lower1_5``, through two ``sg13g2_buf_1`` fanout buffers of the placement stage that take 1.29 and 0.60 ns
on their extracted wires. The ECO stage, which judges drive strength on the extracted nets, then resized 931
drivers, buffered 485 at the driver and split 4 nets by fanout, moved nine SRAM clock taps and upsized 11 clock
drivers (``build/tpscan_a/eco_edits.txt``), and its sessions printed no ``STA-1652`` warning, since the ECO's nets
are named apart now. The final stage wrote the database and GDS (``runs/final_a_mends.png``); the flow took 10,563 s
from the tree stage on.

.. code-block:: text

   route func: setup slow WNS -0.247 TNS -1.462 ns, hold fast WNS -0.398 TNS -65.504 ns   (repair_before)
   repair func: setup slow WNS -0.707 TNS -4.719 ns, hold fast WNS -0.205 TNS -1.513 ns
   eco_edit func: setup slow WNS 0.156 TNS 0.000 ns, hold fast WNS -0.247 TNS -22.367 ns
   eco func: setup slow WNS 0.167 TNS 0.000 ns, hold fast WNS -0.030 TNS -0.030 ns

The one hold miss left is at band memory 0's data input ``A_DIN[55]`` at the fast corner (-0.030 ns, from
``u_band_ram0.data_pin[55]`` through one ``sg13g2_buf_4``), the kind of miss that the earlier layouts' sign-off ECO
stages mended with a delay cell. ``make clock-report`` on the final database ends CLOCK REPORT FAIL at the slow
corner in the functional mode on five SRAM clock leads outside 0.5 to 0.9 ns, the kind that the earlier layouts'
sign-off ECO stages mended by name:

.. code-block:: text

   FAIL u_capture_ram0.u_macro/A_CLK: lead 0.965 ns outside 0.50 to 0.90
   FAIL u_capture_ram2.u_macro/A_CLK: lead 0.353 ns outside 0.50 to 0.90
   FAIL u_capture_ram3.u_macro/A_CLK: lead 0.365 ns outside 0.50 to 0.90
   FAIL u_table_ram0.u_macro/A_CLK: lead 1.069 ns outside 0.50 to 0.90
   FAIL u_table_ram1.u_macro/A_CLK: lead 0.919 ns outside 0.50 to 0.90
   slow func clk_core: 12,649 sinks, insertion 3.063 to 4.180 ns, skew 1.117 ns

The sign-off ECO stage and sign-off were not run on this database.

Revision B's global route needed 45 extra iterations to remove overflow, against 14 on revision A and 15 to 39 on
the earlier layouts of revision B, and read -11.702 ns before its repair, on the power unit's squares
(``u_power.square_3`` to ``u_power.power1_4``) with wire buffers of up to 2 ns between gates. Its session for
rebuffer chains (``flow/tpscan_b/grt_chains.tcl``) took 156 chained cells out, and the stage ended at -2.540 ns and
hold -1.412 ns. That is far from met, so revision B's flow was stopped before detailed routing. The cause was not
found: the power unit's registers sit in the same channels between the west columns as on revision A (10% to 90%
of their x from 451 to 1,692 um against 361 to 1,849 um). The global route's wire is 10.30 m against revision A's
8.76 m, with Metal2 and Metal3 at 54% and 55% of their resources against 46% and 47%, and Metal4 and Metal5 at 18%
and 20%. The congestion map was not read.

Not run
-------

The flow beyond global routing for revision B, revision A's sign-off ECO stage and views,
and every layout, timing, DRC, LVS, RTL match, gate simulation and power check of sign-off on the new RTL. The flow changes of commit c8b3fc5 (routed sessions
read the SDC again after the parasitics, the ECO's nets named apart) have not run on a routed database yet.
