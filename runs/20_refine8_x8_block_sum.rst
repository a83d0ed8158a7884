8PSK refined centre from four x^8 blocks
========================================

What was run: a model study of the x^8 spectrum on stored capture blocks, the model refinement test
(``tests/control/test_refinement.py``) on the old and the new code, the capture and spectrum unit tests, the bench
cases regenerated with ``python3 -m model.make_cases``, and the function checks (``signoff run
signoff/tpscan_a.toml --only lock,design,bench``). The "before" figures come from the same tests run on the RTL and
model of commit 3770dcd in a scratch checkout, with a stand-in ``capture.block_span`` that gives the old lengths.
Coverage, mutants, the flow's synthesis and layout were not run.

Cause
-----

The capture's x^8 block holds 1,024 samples at four samples per estimated symbol (256 symbols). Over 600 stored
8PSK blocks the carrier line stood 18 to 19 dB over the median bin at Es/N0 30 dB, 13 to 14 dB at 20 dB and 9 to
10 dB at 17 dB, and the side lines a symbol rate away only 1.5 to 2 dB below it. The largest of the 1,024 noise
bins of an exponential spectrum lies about 10 dB over the median, so at 17 to 20 dB a noise bin often wins, and
at 30 dB a side line sometimes does. Other scores (the sum of the three lines, the centre as a three-bin window,
other side weights) moved misses between noise and side lines without lowering their sum much. A (1, 2, 1)
prefilter took about a quarter of the misses out at 17 and 20 dB but doubled the side-line misses at 30 dB, and
weighting x^8 by the sample magnitude gained less than 1 dB.

Fix
---

For 8PSK the x^M job runs over 10,240 samples and passes on the first 1,024 of every 3,072. The FFT takes the four
blocks as one job of four frames, and the power unit sums their bin powers in the averaging memory as it does for
the frames of a span. The score drops ten low bits of the sum instead of eight. The gap of 2,048 samples outlasts
the FFT's 4,608 cycles between frames, because below 9,000 kBd the samples come at most one in 2.78 cycles. QPSK
jobs are unchanged bit for bit. The refinement of an 8PSK entry takes 9,216 more samples at 4 R_est (about 265,000
cycles at 1,000 kBd, 33,100 at 8,000 kBd). The spectrum frame and the demodulator half keep their 5,632 and 4,136
cycles.

A Yosys synthesis of each changed unit alone (flattened, mapped to the slow library with ABC, scratch script) gives
19,098 to 19,118 cells for the capture, 7,630 to 7,602 for the power unit and 9,733 to 9,717 for the FFT, 24 fewer
in all and 1,140 um2 more. The change is within the scatter of ABC, so the size check's count should move by well
under 100 cells. The flow's synthesis was not run.

.. code-block:: text

   before  FAIL capture refine_8psk_6350kbd_20db: ... carrier line in bin 501, true 245.8
           capture: 32 of 33 cases pass
   now     PASS capture refine_8psk_6350kbd_20db: rate_bin=256 (true 256.0) carrier_bin=246 (true 245.8)
           capture: 33 of 33 cases pass
   before  FAIL refinement at 20 dB: ... centre in 0 QPSK and 56 8PSK blocks of 300 each
   now     PASS refinement at 20 dB: ... centre in 0 QPSK and 10 8PSK blocks of 300 each
           PASS  bench        16 of 16 items passed, 38 s

Model refinement test, 8PSK centre misses (seed 21; 17 dB with ``--esn0 17 12 10 --scale 2``, 30 dB also with
``--esn0 30 --scale 2``):

.. list-table::
   :header-rows: 1

   * - Es/N0
     - before
     - after
   * - 30 dB
     - 6 of 300 (21 of 600 at scale 2)
     - 0 of 300 (1 of 600 at scale 2)
   * - 20 dB
     - 56 of 300
     - 10 of 300
   * - 17 dB
     - 164 of 300
     - 90 of 300
   * - 15 dB
     - 141 of 150
     - 108 of 150
   * - 12 dB
     - not run
     - 297 of 300

QPSK is processed as before. At 30 dB and scale 2 it misses the same two blocks before and after, both at
roll-off 0.35 with the estimate at 0.75 times the rate, where the side line below the carrier wraps past bin 512.

Open
----

- The goal of no miss at 17 and 20 dB is not met (pending ``refinement_8psk_centre``). At 20 dB most misses are
  side lines with the estimate above 1.2 times the rate. At 17 dB the summed line still stands only a few dB above
  the largest noise bin.
- No bench case plays an 8PSK entry below 30 dB. The new entries at 20 dB are in the capture and spectrum unit
  tests.
- No assertion checks that the window takes each x^8 block from its first sample. The margin rests on the gap
  derived above.
