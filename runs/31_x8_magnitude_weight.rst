Magnitude weight of the x^8 refinement block
============================================

With the refinement decimation of the previous run, an 8PSK entry estimated exactly could still have its refined
centre a symbol rate off. The model refinement test with ``--exact`` missed 16, 24 and 22 of 300 8PSK blocks at
Es/N0 30, 20 and 17 dB, and two capture test entries at 17 dB missed.

What was run: a model study on the stored gained samples of the previous run's study (x^8 jobs, 800 exact and 2,600
random estimates), the model refinement test in several forms on the new tree and on a scratch copy of commit
95404e5, the capture unit test on both, ``make -C tests/control``, ``make -C tests/spectrum``, ``python3 -m
model.make_cases``, ``make model-test``, ``signoff run signoff/tpscan_a.toml --only lock,design,bench`` and ``make
BLOCK=tpscan_a synth`` with an OpenSTA check of its netlist. The study scripts are not committed. Mutants, coverage
and the flow past synthesis were not run.

Cause
-----

At an exact estimate the carrier line and the lines at plus and minus R and 2 R close a cycle of four over the
block, so each has a line a rate to either side and the score can only go by their heights. The squarer shifts
both parts right after each squaring until they fit 11 bits, so x^8 kept its phase and lost its magnitude. Then
the samples between symbols, whose x^8 phase is not the carrier's, count as much as those at the symbol centres,
and at a roll-off of 0.2 the line a rate off came within about 1 dB of the carrier line. Of the exact misses that
remain, 31 of 32 in the larger model run are at a roll-off of 0.2, and all 12 of the study took the line 256 bins
off.

Fix
---

The squarer carries the sum S of each sample's normalization shifts through its passes (``out_shift``, 6 bits, one
register per stage, each pass's shift added into the stage-3 register). The capture shifts an x^8 sample right by
``min(11, max(0, 29 - S))`` more before it goes to the FFT. The first shift rises by one with every doubling of
``|x|^2`` and the other two hardly move, so x^8 keeps about ``|x|^2`` of its magnitude. x^4 is left as it was. The
queue, its overrun rule and the pace are unchanged, since the shift travels beside the sample in the pipeline and
costs no pass. The model does the same in ``capture.power_m``, bit exact with the RTL in every capture test entry.

The study compared weights and offsets on the stored x^8 samples (misses of the score):

.. list-table::
   :header-rows: 1

   * - weight
     - exact, 30 / 20 / 17 dB (200 / 300 / 300)
     - random, 17 dB (1,200)
     - random, 15 dB (200)
   * - none (95404e5)
     - 10 / 11 / 23
     - 16
     - 22
   * - ``|x|^2``, 29 - S (taken)
     - 2 / 3 / 7
     - 7
     - 14
   * - ``|x|^2``, 30 - S
     - 2 / 2 / 6
     - 10
     - 21
   * - ``|x|^2``, 28 - S
     - 2 / 3 / 7
     - 9
     - not run
   * - ``|x|^4``, 2 (28 - S)
     - 0 / 1 / 5
     - 19
     - 20

Other scores on the weighted powers (side weight 2 or 8, a penalty on the lines at plus and minus 2 r, the sum of
the side windows instead of the smaller one, 4 to 10 dropped bits) changed the exact misses by at most two. A side
weight of 2 instead of 4 gave 12 instead of 15 misses of 600 in the model test at 17 dB (``--exact --esn0 17 --scale
2``) and 7 against 7 of 1,200 random estimates in the study, too small a gain to change the power unit for. A weight
on x^4 was not needed: QPSK missed none of 300 random blocks at 15 dB with or without it.

The decimation of the previous run stays. With the weight and the former step of at least 2, the model test gave 0,
3 and 69 8PSK misses of 300 at 30, 20 and 17 dB (random estimates) against 0, 0 and 2, and 4, 12 and 106 of 600
with exact estimates against 6, 8 and 18. QPSK (0, 0 and 1 of 300 in both) and the rate line (0, 0 and 1 of 600
against 0, 1 and 0) hardly differ.

Case refine8 takes carrier seed 73 instead of 72. With seed 72 the largest bin of the weighted x^8 power is the
carrier line itself, and the generator's check that the case shows the score's side windows at work failed. The
regenerated cases before refine8 equal a regeneration at 95404e5, which differs from the cases committed there. The
fade case's expectation moved although the case is QPSK. Run alone, it gives the same expectation in both trees, the
one now committed, but in a run of all cases at 95404e5 it gave the one committed there, so the generator carries
some state from one case to the next. That was not traced.

