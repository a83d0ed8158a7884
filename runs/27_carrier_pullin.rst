Carrier loop pull-in at MER 10 dB
=================================

8PSK carriers at a roll-off of 0.2 and Es/N0 14 dB (about MER 10 dB) unlocked 1.7% and 2% of the rate off centre
where the same carrier at the centre locked. The specification asks the carrier loop to pull in plus or minus 2% of
the symbol rate within the acquire pass at MER down to 10 dB. The model showed the same shortfall (pending row
carrier_pullin).

What was run: focused model studies of 8PSK at a roll-off of 0.2 (scratch variants of the carrier loop in a copy of
the demodulator model, and halves taken through the capture model from a 20 MBd carrier in white noise), the
demodulator unit test on the RTL of commit 75b9883 and on the new RTL, ``tests/model/carrier_table.py`` (``--seeds
8``, ``--rate 0.04``, ``--rate -0.04``, ``--symbols 0``), ``tests/model/rate_table.py``, ``make cases``, ``make
model-test``, ``signoff run signoff/tpscan_a.toml --only lock,design,bench`` and ``make BLOCK=tpscan_a synth``. The
study scripts and the model variants are not committed. Mutants, coverage and the flow beyond synthesis were not run.

Cause
-----

The frequency aid added 2^-7 of the one-symbol rotation ``r = phi - phi' - nu[23:8]`` to the integral. At Es/N0 14
dB the angle noise of two 8PSK symbols after three taps is about 0.27 rad, against a half sector of 0.39 rad, so most
rotations wrap. Their mean is only about a fifth of the offset (0.18 near zero, 200 LSB at a 2% offset of 1,311 LSB,
against a noise of 1,850 LSB). The integral therefore moved with a time constant of about 700 symbols. In traces of
2% halves it reached 0.7 to 1.8% by the end of the acquire pass, where the proportional term (2^-3) holds about 1%.
At the centre the same noise made the integral wander by up to 1% of the rate. A higher aid gain pulled in faster but
made more halves at the centre slip.

Fix
---

The aid now has two phases, and the loop widens in the second.

* Acquire symbols 0 to 449: the one-symbol rotation at 2^-6 (step ``4 r``). It keeps the unambiguous range of half
  a sector a symbol, so 3% offsets still pull in.
* From symbol 450: ``r = phi - phi'' - 2 nu[23:8]`` over two symbols, at 2^-6 per symbol spanned (step ``2 r``). It
  doubles the rotation against the same noise. The carrier kp and ki shifts are 1 and 2 lower to the end of the pass
  (2 and 7 with the reset values), so the loop locks on what the aid leaves and its integral learns the rest.

A third symbol tag, ``!measure && symbol_count >= 450``, goes through the CORDIC with each angle and selects the
rotation, the step and the shifts.

Variants were compared on 8PSK at a roll-off of 0.2 and Es/N0 14 dB at the four offsets. Over seeds 1 to 60 (240
halves, 45 to 53 of 60 locked at the centre) two-symbol rotations alone locked 50 at the old gain and 140 at 2^-6, a
gear of gains from 2^-5 down 102, and two-symbol rotations with the loop widened from symbol 0 171, against 84 for
the old aid. Over seeds 1 to 100 (400 halves, 73 to 85 of 100 at the centre) two-symbol rotations with the loop
widened from symbol 300 locked 298, from 400 301, from 464 295, with a further narrowing at symbol 700 246 to 285,
and with a four-symbol rotation late 245 to 294. Two-symbol rotations through the whole pass lost 3% offsets at
every level, since a two-symbol rotation of 6% of the rate lies beyond the gate, so the first phase keeps one-symbol
rotations. Symbol 450 rather than 400 was taken because at 400 the unit test's rate case psk8_slow_esn0_14 (and its
own half at the exact rate) unlocked. Over seeds 1 to 100 the two settle alike (404 against 391 halves locked at the
six offsets of plus or minus 1.7, 2 and 3%).

Results
-------

Demodulator unit test, four new 8PSK halves at Es/N0 14 dB, roll-off 0.2, each held to lock and to read within 0.5
dB of the same half with the carrier at the centre. On the RTL of commit 75b9883, with the same halves and the
expectations of that commit's model (the other 27 cases pass):

