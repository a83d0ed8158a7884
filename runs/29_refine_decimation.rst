Refinement decimation for the 8PSK centre
=========================================

The refined centre of an 8PSK entry could be off by R/8 at Es/N0 17 to 20 dB, where the x^8 score took a side
line a symbol rate from the carrier line or a noise bin. The model refinement test gave 10 of 300 blocks wrong at
20 dB and 90 of 300 at 17 dB.

What was run: a model study of about 9,000 stored refinement jobs (x^8 bin powers of eight blocks each, and the
gained samples of 2,800 jobs) with other scores, prefilters, nonlinearities, block counts and decimations; the model
refinement test, capture and sequencer unit tests on the new tree and on a scratch copy of commit 75b9883; ``make
cases``; ``make -C tests/spectrum``; the function checks (``signoff run signoff/tpscan_a.toml --only
lock,design,bench``); ``make model-test``; ``make BLOCK=tpscan_a synth``. The study scripts are not committed.
Mutants, coverage and the flow past synthesis were not run.

Cause
-----

The score is not the limit. Over 1,200 blocks at 17 dB and estimates of 0.73 to 1.6 times the rate, the best of
about 40 other scores (a three-bin centre, a two-bin centre, other side weights, the lines at plus and minus 2 r
added or subtracted, a penalty on unequal side lines) missed 12 to 13 where the present score missed 16. The misses
came from the floor that the resampler folded into the block. Both refinement jobs took the largest decimation n
that left a resampler step of at least 2, so the cubic resampler decimated by 2 to 4 on its own, and above 6,250
kBd there was no CIC stage at all. About 5 dB more floor than the carrier's own band then lay under the x^8 line:
at 17 dB the old rule missed 70 of 102 blocks above 6,250 kBd and 4 of 54 below 2,000 kBd.

Fix
---

Both refinement jobs now take the largest n with a step of at least 1 (``param_limit`` in the sequencer, and
``control.capture_settings``). The resampler handles steps of 1 to 4, the samples per output and so the job
lengths and cycles stay as they were, and the fill settings do not change. The score and the power unit are
unchanged. The model refinement test checks 17 dB (at most 2 QPSK and 9 8PSK blocks of 300) and tighter limits at
20 dB (3) and 15 dB (30), and has ``--exact`` for entries estimated exactly. Four 8PSK entries at 17 dB, the
reports' cases, were added to the capture unit test. The fade case's bound on its x^4 block start went from 100
to 150 samples, because the rate job at n = 5 takes 64 more input samples and the gain window still ends inside
the burst.

.. code-block:: text

   75b9883  FAIL sequencer: ... capture settings [(1, (2, 12136296), 0), ...] against [(1, (3, 6068148), 0), ...]
   75b9883  FAIL refinement at 20 dB: ... centre in 0 QPSK and 10 8PSK blocks of 300 each (at most 2 and 0, 3 allowed)
   75b9883  FAIL refinement at 17 dB: ... centre in 1 QPSK and 85 8PSK blocks of 300 each (at most 2 and 2, 9 allowed)
   now      PASS refinement at 20 dB: rate missed in 1 of 600 blocks, centre in 0 QPSK and 0 8PSK blocks of 300 each
   now      PASS refinement at 17 dB: rate missed in 0 of 600 blocks, centre in 1 QPSK and 3 8PSK blocks of 300 each
   now      FAIL capture refine_8psk_2979kbd_17db: ... carrier_bin=-85 (true 170.5)
   now      FAIL capture refine_8psk_6438kbd_17db: ... carrier_bin=-329 (true 183.3)
   now      PASS sequencer: 5 entries, 4 measured, 3 refined, frame max 321, demodulator max 727
   now      PASS  bench        16 of 16 items passed, 28 s
            figures: bench_frame_cycles=5632 bench_demod_cycles=4136
   now      make model-test: 13 passed, 0 failed

Model refinement test, seed 21 (8PSK centre misses; rate misses in brackets):

.. list-table::
   :header-rows: 1

   * - run
     - 75b9883
     - now
   * - 30 dB, 300 blocks
     - 0 (rate 0 of 600)
     - 0 (rate 0 of 600)
   * - 20 dB, 300 blocks
     - 10 (rate 0)
     - 0 (rate 1)
   * - 17 dB, 300 blocks, default run
     - 85 (rate 1)
     - 3 (rate 0)
   * - 15 dB, 150 blocks
     - 107 (rate 3 of 300)
     - 11 (rate 0 of 300)
   * - 17 / 12 / 10 dB, ``--esn0 17 12 10 --scale 2``
     - 90 / 297 / 296 (rate 1 / 81 / 194)
     - 5 / 258 / 297 (rate 0 / 6 / 34)
   * - exact estimate, 30 / 20 / 17 dB, ``--esn0 30 20 17 --exact``
     - 6 / 16 / 83
     - 16 / 24 / 22

Capture test entries at 17 dB: 75b9883 misses the 6,438 kBd entry, the new code the 2,979 and 6,438 kBd
entries. Both new misses are exact estimates.

Open
----

- At an exact estimate (r = 256) the carrier line and the lines at plus and minus R and 2 R close a cycle of four
  over the 4 R_est block, so each has lines at plus and minus r and only their heights differ, by about 1 dB at a
  roll-off of 0.2. The CIC's droop at n + 1 makes this worse at 20 and 30 dB (table). Pending
  ``refinement_8psk_centre`` stays, and the two capture entries stay in as listed misses.
- In the study, weighting x^8 by its magnitude (the normalized output shifted by the squarings' total shift, ``N >>
  (29 - S)``) cut exact-estimate misses from 10 to 2 of 200 at 30 dB and from 23 to 7 of 300 at 17 dB, and random
  estimates at 17 dB from 16 to 7 of 1,200. It needs the squarer to carry that shift through its queue. A
  stronger prefilter, (1, 2, 1) or longer, made exact estimates worse (30 dB: 32 to 100 of 200).
- Eight x^8 blocks instead of four gave no miss in 400 blocks at 17 dB (random estimates) but still 4 of 200 at
  30 dB and 17 of 300 at 17 dB for exact estimates. They would add 12,288 samples at 4 R_est, about 44,000 cycles
  an 8PSK entry at 8,000 kBd and 353,000 at 1,000 kBd, and were not made.
- A scratch run of the capture RTL with a sample every cycle on 8PSK x^8 jobs at 6,300, 7,000 and 8,000 kBd
  (n = 1, steps 1.98 to 1.56) matched the model with no overflow. The pace at 8,333 kBd and above was not run.
- Synthesis: 107,212 cells against 107,167 on 75b9883 (+45). The spectrum frame (5,632 cycles) and the demodulator
  half (4,136) are untouched.
