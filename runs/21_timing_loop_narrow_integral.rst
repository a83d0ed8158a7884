Timing loop with a narrow integral after pull-in
================================================

A QPSK carrier 4% slower than its estimate could read about 1.8 dB under the same carrier at its exact rate, locked,
at Es/N0 11 dB (MER about 10 dB). The specification asks every half at plus and minus 4% to lock and read within
1.5 dB of the exact rate at MER down to 10 dB. The model table (``tests/model/rate_table.py``) had 19 of 96 halves
off at input SNR 12 dB and a roll-off of 0.2.

What was run: the demodulator model with the timing phase of every strobe recorded against the true symbol times of
the generated half, the new ``tests/model/rate_table.py`` on the old and the new model, the demodulator unit test on
the old and the new code, ``make cases``, ``make model-test``, the function checks (``signoff run
signoff/tpscan_a.toml --only lock,design,bench``) and a Yosys synthesis of the Gardner unit alone, before and after.
The study scripts that recorded the timing phase, and the scratch variants of the model that they ran, are not
committed. Mutants, coverage, the synthesis of the whole block and the flow were not run.

Cause
-----

In the failing halves the rate detector had done its work. At the end of the acquire pass the timing integral lay
within about 0.1% of the true rate and the strobes within 0.1 symbol of the symbols. The Gardner loop's own phase
then wandered by 0.2 to 0.4 symbol over a few hundred symbols, in the acquire pass and in the measure pass alike.
Its integral random-walked by up to 2,000 LSB (0.2% of the rate), driven by the detector's self-noise at a roll-off
of 0.2. The restart is extrapolated 928 symbols back from the span of the last 1,024 acquire samples, and each end of
the span carries that wander into the restart phase. Restarts 0.35 to 0.5 symbol off hung near the unstable point
for the whole lead-in, and some slipped inside the sums.

.. code-block:: text

   half (roll-off 0.2, 12 dB)   MER    exact  restart  measure phase range
   QPSK +1%  RMS 4300 seed 1     7.03  10.96   -0.28    -0.50 to +0.50
   QPSK +2%  RMS 7900 seed 2     6.40  12.57   -0.38    -0.50 to +0.50
   8PSK +2%  RMS 4300 seed 2    10.05  12.56   -0.34    -0.50 to +0.50
   8PSK -4%  RMS 7900 seed 1     9.34  11.63   -0.02    -0.50 to +0.50 (acquire slipped late)

Fix
---

From acquire symbol 384 on and in the whole measure pass the integral's shift is timing ki plus 2, at most 15. The
proportional gain stays. Symbol 384 follows the rate detector's wide steps and comes before the span, so the span
sees only the narrow loop. We tried these variants in the model on the 12 dB halves first (288 with a rate error):

.. code-block:: text

   variant                                            misses
   none                                                  22
   proportional and integral narrowed (kp + 1, ki + 2)   10 to 13
   integral narrowed, kp + 0, ki + 2, from symbol 400     2
   integral narrowed, kp + 0, ki + 4, from symbol 300    12
   measure integral loaded from the span                 no gain

Narrowing the proportional term too slows the re-lock after the restart. A wide proportional gain in the lead-in
(35 misses of 1,920) and an integral shift of ki + 3 late in the acquire pass (36) were no clear gain on the full
table, and with the restart set to the true timing in the model 18 halves still missed. The shift is a register of
the Gardner unit loaded one cycle ahead of each integral update, so the integral's path is unchanged.

Results
-------

``tests/model/rate_table.py``, 20 draws of each modulation, roll-off, level and rate error of plus or minus 1, 2 and
4%, halves that unlock or read more than 1.5 dB under the same draw at the exact rate:

.. list-table::
   :header-rows: 1

   * - input
     - QPSK 0.35
     - 8PSK 0.35
     - QPSK 0.2
     - 8PSK 0.2
     - before, all four
   * - Es/N0 11 dB (QPSK), 14 dB (8PSK)
     - 2
     - 0
     - 13
     - 13
     - 1, 0, 19, 23
   * - SNR 12 dB
     - 0
     - 1
     - 5
     - 3
     - 0, 0, 18, 16
   * - SNR 18 dB
     - 0
     - 0
     - 1
     - 4
     - 0, 0, 4, 7
   * - SNR 24 dB
     - 0
     - 0
     - 0
     - 1
     - 0, 0, 3, 3
   * - total
     - 
     - 
     - 
     - 43 of 1,920
     - 94 of 1,920

