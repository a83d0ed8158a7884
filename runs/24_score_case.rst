Bench case for the side windows of the carrier score
====================================================

What was run: the function checks (``signoff run signoff/tpscan_a.toml --only lock,design,bench,coverage,mutants``) on
the new case, the mutants check alone on a scratch checkout of commit c129d3c, the bench check on a scratch copy of
the RTL with the mutant applied by hand, the case generator with the score's side weights set to zero, a scratch grid
search of the model for the new entry, ``python3 -m model.make_cases`` (only refine8 changed) and ``make model-test``
(13 of 13). The unit tests, gate-level runs and the flow were not run, because no RTL changed.

Cause
-----

The function checks left this mutant alive:

.. code-block:: text

   survivor 4 (all): rtl/tps_power.sv:337: the case match for '2'd0: below_power <= {below_power[1:0],
   arrive_power};' stuck at 0, in the logic of u_power.below_power

The phase-0 power then falls to the default arm, so ``below_power`` keeps its initial value (zero in the bench's
simulation), the smaller window is zero and the score of every bin is its power P[k] alone (specification, section
"Refinement", step 2). Since the x^8 powers of four blocks are summed, the carrier line is the largest bin of every
refined entry of the bench. In refine8, entry 12 has its carrier line in bin 154 at 1,738 and the side lines in bins
981 and 351 at 1,215 and 939, so P[k] alone picks bin 154 as the full score does. The QPSK entries of low_rate, fade
and bin_edge pick the same bin either way too.

Fix
---

Bench case refine8 gets a second entry, 13, on the same 3.5 MBd 8PSK carrier (roll-off 0.35, MER 18 dB), written at
4,760 kBd (1.36 times the rate) and 0.2 of the centre range (238 kHz) above the carrier. Its rate line is bin 188 and
its carrier line bin 921 (signed -103), and the largest bin of the summed x^8 power is bin 86, the side line 189 bins
above the carrier line, 1.79 times (2.5 dB) the carrier line's power. The full score puts the carrier line 2.45 times
over the best score more than two bins away from it. A scratch search of estimates of 1.2 to 1.5 times the rate and
centre errors within 0.9 of the centre range on this carrier found 158 of 1,147 entries where the two scores differ,
and this one has wide margins on both sides. Entry 12 and its samples are unchanged.

``case_refine8`` now checks both entries' written centres against one bin of their transform, and checks that the
largest x^8 bin of entry 13 lies a symbol rate from the score's carrier line, within a bin. On entry 12 that check
fails (largest bin 154, carrier line 154, rate line 197). The model's refinement blocks are now formed by
``tpscan.refinement_blocks``, which ``bit_exact_entry`` and the case generator share.

Since entry 13 is measured after entry 12, the offset run simulates 4 ms instead of 3 ms. Its samples file holds
65,536 lines (448 KB) like entry 12's, because the x^8 job takes 55,353 input samples, and a shorter period would
repeat symbols between its four blocks.

.. code-block:: text

   mutant by hand   refine8 MEASURE: entry 13 MER 16.74 dB, expected 17.42 dB (-1.50/+0.50), flags 1111
                    %Error: tpscan_tb.sv:147: Assertion failed in tpscan_tb.fail: refine8 MEASURE: refined entry 13
                    centre 6555394, expected 6553600 within 20
   model, P alone   AssertionError: (13, 1794)
   RTL as it is     refine8 MEASURE: entry 12 MER 17.17 dB, expected 17.42 dB (-1.50/+0.50), flags 1111
                    refine8 MEASURE: entry 13 MER 17.18 dB, expected 17.42 dB (-1.50/+0.50), flags 1111
                    BENCH PASS
   mutants check    4,all,caught,"test=offset,case=offset,burst,bin_edge,refine8,centre_off", ...

The mutant's centre is 1,794 tune words (438 kHz, an eighth of the rate) above the carrier, the same in the RTL and in
the model. The demodulator still locks on it, so only the centre check and the bit-exact sums catch it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - commit c129d3c
     - new case
   * - mutants caught, whole draw
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - mutants caught, control draw
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 4, 5, 10, 21, 94, 102
     - 5, 10, 21, 94, 102
   * - bench check alone (``--only lock,design,bench``)
     - 16 of 16 items, 32 s
     - 16 of 16 items, 23 s
   * - run offset, simulated time and wall time
     - 3 ms, 1.34 s
     - 4 ms, 2.21 s
   * - all runs, simulation wall time (``rtl_simulation_s``)
     - 11.7 s
     - 10.8 s, and 8.5 s in the bench check alone
   * - coverage
     - not run
     - 99.5% of lines, 98.3% of branches, 15 of 15 items
   * - case refine8
     - 476 KB, one entry
     - 924 KB, two entries

Open
----

- Survivors 5, 10, 21, 94 and 102 remain, each argued in record "Surviving mutants of the function checks".
- The bench check took 92 s in the function checks, where the coverage build ran beside it, and 23 s alone. The
  sum of the runs' wall times stays under the bench's 40 s.
- The new entry tests the score at one estimate and one centre error. In the model its pick changes with either
  window alone (bin 86 or 733), with the larger window instead of the smaller (bin 86) and with g = 1 (bin 922),
  and stays at bin 921 with g = 2 or 8 (scratch script, not committed), so a mutant of the weight's bits may
  still survive.
- The lock check of that run compared nothing, as its checkout had no lock files.