.. code-block:: text

   FAIL psk8_pull_down_wide not locked where a least reading is set
   FAIL psk8_pull_down sig 150983937 err 11949298 under the least reading, 256 sig / err below 3562
   FAIL psk8_pull_down not locked where a least reading is set
   FAIL psk8_pull_up sig 150986865 err 12836546 under the least reading, 256 sig / err below 3345
   FAIL psk8_pull_up not locked where a least reading is set
   FAIL psk8_pull_up_wide sig 150977744 err 12823626 under the least reading, 256 sig / err below 3526
   FAIL psk8_pull_up_wide not locked where a least reading is set

They read 10.93, 11.02, 10.70 and 10.71 dB there, against 11.42, 11.93, 11.66 and 11.89 dB at the centre. Now:

.. code-block:: text

   PASS psk8_pull_down_wide err 9560912 sig 150996520 locked 1 cycles 4136
   PASS psk8_pull_down err 9917285 sig 150976353 locked 1 cycles 4136
   PASS psk8_pull_up err 9635030 sig 150982675 locked 1 cycles 4136
   PASS psk8_pull_up_wide err 9885931 sig 150975372 locked 1 cycles 4136
   31 of 31 cases PASS, bit for bit with the model, 4,136 cycles each

Bench: ``PASS bench 16 of 16 items passed``, ``bench_demod_cycles=4136``, centre_off 18.33 dB bit-accurate.
``make model-test``: 13 passed, 0 failed. ``make BLOCK=tpscan_a synth`` (120 s): ``107418 1.57E+06 cells``, 251
more than the 107,167 of commit 75b9883, with ``tps_carrier`` at 1,926 cells (26,415 um2). The added cells are the
second angle register, the muxes of the rotation and the step, the shift selects and the third tag bit through the
CORDIC.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 75b9883
     - now
   * - 8PSK 0.2, Es/N0 14 dB, seeds 1 to 100, halves at plus or minus 1.7% and 2% that lock (model)
     - 145 of 400 (73 of 100 at the centre)
     - 290 of 400 (80 of 100)
   * - same, at plus or minus 3%
     - 17 of 200
     - 114 of 200
   * - 8PSK 0.2, capture model, white noise, Es/N0 17 dB, seeds 1 to 150, plus or minus 1.7% and 2%
     - 503 of 600 (148 of 150 at the centre)
     - 590 of 600 (147 of 150)
   * - same, at plus or minus 3%
     - 151 of 300
     - 285 of 300
   * - ``carrier_table.py --seeds 8``, 8PSK 0.2, lock at -2, -1.7, +1.7, +2% (30 of 32 at no offset)
     - 27, 27, 28, 25
     - 30, 30, 28, 30
   * - same, 8PSK 0.35 (32 at no offset)
     - 29, 29, 28, 27
     - 32, 32, 31, 32
   * - same, 8PSK at -3% and +3%, roll-off 0.2 and 0.35
     - 24, 24, 26, 26
     - 30, 30, 31, 30
   * - ``carrier_table.py``, plus or minus 4% rate error, 8PSK 0.2 at +2% (+4%) and -2% (-4%)
     - 12 and 12 of 16
     - 13 and 13 of 16
   * - ``rate_table.py`` misses of 1,920
     - 57
     - 69
   * - cells in synthesis of tpscan_a
     - 107,167
     - 107,418
   * - 8PSK 0.2, input SNR 12 dB, seeds 1 to 60, rate errors of plus and minus 2 and 4%, misses
     - 37 of 240
     - 29 of 240

What failed or went unchecked
-----------------------------

* The miss is reduced, not mended in full. In ``carrier_table.py --seeds 8`` six 8PSK halves at Es/N0 14 dB and one
  at 17 dB (+1.7%, seed 2, 11.63 against 14.28 dB) unlock at 1.7% or 2% whose half at no offset locks. The pending
  row carrier_pullin stays with these figures.
* ``rate_table.py`` gives 69 misses against 57, 17 against 9 for 8PSK at a roll-off of 0.2 and input SNR 12 dB. A
  draw of that cell three times as large gives 29 against 37, so we read it as the cell's spread, but it was not
  settled. The readings of single halves at this level change with any change of the loop, and the first choice of
  symbol 400 failed the unit test's case psk8_slow_esn0_14 on that account.
* The issue's own input (twelve entries in one MEASURE through the whole block) was not rebuilt. Its noise level
  could not be matched, since white noise at Es/N0 14 dB reads about 10 dB and noise on the symbols at 14 dB about
  13.5 dB, where the old loop already locked 800 of 800 off-centre halves.
* The unit's timing was not analysed. The new muxes sit outside the recurrence (shift select from a registered tag
  and static configuration, rotation operands in front of the registered aid step).
