Rate detector in four gears and measure sums that end with the half
===================================================================

The finder's rate estimates of carriers at and above REFINE_CFG err by up to 7.2% below and 6.6% above the
carrier's rate at 16 frames. Entries written with those errors read 6.9 to 9.1 dB at Es/N0 16 to 20 dB and a
roll-off of 0.2, where 15 to 18 dB is due. A found carrier's reading must not depend on the finder's miss.

What was run: the demodulator model with the timing integral, the detector output and the sums' phasor recorded per
symbol (scratch scripts and a scratch copy of the model with the detector's constants as variables, not committed),
the new ``tests/model/rate_wide_table.py`` on the model of 75b9883 and on the new one, ``tests/model/rate_table.py``,
the demodulator unit test on the old and the new RTL, ``python3 -m model.make_cases``, ``make model-test``,
``tests/model/carrier_table.py --seeds 8``, the function checks (``signoff run signoff/tpscan_a.toml --only
lock,design,bench``) and ``make BLOCK=tpscan_a synth``. Mutants, coverage and the flow were not run.

Sign convention: the tables give the estimate's error as the finder states it, R_est / R - 1. The model and the
specification's section "Symbol-rate error" use the carrier's rate over the estimate, R / R_est - 1, so the finder's
-7.2% and +6.6% are +7.8% and -6.2% there.

Cause
-----

Two limits of the timing loop. An estimate 4.4% or more above the carrier's rate runs the measure pass past the end
of the half, and the interpolator's window wraps to the first samples, so the last symbols are summed from wrong
samples. And the rate detector's mean output fell to zero 5% to 6% above the preset, which the finder's -7.2%
leaves at +6%. With the integral held the detector's mean output was -0.03 to -0.07 at rate errors of 25 to 40%,
where its sums no longer see the carrier's turning, and about zero on noise alone. The data's own noise in the
strobe and quarter terms is correlated between neighbouring symbols, with the quarter term leading, and it turns the
slow sums' phasor backwards. A carrier above the estimate has to turn the phasor forwards against that bias, so the
detector's range is asymmetric. Traced halves at the edges are failed pull-ins: the integral runs away from the
carrier's rate, to 7% to 14% off by acquire symbol 511.

.. code-block:: text

   half (8PSK, roll-off 0.2, Es/N0 18 dB, R / R_est - 1 = +7.76%)   integral error at symbol 255 / 511 / 927
   RMS 4300 seed 8        MER 8.76 locked 0                        -8.43%  -9.49%  -9.43%
   RMS 7900 seed 6        MER 8.65 locked 0                       -10.80% -13.97% -13.60%
   RMS 7900 seed 7        MER 13.26 locked 1                       -2.69%  -0.06%  -0.03%

Fix
---

* The rate detector steps the integral by 2,048, 1,024, 512 and 256 per decision in gears that end at acquire
  symbols 192, 320, 448 and 640, where it stepped by 1,024 up to 255 and 512 up to 511.
* In the first gear both sums leak a quarter instead of an eighth and the hysteresis is halved to level_sum >> 8. A
  faster leak lets more of the carrier's own turning through against the bias, and moves the zero of the mean output
  from 5% to 6% to 6% to 7% (model, integral held, QPSK, roll-off 0.2 and 0.35, Es/N0 14 and 30 dB).
* The Gardner unit records the first measure sample whose window reaches past sample 2,047, and the demodulator sums
  no symbol from that sample's symbol on. The pass keeps its 2,176 samples and 4,136 cycles.

Variants tried on 384 halves at R / R_est - 1 of -6.2%, -4%, +4% and +7.8%, Es/N0 16 to 20 dB (halves more than
1.5 dB under the exact rate): the sums' end alone 43 (45 before), steps of 2,048, 1,024 and 512 to symbols 255,
383 and 511 29, a leak of a quarter throughout 13 to 25 but then 47 of 240 misses at plus and minus 1 to 4%, Es/N0
11 dB and input SNR 12 dB against 26, the chosen schedule 9 (2 and 5 at the edges). Presets of +2.2% to +3% only
traded one edge for the other. A constant bias step against the backward turning (1/16 and 1/8 of the gear's step)
doubled the misses, and sums updated every second symbol lost the detector's output altogether.

Results
-------

``tests/model/rate_wide_table.py``, 3 taps, 20 draws of each modulation, roll-off, level and estimate error, halves
that unlock or read more than 1.5 dB under the same draw at the estimated rate, summed over QPSK and 8PSK at both
roll-offs (80 halves a level, Es/N0 16, 18 and 20 dB together):

.. list-table::
   :header-rows: 1

   * - estimate error
     - Es/N0 16 to 20 dB, before
     - after
     - 11 dB (QPSK), 14 dB (8PSK), before
     - after
   * - -7.5%
     - 105 of 240
     - 44
     - 63 of 80
     - 33
   * - -7.2%
     - 77
     - 30
     - 43
     - 21
   * - -6.0%
     - 12
     - 6
     - 19
     - 21
   * - +6.0%
     - 42
     - 5
     - 36
     - 11
   * - +6.6%
     - 51
     - 5
     - 42
     - 11
   * - +7.5%
     - 140
     - 32
     - 65
     - 26
   * - total
     - 695 of 1,920
     - 245
     -
     -

At -7.2% and 16 to 20 dB, 17 of the 30 misses are 8PSK at a roll-off of 0.2 and 7 QPSK at 0.2.
``tests/model/rate_table.py`` (plus or minus 1 to 4%) gives 60 of 1,920 misses against 57 before, 43 of them at
the lowest level, where the exact-rate reading scatters by about 2 dB.

The demodulator unit test has four new halves at roll-off 0.2, each held to a reading no more than 1.5 dB under its
twin at the estimated rate. On the RTL and model of 75b9883 all four fail and the other 27 cases pass:

.. code-block:: text

   qpsk_estimate_low  mer   7.03 dB (set 15.5) locked 1 err 29937112 sig 150973730 cycles 4136
   psk8_estimate_low  mer   8.41 dB (set 17.5) locked 0 err 21770152 sig 151003258 cycles 4136
   FAIL qpsk_estimate_low sig 150973730 err 29937112 under the least reading, 256 sig / err below 5107
   FAIL psk8_estimate_low not locked where a least reading is set
   FAIL qpsk_estimate_high sig 150984573 err 30061868 under the least reading, 256 sig / err below 3833
   FAIL psk8_estimate_high not locked where a least reading is set

On the new RTL 31 of 31 cases pass bit exact with 4,136 cycles, the two slow halves with 147.6 x 10^6 in the signal
sum (about 1,000 symbols summed). The regenerated bench cases change only their expected sums. Bench case rate_err
reads 16.15, 16.10 and 16.23 dB at +4.2%, 0 and -3.8% (16.14, 16.15 and 16.22 before) and workload's 20 MBd carrier
16.20 dB (16.18). The function checks give:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 30 s
   figures: bench_frame_cycles=5632 bench_demod_cycles=4136

``make model-test`` at first failed two checks, because their wrong input of 8% rate error now reads right. The
wrong input is now 12%, which reads 7.3 dB and does not lock, and the run passes 13 of 13 (largest loss 0.81 dB at
4% rate error).

``tests/model/carrier_table.py --seeds 8`` (carrier loop at offsets of up to 3% of the rate, exact symbol rate)
moves by a half or two a cell against the specification's table, within the spread of its 0.2% rows. At 2% and
-2%, locked and within 0.5 dB, of 32 halves: QPSK at roll-off 0.2 32 and 26, 32 and 29 (32 and 26, 32 and 31
before); 8PSK at roll-off 0.2 26 and 21, 28 and 20 (25 and 20, 27 and 19). The carrier loop's own table was not
rewritten here, as the carrier loop changes beside this work.

Size: ``make BLOCK=tpscan_a synth`` gives 107,449 cells against 107,167 on 75b9883, 282 more. The gear and leak
selects are decoded from the symbol count ahead of the registered sums and step. No timing report was run.

Open
----

The finder's worst rate errors still cost some readings, most of them 8PSK at a roll-off of 0.2, so pending
``finder_accuracy`` keeps the figures. The detector's range, from about -9% to +6.5% of remaining error after the
+1.77% preset, is hardly wider than the finder's errors, and the backward turning of the sums is the limit. A
detector whose terms do not share samples between neighbouring symbols, or a correction of the bias that follows
the level, are untried. ``rate_pullin_12db`` stays at 60 of 1,920. No bench case covers the wide rate errors, only
the demodulator unit test and the model tables. The lock check of the function run compared nothing, as the
worktree has no lock files.
