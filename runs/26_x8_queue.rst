8PSK refinement limit and squarer overrun
=========================================

A MEASURE that refined an 8PSK entry of 8,334 to 8,999 kBd never completed when ``smp_valid`` was high in every
cycle. busy stayed set, and a fabric reset did not free the block, because its abort waits for the capture job. The
specification refined every entry below 9,000 kBd and REFINE_CFG, and said that the x^8 job keeps pace there.

What was run: the capture and sequencer unit tests on the RTL of commit 75b9883 and on the new RTL, all of
``make -C tests/control``, ``make model-test``, ``python3 -m model.make_cases refine_limit``, the function checks
(``signoff run signoff/tpscan_a.toml --only lock,design,bench``) on the new tree and on a scratch copy of it with
the RTL of 75b9883, and a synthesis of the block (``make BLOCK=tpscan_a synth``). A short cycle model of the
squarer's queue (not committed) gave the queue depth for resampler spacings of three or more. Mutants, coverage,
the other cases of ``make cases`` and the flow were not run.

Cause
-----

The squarer serves an x^8 sample in three passes through its four-stage pipeline, and a sample that goes round again
holds the queue's read off. With a sample every cycle the resampler's outputs at 4 R_est are 100 / (4 R_est in MBd)
input samples apart, 2.81 at 8,900 kBd, so above 8,333 kBd two outputs can come two cycles apart and the work
exceeds one pass a cycle. The queue of four filled, an input into the full queue overwrote the entry at its head,
and the 3-bit count wrapped. The squarer then gave fewer outputs than it took, the capture's count of refinement
samples never reached the end of the fourth block, and the sequencer waited in F_REF_WAIT. The capture left the
squarer's overflow output unconnected. The x^4 job of QPSK takes two passes, so it keeps pace up to 12,500 kBd.

.. code-block:: text

   RTL of 75b9883, capture unit test, a sample every cycle
   FAIL capture overrun_x8_8900kbd_every_cycle: done after None of 29633 inputs, samples 0 to 56 exact |
        no cap_done within 29633 inputs and 200 cycles; queue count reached 7; 3352 refinement samples, 4096
        expected; 3295 samples after sample 57 neither the model's nor zero
   FAIL capture overrun_x8_8400kbd_every_cycle: ... queue count reached 7; 4008 refinement samples, 4096 expected
   bench, RTL of 75b9883
   fail run/test=low_rate,case=low_rate,fade,refine_limit: refine_limit MEASURE: IRQ_STATUS bit 1 not set
        after 440960 clk_core cycles

Fix
---

We kept the one squarer and its queue (a deeper queue or a second squarer does not fit the cell budget) and took
the second way out. 8PSK entries are refined only below 8,000 kBd, where the outputs are at least 3.125 samples
apart on average and never fewer than three apart. QPSK keeps its limit of 9,000 kBd. A REFINE_CFG above 8,000 acts
as 8,000 for 8PSK entries. The cycle model gave at most two queued samples for every spacing pattern of three or
more (20,000 random patterns, and every pattern of eight spacings of 3 to 9), and the RTL shows the same peak.

A full queue can still not stop the job. When a sample needs another pass while the queue is full, it leaves the
squarer early, and so does every later sample of the job, so the queue is read in that cycle and the count never
passes four. Every input gives exactly one output, so the job ends at its normal time and the spectrum engine still
gets its four frames. The capture passes zeros from the overrun on and raises ``cap_overrun`` until its next
start. The sequencer then fills the half at the entry's own centre and rate and writes no refined word0. The
reference model's refinement decision (``model/control.py``) takes the modulation, and the model's refined flag
now follows that decision.

Results
-------

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 75b9883
     - new RTL
   * - capture overrun_x8_8900kbd_every_cycle
     - FAIL, no cap_done, queue count 7, 3,352 samples
     - PASS, done after 29,574 of 29,633 inputs, samples 0 to 42 exact and 4,053 zeros, cap_overrun, queue peak 4
   * - capture overrun_x8_8400kbd_every_cycle
     - FAIL, no cap_done, queue count 7, 4,008 samples
     - PASS, done after 31,333 of 31,393 inputs, samples 0 to 384 exact and the rest zero, queue peak 4
   * - capture probe_x8_7990kbd_every_cycle
     - PASS, queue peak 2
     - PASS, queue peak 2
   * - capture probe_x4_8990kbd_every_cycle
     - PASS, queue peak 1
     - PASS, queue peak 1
   * - capture refine_8psk_7990kbd_30db_every_cycle
     - PASS, rate bin 256, carrier bin 154
     - PASS, rate bin 256, carrier bin 154
   * - sequencer step limits (REFINE_CFG 9,000)
     - FAIL, 8PSK entries of 8,900 and 8,000 kBd refined, overrun ignored
     - PASS, 8,900 and 8,000 kBd unrefined, 7,990 (8PSK) and 8,900 (QPSK) refined, overrun entry unrefined
   * - bench refine_limit (a sample every cycle)
     - FAIL, no measure_done after 440,960 cycles
     - PASS, entry 20 unrefined MER 18.67 dB (19.19 expected), entry 21 refined 18.65 dB (19.14)
   * - function checks (lock, design, bench)
     - bench 15 of 16
     - design 14 of 14, bench 16 of 16, frame 5,632 and demodulator 4,136 cycles

``make -C tests/control`` passes whole (capture 38 of 38, finder 11 of 11, sequencer, refinement), and ``make
model-test`` passes 13 of 13. Synthesis counts 107,226 cells, 59 more than the 107,167 of commit 75b9883. The new
logic is a few gates on the squarer's pass select, the zeroing of the 32 refinement sample bits and a second
constant in the sequencer's refinement compare, each into a register, so no new deep path was added. Timing was
not run.

Not checked
-----------

* An overrun cannot happen below the limits, so it is shown only by the capture unit test at 8,400 and 8,900 kBd
  and by the sequencer's stand-in capture. The bench has no case in which it happens.
* Between 8,000 and 8,333 kBd the x^8 job would keep pace, but those entries are not refined, for the margin. They
  rely on the finder, whose limits are stated from 8 MBd up.
* The bench cases' cycle estimate (``model/tpscan.py``) still counts an 8PSK x^M job as one block. That only sets
  the bench's time-out, which is still 2.9 times the refine_limit case's length.
