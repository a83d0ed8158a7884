Finder scatter and its bound at 16 frames
=========================================

SCANs of Gaussian carriers at 16 frames entered carriers of 8 to 12 MBd at roll-off 0.35 up to 6.2% off in rate,
each about 10 to 17 dB above the floor. The finder study (``tests/model/finder_spans.py 60 100``) leaves 12 of 549
carriers of 8 to 45 MBd outside the specification's limits, and seeds 200, 300 and 400 leave 51 of 1,636. We looked
for the step of the estimate that scatters and for how far any estimate over these bins can go.

What was run: ``tests/model/finder_bound.py 60 100 --width`` and ``tests/model/finder_bound.py 60 S`` for S = 200,
300 and 400, ``tests/model/finder_spans.py 60 100``, ``make -C tests/control finder``, and scratch versions of the
finder model for the trials below (not kept). The RTL did not change, so no synthesis, bench run, coverage or
mutant check was run.

Cause
-----

The width window's edge areas scatter. A band bin at 16 frames scatters by 0.83 dB on a carrier's flat top,
whatever the level. At 10 MBd and roll-off 0.35 the skirt falls only about 1.1 dB a bin at
its half-power point, so the 3 dB window holds about three bins an edge and each edge area moves by about 0.65 bin.
The slope goes as 1 / (roll-off x rate), so the scatter is largest at roll-off 0.35 and low rates. The plateau adds
to it, and a weak carrier reads wide because the floor lifts its skirt more than its flat top.

.. code-block:: text

   tests/model/finder_bound.py 60 100 --width
   band bin at 16 frames: 0.83 dB standard deviation, lag-one correlation 0.13
   10 MBd roll-off 0.35 10 dB alone, 200 draws: rate error +2.00% mean, 2.40% standard deviation, 1.86% with the plateau held; plateau 0.22 dB, edge areas 0.64 and 0.65 bin, correlation of their sum with the plateau -0.65
   10 MBd roll-off 0.35 25 dB alone, 200 draws: rate error +1.18% mean, 1.73% standard deviation, 1.60% with the plateau held; plateau 0.16 dB, edge areas 0.46 and 0.48 bin, correlation of their sum with the plateau -0.41
   10 MBd roll-off 0.20 10 dB alone, 200 draws: rate error +1.36% mean, 1.62% standard deviation, 1.30% with the plateau held; plateau 0.22 dB, edge areas 0.60 and 0.47 bin, correlation of their sum with the plateau -0.61

Bound
-----

The script computes the Cramer-Rao bound for a raised-cosine carrier in band bins of the measured scatter and
neighbour correlation, with centre, rate, roll-off, level and floor unknown, and the share of carriers that an
unbiased estimator at the bound leaves outside the limits. It leaves out the Hann window's spread between bins, so
the true bound is somewhat higher.

.. code-block:: text

   tests/model/finder_bound.py 60 100
      8 MBd roll-off 0.35 10 dB: bound rate 2.38% (1.19% with the roll-off known), centre 0.61%; outside rate 9.3%, centre 10.1%, either 18.5%
     10 MBd roll-off 0.35 25 dB: bound rate 1.61% (0.32% with the roll-off known), centre 0.19%; outside rate 1.3%, centre 0.0%, either 1.3%
   549 carriers of 8 to 45 MBd: outside at the bound rate 4.3, centre 1.6, either 5.8; the finder rate 5, centre 9, either 12
   8 to 12 MBd roll-off 0.35 10 to 15 dB, 37 carriers: rate 2.19% against a bound of 2.00%, centre 0.55% against 0.44%

.. list-table::
   :header-rows: 1

   * - draw of 60 SCANs
     - carriers of 8 to 45 MBd
     - outside, finder
     - outside at the bound
   * - seed 100
     - 549
     - 12
     - 5.8
   * - seed 200
     - 544
     - 17
     - 5.9
   * - seed 300
     - 546
     - 20
     - 5.8
   * - seed 400
     - 546
     - 14
     - 5.5

The finder's deviations at 8 to 12 MBd lie 5 to 13% above the bound in rate and 10 to 27% in centre (seed 100).
SPAN_CFG allows at most 16 frames, so no finder over this spectrum holds both limits for every carrier. No limit
was eased.

Trials
------

Each trial changed the finder model alone and was run on the cached band bins of seeds 100 to 400 (2,185
carriers). None reached the bound's count, so none was kept.

.. list-table::
   :header-rows: 1

   * - finder
     - within both limits
     - rate misses (high, low)
     - centre misses
   * - present
     - 2,122
     - 51 (32, 19)
     - 15
   * - width window raised by the floor's share at half power
     - 2,120
     - 51 (15, 36)
     - 15
   * - width window of 3.8 dB
     - 2,128
     - 45 (21, 24)
     - 15
   * - both of the above
     - 2,124
     - 47 (24, 23)
     - 15
   * - two windows mirrored about half power (0.2 to 0.4 and 0.6 to 0.8 of the power)
     - 2,103
     - 72 (55, 17)
     - 14
   * - centre window 1.5 to 10.5 dB above the floor, three edge bins
     - 2,124
     - 51 (32, 19)
     - 12

The floor correction centres the weak carriers' rate error (mean +1.10% to -0.29% at 8 to 12 MBd, roll-off 0.35, 10 to
15 dB) but moves as many carriers out on the low side as it brings in on the high side. Counting the plateau bins
whole changed nothing on twelve draws of 60 SCANs (6,382 of 6,545 within, as now).

Test
----

The finder unit test has a new case, finder_scatter_misses. It runs the 11 SCANs of the study's draw that hold a
carrier outside, compares the RTL's entries with the reference exactly and checks every carrier against both
limits. It is a listed miss under pending row ``finder_accuracy``, and it fails the test once it passes:

.. code-block:: text

   make -C tests/control finder
   MISS finder_scatter_misses: 11 scans, 89 of 101 carriers within 4% and 1% | ... 10.87 MBd at roll-off 0.35, 10.9 dB: rate -5.85%, centre +0.21%; ... (pending finder_accuracy)
   finder: 11 of 12 cases pass, 1 listed misses
   with both limits set to 100%: FAIL finder_scatter_misses: 11 scans, 101 of 101 carriers within 4% and 1% | a listed miss passes

Not run: the top-level testbench, coverage and mutants, synthesis and the flow, since no RTL changed; the other
unit tests; the demodulator's pull-in of the finder's rate errors, which is worked on apart.
