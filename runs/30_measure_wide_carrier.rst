Wide carrier gains at the start of the measure pass
===================================================

The merge of the four-gear rate detector and the two-phase carrier aid (commit 95404e5) failed two halves of the
demodulator unit test, psk8_slow_esn0_14 and psk8_pull_down (8PSK, roll-off 0.2, Es/N0 14 dB), each with "not
locked where a least reading is set". Each had passed on its own branch. The bench cases of 95404e5 also no longer
matched the merged model.

What was run: the demodulator unit test on the RTL of 95404e5 and on the new RTL, scratch copies of the model of
75b9883, of both branches, of 95404e5 and of variants (per-symbol traces of the carrier integral, the timing
integral and the error energy, and focused runs of 160 to 1,200 halves; not committed), ``tests/model/rate_table.py``,
``tests/model/rate_wide_table.py``, ``tests/model/carrier_table.py`` (``--seeds 8``, ``--rate 0.04``, ``--rate
-0.04``), ``python3 -m model.make_cases``, ``make model-test``, ``signoff run signoff/tpscan_a.toml --only
lock,design,bench`` on 95404e5 and on the new commit, and ``make BLOCK=tpscan_a synth``. Mutants, coverage, timing
and the flow were not run.

Cause
-----

The merge does not make the loops worse on the whole. Over seeds 21 to 100 at both levels (160 halves a cell,
8PSK, roll-off 0.2, Es/N0 14 dB), the merged model locks as many halves as either branch or more:

.. code-block:: text

   model       no offset   +2%   -1.7%   +4% rate   -4% rate
   75b9883       123        61     85      117        124
   rate          123        58     76      114        140
   carrier       129       109    112      132        133
   95404e5       130       120    127      128        136

At this level the lock criterion is marginal. A locked half's phase error magnitudes add up to 0.85 to 0.95 of the
lock limit, against about 1.14 for a loop that slips at random. The two halves sum to 1.01 and 1.07 on the merged
loops (0.94 and 0.92 on the rate and carrier branches for psk8_slow_esn0_14, 0.93 on the carrier branch for
psk8_pull_down). Traces of them and of halves at the centre that do not lock show the same thing: the carrier
integral ends the acquire pass 0.3% to 1% of the rate away from the carrier, because the aid's noise makes it
wander by that much, and the measure pass's configured loop (kp 3, ki 9) then slips for several hundred symbols.
In psk8_pull_down the integral stood at -1.39% at the restart for a -1.7% carrier and reached it only about measure
symbol 830. In a centre half (seed 4) it stood at +0.71% and stayed above +0.5% for about 750 measure symbols.

Fix
---

The measure pass keeps the acquire pass's widened carrier gains (kp less 1, ki less 2) up to measure symbol 319:
the 64 lead-in symbols and the first 256 summed ones. The wide loop holds about twice the offset, and its integral
learns the rest within a few tens of symbols. The third symbol tag of the CORDIC is now ``measure ? symbol_count <
320 : symbol_count >= 450``, so the RTL change is one comparison. The pass lengths and the 4,136 cycles stay.

Tried first: the mean phase step of the last 128 to 512 acquire symbols as the restart integral (worse or equal, the
acquire loop itself slips in these halves), a lower aid gain in either phase, a narrowing at acquire symbol 576 to
704, the aid gated off while the phase error is small, and the aid in the lead-in. None moved the lock counts beyond
the spread of 640 halves. Wide measure starts to symbol 64, 128, 192, 256, 320 and 448 locked 472, 483, 507, 511,
512 and 510 of 640 halves at plus or minus 1.7% and 2% (465 without). From symbol 192 to 448 they cost a median
0.02 to 0.10 dB at Es/N0 20 and 30 dB. Symbol 256 unlocked psk8_slow_wrap, so 320 was taken.

Results
-------

Three new unit test halves, all 8PSK at roll-off 0.2 and Es/N0 14 dB, were taken as the first seeds from 40 on
at which the merged loops fail and the new ones pass (so they were chosen, not drawn): psk8_fast_esn0_14 (+4% rate
error, seed 46), psk8_restart_down (-2% offset, seed 50) and psk8_restart_up (+1.7%, seed 56). On the RTL of 95404e5
with the expectations of its own model:

