Timing loop pull-in at the finder's worst rate errors
=====================================================

Two faults were open against the timing loop on commit c42ee30. Entries of 10 to 40 MBd written with the finder's
worst rate estimates (7.2% under or 6.6% over the carrier's rate) read 6.7 to 9.1 dB where 15 to 18.5 dB was due,
and a QPSK carrier at Es/N0 11 dB, 4% slower than its entry of 20,000 kBd, read 6.22 dB with locked set against
9.91 and 9.70 dB at the exact rate. We tried to mend both in the demodulator model first. No variant met the
requirement without losing elsewhere, so the RTL and the model are unchanged and both faults stay open.

What was run: the model studies ``tests/model/rate_table.py`` (with and without the new ``--small``),
``tests/model/exact_rate.py`` and, for every variant below, scratch copies of these studies with the model's
constants or functions replaced. The scratch scripts are not committed. ``make -C tests/demod`` ran with the two
new cases, and ``make model-test`` ran. No RTL was changed, so no synthesis was run. The top-level bench, the other
unit tests, coverage and mutants were not run.

Cause
-----

At the finder's worst errors the misses are failed pull-ins. For the 20 QPSK halves at roll-off 0.2 and Es/N0 18 dB
at each of the two errors, each of the 14 misses ended the acquire pass with its timing integral 0.99% to 13.3% of
the rate off the carrier, and every half that read right ended within 0.13%. The rate detector's mean output is too
weak 5% to 8% from the estimate to bring the integral in within its 504 symbols. By the leak's response, its sums
keep only about a third of the phasor's amplitude at 6% of rotation a symbol, while the noise in them does not
shrink.

At the requirement's own errors of 1% to 4% the misses are mostly not failed pull-ins. The same table with rate
errors of only 0.1% to 0.3% (``rate_table.py --small``) gives 66 misses of 1,920 against 54 at 1% to 4%, 46 of them
in the row at MER 10 dB. Of the 15 QPSK misses at roll-off 0.2 and Es/N0 11 dB in that run, 9 ended the acquire pass
with the integral 0.44% to 1.32% off the carrier's rate and the other 6 restarted the measure pass 0.16 to 0.44
symbol from the phase at the end of the acquire pass. In eight traced halves the detector's second gear took 51 to 90
steps of 512 between acquire symbols 256 and 511. In the five of them that read low it left the integral 0.5% to 1.4%
off at symbol 512, and the narrow integral still held most of that at the end of the pass. At SNR 18 and 24 dB the
same run has QPSK halves at roll-off 0.2 that read up to 5.06 and 3.41 dB under the exact-rate draw, as in pending
row restart_exact_rate. A half's reading at MER 10 dB therefore already scatters this way at any rate error.

Variants
--------

Misses of the finder's worst errors (-7.2% and +6.6%, Es/N0 16 to 20 dB, 480 halves as in the wide table), of the
rate table (1,920 halves at 1% to 4%), of the same table at 0.1% to 0.3%, and the exact-rate halves at 30 dB
(``exact_rate.py``, under 17 dB or unlocked of 200, lowest). An empty cell was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - variant
     - worst errors
     - rate table
     - 0.1% to 0.3%
     - exact rate
   * - present detector (commit 7e17d36)
     - 123
     - 54
     - 66
     - 0, 17.61 dB
   * - preset 24,576 (2.6%)
     - 141
     -
     -
     -
   * - preset 32,768 (3.5%)
     - 206
     -
     -
     -
   * - leak 1/4
     - 75
     - 101
     -
     - 0, 17.60 dB
   * - leak 1/4, hysteresis level_sum >> 8
     - 74
     -
     -
     -
   * - leak 1/4, lag 4, 3 or 6 symbols
     - 94, 161, 134
     -
     -
     -
   * - leak 1/4, first gear to symbol 383
     - 58
     - 125
     -
     - 4, 10.67 dB
   * - leak 1/4, first-gear step 2,048
     - 43
     -
     -
     - 16, 7.07 dB
   * - leak 1/4 up to symbol 255, then 1/8
     - 69
     - 63
     - 55
     - 1, 13.29 dB
   * - leak 1/4 up to symbol 127, then 1/8
     - 97
     - 52
     -
     -
   * - leak 1/2, hysteresis level_sum >> 9
     - 306
     -
     -
     -
   * - second-gear step 256
     - 189
     -
     - 53
     -
   * - second gear steps only on two equal decisions in a row
     - 154
     -
     - 50
     -
   * - every gear steps only on two equal decisions in a row
     - 256
     -
     - 48
     -
   * - detector ends at symbol 384
     - 190
     -
     - 72
     -
   * - hysteresis level_sum >> 6
     - 334
     -
     - 63
     -
   * - narrow integral from symbol 640
     - 124
     -
     - 64
     -
   * - narrow integral shift ki + 3
     -
     - 52
     -
     -
   * - measure integral loaded from the span's step
     - 126
     - 48
     - 64
     - 0, 17.31 dB
   * - restart from a line fitted to acquire samples 832 to 1,855
     -
     - 47
     -
     -
   * - restart from the mean positions of the span's first and last 256 samples
     -
     - 44
     -
     -

A wider detector (leak 1/4) or larger steps pull in more of the finder's worst errors, but cost halves at MER 10 dB
or walk the rate at no rate error, which is the fault that withdrew the four gears. The leak of 1/4 up to symbol
255 came closest, but one exact-rate half at 30 dB then reads 13.29 dB (seed 95, offset -1%). Fitting the restart to more of
the span, or loading the measure pass with the span's step, leaves the misses within a few of the present 54,
because the integral is already wrong at the end of the acquire pass. None was taken.

Tests
-----

Two halves were added to the demodulator unit test as listed misses. Both fail their least reading on the present
RTL and model, and both match the model bit for bit.

.. list-table::
   :header-rows: 1

   * - case
     - half
     - reading
     - exact-rate draw
     - pending row
   * - qpsk_estimate_low_wide
     - QPSK, roll-off 0.35, SNR 17 dB, estimate 7.2% under the carrier's rate
     - 7.14 dB, locked
     - 15.88 dB
     - finder_accuracy
   * - qpsk_slow_esn0_11_low
     - QPSK, roll-off 0.2, Es/N0 11 dB, carrier 4% slower than its estimate
     - 6.71 dB, locked
     - 9.32 dB
     - rate_pullin_12db

``make -C tests/demod`` gives 34 cases that pass and 6 listed misses.