The median reading at the exact rate rose by 0.2 to 0.9 dB at a roll-off of 0.2 (QPSK at Es/N0 11 dB from 8.38 to
9.23 dB) and by up to 0.2 dB at 0.35.

The demodulator unit test has five new halves at plus and minus 4% and a roll-off of 0.2, each held to lock and to a
reading no more than 1.5 dB under its exact-rate twin. On the old code all five fail:

.. code-block:: text

   qpsk_slow_esn0_11  mer   5.94 dB (set  8.4) locked 0
                      mer   8.97 dB at the exact rate
   FAIL qpsk_slow_esn0_11 sig 150989363 err 38480507 under the least reading, 256 sig / err below 1431
   FAIL qpsk_slow_esn0_11 not locked where a least reading is set
   FAIL qpsk_fast_snr_12 sig 150977762 err 17961284 under the least reading, 256 sig / err below 2670
   FAIL qpsk_fast_snr_24 sig 150992717 err 2421514 under the least reading, 256 sig / err below 16395
   FAIL psk8_slow_esn0_14 not locked where a least reading is set
   FAIL psk8_fast_snr_12 sig 150989181 err 18225428 under the least reading, 256 sig / err below 3141

On the new code 21 of 21 cases pass bit exact, with 4,136 cycles a half. The regenerated bench case rate_err reads
16.14, 16.15 and 16.23 dB at +4.2%, 0 and -3.8% (16.06, 16.08 and 16.21 before), and the function checks give:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 35 s
   figures: bench_frame_cycles=5632 bench_demod_cycles=4136

``make model-test`` passes 13 of 13 (largest loss 0.67 dB at 4% rate error). The ceiling script
(``tests/model/mer_ceiling.py``) now reads medians of 20.42 and 20.93 dB for QPSK at roll-offs of 0.2 and 0.35 and
20.30 and 20.82 dB for 8PSK, and bench case workload's 20 MBd carrier reads 16.11 dB (16.07 before). For 100 QPSK
halves at the exact rate, roll-off 0.2 and 30 dB, the three-tap median rose from 20.01 to 20.35 dB, but one half now
lies 1.72 dB below it, where none lay more than 1.5 dB below before (scratch loop over seeds 1 to 100 of the unit
test's half generator, not committed).

Size: a synthesis of ``tps_gardner`` alone (Yosys ``synth -booth``, the flow's flop mapping and ABC script on the
slow-corner library, without the flow's per-unit passes) gives 13,786 cells and 198,310 um2 before and 13,760 cells
and 198,556 um2 after. The four-bit shift register, its adder and the symbol comparison are lost in ABC's scatter.
No timing report was run on it.

Open
----

The requirement is still missed, and pending ``rate_pullin_12db`` keeps the new figure. Most misses at 18 and 24 dB
are restarts that land 0.35 to 0.5 symbol off while the acquire pass ends well, so the next step is a restart that
does not extrapolate the loop's wander. With the narrow integral the restart phase still scatters by 0.18 symbol
RMS at 12 dB and 0.07 symbol at 24 dB (roll-off 0.2, 560 halves each). A least-squares fit over the span instead of
its two ends gave 0.175 symbol at 12 dB. A first check of the strobe phase in the lead-in did not help either: a
scratch model that moved the measure pass back by one input sample over 8 symbols when the strobe sum was negative
at measure symbol 24 or 40 gave 46 and 47 misses of 1,920. Its decision at a threshold of zero is probably too
noisy, and a threshold or a longer sum are untried. At Es/N0 11 dB the exact-rate
readings of one carrier scatter by about 2 dB, so a 1.5 dB bar between two draws is tight there.
The lock check of that run compared nothing, as its checkout had no lock files.