.. code-block:: text

   psk8_slow_esn0_14  mer  11.06 dB (set 11.4) locked 0 err 11838439 sig 150985922 cycles 4136
   psk8_fast_esn0_14  mer  10.88 dB (set 11.4) locked 0 err 12339311 sig 150970004 cycles 4136
   FAIL psk8_slow_esn0_14 not locked where a least reading is set
   FAIL psk8_fast_esn0_14 not locked where a least reading is set
   FAIL psk8_pull_down not locked where a least reading is set
   FAIL psk8_restart_down not locked where a least reading is set
   FAIL psk8_restart_up sig 150993348 err 12198295 under the least reading, 256 sig / err below 3592

Now 38 of 38 cases pass bit exact with 4,136 cycles, psk8_slow_esn0_14 at 11.36 dB and psk8_pull_down at 11.63 dB,
both locked.

``python3 -m model.make_cases`` on 95404e5 changed the measure sums of twelve cases and two pause counts of
refine_limit, which came from the refinement decimation merged beside the demodulator. With those stale cases the
function run of 95404e5 gives ``FAIL bench 11 of 16 items passed`` (workload, rate_err, offset, edge45, low_rate:
"error sum ... expected ..."). The regenerated cases of the new commit change only measure sums, and burst's expected
MER, which is its bit-accurate reading. The function run now gives:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 36 s
   figures: bench_frame_cycles=5632 bench_demod_cycles=4136

.. list-table::
   :header-rows: 1

   * - figure
     - 95404e5
     - now
   * - demodulator unit test, 38 cases
     - 33 pass
     - 38 pass
   * - 8PSK 0.2, Es/N0 14 dB, seeds 1 to 100, halves at plus or minus 1.7% and 2% that lock (at no offset)
     - 291 of 400 (81 of 100)
     - 317 (84)
   * - same, at plus or minus 3%
     - 109 of 200
     - 126
   * - ``carrier_table.py --seeds 8``, 8PSK 0.2 at 14 dB, off-centre halves that unlock where the centre locks
     - 6
     - 4
   * - ``rate_table.py`` misses of 1,920 (first row)
     - 55 (35)
     - 47 (28)
   * - ``rate_wide_table.py`` misses of 1,920 (lowest level)
     - 252 (131)
     - 237 (116)
   * - same, at -7.2% and +6.6%, Es/N0 16 to 20 dB
     - 30 and 5 of 240
     - 30 and 5
   * - median reading change at Es/N0 20 and 30 dB, 20 halves a cell
     -
     - -0.04 to -0.06 dB (largest -0.11)
   * - bench run rate_err at +4.2%, 0, -3.8%
     - 16.13, 16.05, 16.22 dB
     - 16.09, 16.02, 16.17 dB
   * - ``make BLOCK=tpscan_a synth``
     - 107,795 cells
     - 107,742 cells

``make model-test`` passes 13 of 13 (largest loss 0.78 dB at 4% rate error).

What failed or went unchecked
-----------------------------

* The rate detector's first gear walks the timing integral off at no rate error in a few QPSK halves at roll-off
  0.2. Of 200 halves at Es/N0 30 dB (seeds 1 to 100, offsets 0.2% and -1%), 3 read 14.1, 15.0 and 16.1 dB where the
  model of 75b9883 reads them 19.2 to 21.1 dB and no half below 17.7 dB. In seed 1 at -1% the integral reached
  -8,192 (-0.87%) at acquire symbol 128 while the loop's own integral was held, the acquire reading stayed below 13
  dB to symbol 448, and the measure pass read 5 dB for its first 128 symbols, so the restart landed near the
  unstable point. A first gear to symbol 128, the full hysteresis, the slower leak, a hold to symbol 128 and a later
  start of the adaptation were tried on 200 such halves and 320 to 640 rate-error halves. None removed the walk without
  losing wide-rate pull-in. It is listed as a miss (pending rate_detector_exact, design review R3-5).
* The finder's worst rate errors still cost the same readings (30 and 5 of 240), so pending finder_accuracy stays.
  rate_pullin_12db and carrier_pullin stay with the new figures.
* The three new unit test halves were chosen among seeds that fail before. The study counts above are the measure
  of the change, not the unit test.
* No timing report was run. The new comparison drives the tag that the CORDIC already carries, ahead of the
  registered shift selects.
