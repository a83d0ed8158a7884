Carrier loop misses at Es/N0 14 and 15.5 dB
===========================================

A MEASURE of twelve 20,000 kBd entries through the whole block (six QPSK carriers at Es/N0 11 dB, six 8PSK carriers
at 14 dB, two of each at the entry's centre and four at -2, -1.7, +1.7 and +2% of the rate off it) left one 8PSK
carrier at roll-off 0.2 and -2% unlocked at 11.59 dB, where the carriers at the centre read about 12.92 dB. Over
91 draws at roll-off 0.2, 363 of 364 off-centre 8PSK carriers and 182 of 182 centred ones locked. The specification
asks the carrier loop to pull in plus or minus 2% of the rate at MER down to 10 dB (pending row carrier_pullin).

The fault is not mended. We found no change of the carrier loop that moves the lock counts beyond the spread of the
draws, so the model, the RTL and the cell count are unchanged. The demodulator unit test has a new listed miss, and
the specification, the README and the pending row carry the figures below.

What was run: ``tests/model/carrier_table.py --seeds 8`` and ``--esn0 15.5 --seeds 150`` (the option ``--esn0``
and ``--first-seed`` are new), the demodulator unit test (``make -C tests/demod test``, the simulator built with
``-j 3``), and scratch variants of the demodulator model with per-symbol traces of the carrier integral, the phase
error and the aid's rotation (not committed). The bench, coverage, mutants, synthesis and the flow were not run,
since no RTL changed.

Cause
-----

Es/N0 14 dB reads about 11.6 dB and 15.5 dB about 12.8 dB in the model's halves, so the reported carriers sit near
15.5 dB. There the model locks 592 of 600 halves at plus or minus 1.7% and 2% against 147 of 150 at no offset and
297 of 300 at plus or minus 0.2%, and a locked 8PSK half's phase error magnitudes still add up to 0.75 to 0.85 of
the lock limit. Traces show two kinds of miss.

* The acquire pass ends with the integral 0.5% or more of the rate away from the carrier. Over seeds 1 to 200 at 14
  dB this is so for 25 of 200 halves at no offset and for 44 and 56 of 200 at -2% and +2%, most of them short of
  the offset. At 449 symbols, when the two-symbol rotations start, half the off-centre halves are still about 1% short,
  because the one-symbol aid's mean output is about a fifth of the offset and its noise over 450 symbols is about as
  large as its drift.
* The acquire pass ends within about 0.1%, and a run of slips in the wide measure loop kicks the integral. Each
  slip of one sector moves it by about a sector times the ratio of the integral gain to the proportional gain, 0.39%
  of the rate with the wide gains and 0.2% with the configured ones. The configured loop then takes several hundred symbols to return.

The new unit test half is of the first kind. Its aid walks the integral the wrong way:

.. code-block:: text

   seed 88 off -0.02 mer 11.38 locked 0
   A  351 nu_err  +2.800% mean|pe| 0.245
   A  607 nu_err  +3.522% mean|pe| 0.215 wide
   A  927 nu_err  +2.244% mean|pe| 0.251 wide
   M  447 nu_err  +3.673% mean|pe| 0.191
   M 1087 nu_err  +3.450% mean|pe| 0.231

Seed 134 at -2% and 15.5 dB is of the second kind: the integral stood at +0.09% at the restart and at -0.64% at
measure symbol 191, and came back at about symbol 830.

What was tried
--------------

Each variant was run on 8PSK halves at roll-off 0.2, offsets 0, plus or minus 1.7% and 2%, seeds 1 to 200 at 14 dB
(200 halves at no offset, 800 off it) and, where shown, seeds 1 to 300 at 15.5 dB (1,200 off it). The columns give the
halves that lock and the off-centre halves that do not lock where the same half at no offset does.

.. list-table::
   :header-rows: 1

   * - variant
     - 14 dB, no offset
     - 14 dB, off centre
     - 14 dB, unlock where centre locks
     - 15.5 dB, off centre (unlock where centre locks)
   * - present loop
     - 163
     - 642
     - 129
     - 1,179 (19)
   * - measure wide integral ki less 1, or unchanged
     - 168, 165
     - 641, 613
     - 135, 153
     - 1,180 (19), 1,175 (22)
   * - wide integral ki less 1 in both passes
     - 170
     - 632
     - 144
     - 1,178 (19)
   * - wide measure loop to symbol 640, to the end
     - 162, 148
     - 644, 619
     - 126, 140
     - 1,183 (16), 1,182 (17); reading 0.1 and 0.2 dB lower
   * - aid in the measure pass to symbol 319, in the whole pass
     - 154, 35
     - 628, 139
     - 132, 109
     -
   * - aid in the measure pass while a leaky phase error meter (1/128) is over 0.23 of a sector
     - 156
     - 620
     - 143
     - 1,185 (14); seeds 301 to 600 1,174 (25) against 1,177 (22)
   * - integral held for the first 16, 32 or 64 measure symbols
     - 160, 161, 160
     - 647, 644, 639
     - 127, 130, 131
     -
   * - restart integral from the mean of the last 128 or 256 acquire symbols
     - 162, 167
     - 626, 620
     - 141, 152
     -
   * - restart integral from the mean phase step of the last 512 acquire symbols
     - 160
     - 592
     - 166
     -
   * - aid off from acquire symbol 700 or 800, or at 2^-7 from 700
     - 156, 161, 158
     - 607, 629, 621
     - 150, 134, 141
     -
   * - aid gated by a leaky phase error meter in the acquire pass
     - 162 to 166
     - 639 to 642
     - 129 to 134
     -
   * - sine or triangle detector in place of the wrapped rotation, no gate
     - 168, 169
     - 607, 620
     - 161, 152
     -
   * - decision-directed equalizer from symbol 300, 600 or 928 in place of 464
     - 165, 160, 159
     - 637, 636, 633
     - 131, 129, 132
     -
   * - integral fed with the phase error clipped to 1/4 of a sector in the measure pass (3/16, 5/16)
     - 173 (172, 171); seeds 201 to 400 177 against 169
     - 670 (655, 666); seeds 201 to 400 655 against 644
     - 115 (123, 119); seeds 201 to 400 128 against 126
     - 1,180 (19); seeds 301 to 600 1,175 (24)
   * - the same clip at 1/4 or 1/8 of a sector in both passes
     - 174, 173
     - 656, 632
     - 125, 144
     -
   * - one-symbol aid at 2^-5, to symbol 449 or to 127
     - 155, 163
     - 309, 302 of 400 at plus or minus 2%
     -
     - 1,171 (27)
   * - two-symbol phase from symbol 384, or at 2^-5
     -
     -
     -
     - 1,175 (24), 1,167 (31)

Only the clipped integral in the measure pass locked more halves at 14 dB, by 8 to 10 of 200 at the centre and 11
to 28 of 800 off it on two sets of seeds. It locked no more at 15.5 dB, and it left as many off-centre halves
unlocked where the centred half locks, so it narrows neither the reported miss nor the gap between off-centre and
centred halves. It changes every measure sum of the frozen RTL, and its cost at 20 and 30 dB and on QPSK was not
measured, so it was not taken. The other variants moved the counts by no more than the spread between draws of this
size (seeds 1 to 300 and 301 to 600 at 15.5 dB give 19 and 22 misses on the present loop). The two kinds pull apart:
a stronger aid or a wider measure loop pulls in more of the first kind and slips more of the second.

Results
-------

Demodulator unit test, new half psk8_pull_down_15db (8PSK, roll-off 0.2, input SNR 12.95 dB, RMS 4,300, seed 88,
-2%). It was taken as the first seed of a scan of seeds 1 to 300 at this level whose half at -2% does not lock where
its centred half does, so it was chosen, not drawn. The same half at the centre reads 13.25 dB locked.

.. code-block:: text

   MISS psk8_pull_down_15db sig 150995163 err 10980698 under the least reading, 256 sig / err below 4824
   MISS psk8_pull_down_15db not locked where a least reading is set
   LISTED psk8_pull_down_15db err 10980698 sig 150995163 locked 0 cycles 4136

Without ``+listed`` the testbench prints ``FAIL`` for it. The RTL matches the model bit for bit on it.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
   * - demodulator unit test
     - 34 pass, 4 listed misses
     - 34 pass, 5 listed misses (psk8_pull_down_15db, pending carrier_pullin)
   * - ``carrier_table.py --seeds 8``
     - the table of the specification, section "Carrier loop"
     - the same, rerun
   * - ``carrier_table.py --esn0 15.5 --seeds 150``, 8PSK 0.2, lock at plus or minus 1.7% and 2% (no offset)
     -
     - 592 of 600 (147 of 150)
   * - same, QPSK 0.2, QPSK 0.35 and 8PSK 0.35
     -
     - 600 of 600 (150), 600 of 600 (150), 597 of 600 (150)
   * - cells
     - 107,755
     - unchanged, no RTL change

What failed or went unchecked
-----------------------------

* The fault stays open. The pending row carrier_pullin now carries the 15.5 dB figures and the unit test's listed
  miss.
* The report's own input (twelve entries in one MEASURE through the whole block) was not rebuilt, and the bench was
  not run. The model's halves match the report's reading at the centre, not its noise, and the report's single miss
  in 364 is within the spread of the model's 8 in 600.
* The variants were judged on lock counts at two levels of one roll-off. Their cost in reading was looked at only
  for the wide measure loop to symbol 640 and to the end, at 15.5 dB. None was run at 20 and 30 dB, at roll-off 0.35
  or on QPSK.
