Finder plateau, width and centre windows
========================================

A SCAN of Gaussian carriers at 16 frames entered an 8.779 MBd carrier at roll-off 0.35, 12.3 dB above the floor,
with its centre 1.07% of the rate off (that SCAN is not one of the draws below and was not rerun). The finder study
(``tests/model/finder_spans.py 60 100``) had 31 of 549 carriers outside the specification's limits (rate within 4%,
centre within 1% of the rate), worst centre 1.70%. The carrier loop pulls in 1% of the rate, so an 8PSK entry
further off can read low or not lock.

What was run: the finder study on its own draw and on seeds 200, 300 and 400 (60 SCANs each) and on the low-rate
draw (``30 300 low``), ``make -C tests/control finder sequencer``, ``make model-test``, ``python3 -m
model.make_cases``, a Yosys synthesis of the finder alone, and ``signoff run signoff/tpscan_a.toml --only
lock,design,bench``. The scratch scripts that compared the variants below and made the Fisher-information
estimate at the end are not committed.

Cause
-----

We sorted the misses by rate, roll-off, level, neighbours and place in the span. Neighbours and span edges play no
part. The rate misses are spread over every level at 8 to 15 MBd, and the centre misses are almost all 10 to 14 dB
above the floor, at roll-off 0.35. Three things add to the scatter:

* The plateau was the mean of at most half the run. Its error moves both edges of the width window, which at 8 MBd
  and roll-off 0.35 lies on a slope of only 1.4 dB a bin, so 0.25 dB of plateau error is 1.3% of rate.
* The width window read the unsmoothed bins, 0.83 dB of scatter, also where a flat-top bin dips into the window.
* The centre window was the first 3 dB above the run level, 6 to 9 dB above the floor. For a carrier 10 dB above
  the floor that is the upper part of the skirt, where the slope in dB is shallow and the flat top is 1.4 dB away.

Fix
---

The plateau is now the mean of the largest power of two of bins not above three quarters of the run. A run of 16
bins or more reads its width from the smoothed bins, and the window starts 4.4 dB below the plateau (376 units, 384
before), which keeps the mean rate error near zero with the new plateau. The centre balance reads the smoothed bins
in the 6 dB window from 3 to 9 dB above the floor, two bins beyond each end of the run. A window that starts 3 dB above
the floor holds the steep foot of the skirts at every level. Windows that reached the flat top of a weak carrier (12 dB
wide, or 6 dB starting higher) gave more misses than before. The specification's section "Finder" states the new
steps. The new logic is a multiplexer, a 12-bit adder, a register for the centre window and two range
comparisons, and the finder still has no divider.

.. code-block:: text

   tests/model/finder_spans.py 60 100
   before 518 of 549 carriers of 8 to 45 MBd within 4% and 1%, mean rate error 0.42%, rate -5.6 to 6.9%, centre up to 1.70%
   after  537 of 549 carriers of 8 to 45 MBd within 4% and 1%, mean rate error 0.25%, rate -5.8 to 5.0%, centre up to 1.38%

   make -C tests/control finder, case finder_study_misses (SCANs 10, 14, 21, 29, 33, 48, 49, 52, 54, 57, 58, 59 of that draw)
   before FAIL finder_study_misses: 12 scans, 97 of 111 carriers within 4% and 1% | 10.45 MBd at roll-off 0.35: rate -5.21%, ...
   after  PASS finder_study_misses: 12 scans, 111 of 111 carriers within 4% and 1%
          finder: 11 of 11 cases pass

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - study, seed 100: carriers within both limits
     - 518 of 549
     - 537 of 549
   * - seeds 200, 300 and 400: carriers within both limits
     - 1,520 of 1,636
     - 1,585 of 1,636
   * - seeds 200, 300 and 400: worst rate, worst centre
     - -6.8% and +7.9%, 2.67%
     - -7.2% and +6.6%, 2.24%
   * - study, seed 100: rate error standard deviation, 8 to 12 MBd, roll-off 0.35
     - 2.33%
     - 2.02%
   * - study, seed 100: centre error standard deviation, same carriers below 15 dB above the floor
     - 0.70%
     - 0.55%
   * - low-rate draw, 1 to 8 MBd entered
     - 361 of 361, 0.90 to 1.35 times the rate
     - 361 of 361, 0.89 to 1.35 times the rate
   * - Gaussian unit test case (seed 21, 20 SCANs)
     - 170 of 179
     - 170 of 179
   * - cycles, unit test case finder_crowded
     - 22,620
     - 23,170
   * - finder cells (Yosys, ``synth -booth``, slow-corner mapping)
     - 4,304 (67,171 um2)
     - 4,435 (69,654 um2)

The bench cases scan1, workload and edge45 hold entries found by the finder and were regenerated. Their entries
moved by 0.1 to 0.4% of the rate (edge45 44,934 to 44,842 kBd, workload 20,068 to 19,958 and 10,070 to 9,979 kBd).
The bench's corner test searches its noise SCANs by the new rules and finds 90 carriers, 159 plateaus of several
bins and 175 cut windows. The function checks passed the bench with 16 of 16 items. The new testbench and cases
on the old RTL (a scratch copy of commit 3770dcd) fail, for example:

.. code-block:: text

   edge45 SCAN: entry 0 word0 0x04af8609965707b0, expected 0x04af2a09915707b0
   finder, threshold 1/16: entry 0 word0 0x04049300403b9b47, expected 0x040481003f3b9a66

What is still missed
--------------------

The goal was every carrier of the study and of a second draw. It is not met: 12 of 549 and 51 of 1,636 carriers
stay outside, and most are at roll-off 0.35 below 15 MBd. Their errors are the scatter of 16 frames and no bias.
The mean rate error is +0.25%, but at 8 to 12 MBd and roll-off 0.35 the rate error has a standard deviation of 2.0%
and the centre error one of 0.55% below 15 dB above the floor (2.2 to 2.4% and 0.52 to 0.71% in the other draws),
so the limits are about two deviations there. A
Fisher-information estimate for a raised-cosine carrier in log bins of 0.83 dB scatter, with roll-off, level and
floor unknown, gives a least rate deviation of about 1.6 to 2.1% and a least centre deviation of about 0.2 to 0.55%
at 8 MBd and roll-off 0.35 (25 and 10 dB above the floor). That estimate, from a scratch script that is not kept, suggests that no
estimator over these bins holds 4% for every such carrier. A SCAN with more frames, or a demodulator that pulls in the finder's real centre errors, is needed for
the rest. The pending row ``finder_accuracy`` keeps the new figures.

Not run for this record: the coverage and mutant checks, ``make synth`` and the outline script on a new netlist
(the frozen netlist of the specification's section "RTL freeze" no longer matches the finder), the flow, and the
spectrum, demodulator and host unit tests, whose units did not change.