.. code-block:: text

   95404e5  FAIL capture refine_8psk_2979kbd_17db: ... carrier_bin=-85 (true 170.5)
   95404e5  FAIL capture refine_8psk_6438kbd_17db: ... carrier_bin=-329 (true 183.3)
   95404e5  FAIL capture refine_8psk_6500kbd_30db: ... carrier_bin=440 (true 184.3)
   95404e5  capture: 55 of 58 cases pass
   95404e5  FAIL refinement at 30 dB: ... centre in 0 QPSK and 16 8PSK blocks of 300 each (at most 1 and 0, 6 allowed)
   95404e5  FAIL refinement at 20 dB: ... centre in 0 QPSK and 24 8PSK blocks of 300 each (at most 1 and 0, 4 allowed)
   95404e5  FAIL refinement at 17 dB: ... centre in 0 QPSK and 22 8PSK blocks of 300 each (at most 1 and 2, 6 allowed)
   now      FAIL capture refine_8psk_2979kbd_17db: ... carrier_bin=-85 (true 170.5)
   now      PASS capture refine_8psk_6438kbd_17db: ... carrier_bin=183 (true 183.3)
   now      PASS capture refine_8psk_6500kbd_30db: ... carrier_bin=184 (true 184.3)
   now      PASS capture probe_x8_7990kbd_every_cycle: n=1 step=1.5645 gain=3 block_rms=6350 queue_peak=2 ...
   now      PASS capture refine_8psk_7990kbd_30db_every_cycle: rate_bin=256 (true 256.0) carrier_bin=154 (true 153.6)
   now      capture: 57 of 58 cases pass
   now      PASS refinement at 30 dB: ... centre in 0 QPSK and 4 8PSK blocks of 300 each (at most 1 and 0, 6 allowed)
   now      PASS refinement at 20 dB: ... centre in 0 QPSK and 1 8PSK blocks of 300 each (at most 1 and 0, 4 allowed)
   now      PASS refinement at 17 dB: ... centre in 0 QPSK and 3 8PSK blocks of 300 each (at most 1 and 2, 6 allowed)
   now      PASS  bench        16 of 16 items passed, 42 s
            figures: bench_frame_cycles=5632 bench_demod_cycles=4136
   now      make model-test: 13 passed, 0 failed

Model refinement test, seed 21 (8PSK centre misses, rate misses in brackets):

.. list-table::
   :header-rows: 1

   * - run
     - 95404e5
     - now
   * - 30 dB, 300 blocks
     - 0 (rate 0 of 600)
     - 0 (rate 0 of 600)
   * - 20 dB, 300 blocks
     - 0 (rate 1)
     - 0 (rate 1)
   * - 17 dB, 300 blocks
     - 3 (rate 0)
     - 2 (rate 0)
   * - 15 dB, 150 blocks
     - 11 (rate 0 of 300)
     - 7 (rate 0 of 300)
   * - exact, 30 / 20 / 17 dB, ``--exact``
     - 16 / 24 / 22
     - 4 / 1 / 3
   * - exact, 600 blocks each, ``--exact --esn0 30 20 17 --scale 2``
     - not run
     - 6 / 8 / 18
   * - 30 dB, 600 blocks, ``--esn0 30 --scale 2``
     - 2 (QPSK 1)
     - 1 (QPSK 1)
   * - 17 / 12 / 10 dB (600 / 300 / 300 blocks), ``--esn0 17 12 10 --scale 2``
     - 5 / 241 / 297 (rate 0 / 11 / 32)
     - 2 / 220 / 289 (rate 0 / 11 / 32)

QPSK centre and rate misses are the same in both trees, since the x^4 and rate jobs did not change.

Synthesis (``make BLOCK=tpscan_a synth``): 107,949 cells against 107,795 on 95404e5 (+154). The spectrum frame
(5,632 cycles) and the demodulator half (4,136) are untouched.

Open
----

- The requirement is still not met at exact estimates. The misses left (4, 1 and 3 of 300, and 6, 8 and 18 of
  600 in the larger run) are nearly all at a roll-off of 0.2 (7 of 8 and 31 of 32). Capture entry
  ``refine_8psk_2979kbd_17db`` (roll-off 0.35) still misses, and a probe of sixteen exact entries at roll-off 0.2
  and 17 dB, like those at 30 dB in the capture test, missed one (6,500 kBd) against two on 95404e5. Pending
  ``refinement_8psk_centre`` stays.
- The ``|x|^4`` weight would take most exact misses away but costs random estimates at 17 dB.
- Timing was checked only with OpenSTA on the synthesized netlist (slow corner, ideal clock, no wires): the
  squarer's ``shift3`` registers arrive at 3.26 ns and the capture's ``ref_i`` at 2.54 ns against 8.24 ns
  required. No layout was made.
- The accuracy table's earlier ``--esn0 17 12 10`` figures (rate 0 / 6 / 34, QPSK 0 / 1 / 9, 8PSK 5 / 258 /
  297) were not those of 95404e5, which gives rate 0 / 11 / 32, QPSK 0 / 1 / 11 and 8PSK 5 / 241 / 297. The
  table now takes the rerun of the new tree.
