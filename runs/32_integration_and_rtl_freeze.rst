Integration of the RTL mends and the RTL freeze
===============================================

Six RTL mends were made apart, each on its own branch from commit 75b9883 or from the first merge, and each with its
own record: the 8PSK refinement limit and the squarer that never loses a sample (record 26), the carrier loop's
two-phase frequency aid (27), a rate detector of four gears with measure sums that end with the half (28), the
refinement's decimation (29), the measure pass's wide carrier start (30) and the magnitude weight of x^8 (31). This
record covers what the merged design gave, what was taken out again, the checks on the merged RTL and the new
frozen netlist. Run on this machine: ``make unit-tests``, ``make model-test``, ``make cases``, the function checks
(``signoff run --only lock,design,bench,coverage,mutants``), ``signoff run --only size``, ``make xcheck``,
``scripts/outline.tcl``, the model tables named below, and the RTL match alone on revision A's final database of the
earlier RTL with a new ``[[retimed]]`` list. Not run: any layout stage of the new RTL before the freeze.

Four gears withdrawn
--------------------

The merged demodulator's carrier table (``tests/model/carrier_table.py --seeds 8``) showed QPSK halves at a roll-off
of 0.2 and Es/N0 30 dB reading 6 dB low at small carrier offsets. The same halves, run on the demodulator of each
branch (model, three taps), put the cause in the rate detector's four gears:

.. code-block:: text

   QPSK, roll-off 0.2, Es/N0 30 dB, no rate error, seeds 1 to 20 at +0.2% and -1% (40 halves)
   demodulator of 75b9883        none under 18 dB (lowest 18.12)
   carrier branch alone          none under 18 dB
   four-gear branch alone        3 halves at 13.9 to 16.1 dB, locked
   first merge                   3 halves at 14.0 to 16.2 dB, locked

The wide-start branch confirmed it on 200 halves (three at 14.1 to 16.1 dB) and found no variant of gear, leak,
hysteresis or start that kept the wide pull-in without the walk; two variants run here on 40 halves and on 80 halves
at the finder's worst rate errors (four gears with the old leak and hysteresis, and two gears with the new first
leak) traded the same way. This is the fault of the first report's rate-detector item, reading low at the rate at
which most carriers are measured, so the detector of two gears was put back. The end of the sums stays. Cost and
gain, model, three taps, 20 draws a cell:

.. list-table::
   :header-rows: 1

   * - table
     - four gears (merged)
     - two gears (frozen)
   * - ``exact_rate.py``, 200 QPSK halves at roll-off 0.2 and 30 dB, under 17 dB
     - 3 (14.1 to 16.1 dB)
     - 0 (lowest 17.61 dB)
   * - ``rate_table.py``, misses of 1,920 at plus or minus 1 to 4%
     - 47
     - 54
   * - ``rate_wide_table.py``, misses of 1,920
     - 237
     - 669
   * - same, -7.2% and +6.6% at Es/N0 16 to 20 dB, of 240 each
     - 30 and 5
     - 77 and 46

The demodulator unit test's four halves at the finder's worst rate errors (record 28) fail on the frozen RTL. They
stay in as listed misses: ``tests/demod/gen_vectors.py`` writes them to ``listed.txt`` with their pending row, the
testbench still requires the exact model sums for them, prints ``LISTED`` where only the reading falls short, and
fails a listed half that reads within its least reading. Both ways were run once: a passing half put on the list
(``qpsk_nominal``) and a missing ``listed.txt`` each failed ``make -C tests/demod``. The capture unit test's
``refine_8psk_2979kbd_17db`` (record 31) is run the same way, and a passing entry put on its list failed the test.

Merged model tables
-------------------

.. code-block:: text

   carrier_table.py --seeds 8       8PSK 0.2 at +-1.7/2%: 30 or 31 of 32 lock, 30 at no offset
   focused run, 8PSK 0.2, 14 dB     seeds 1-100: 323 of 400 lock at +-1.7/2%, 75 of 100 at no offset,
                                    53 of 300 off-centre halves unlock whose centre half locks, 132 of 200 at +-3%
   carrier_table.py --rate +-0.04   8PSK 0.2 at +-1.7/2%: 13 to 15 of 16 lock, 16 at no offset
   rate_table.py                    54 of 1,920 (57 on 75b9883)
   rate_wide_table.py               669 of 1,920
   exact_rate.py                    0 of 200 under 17 dB

The focused run was a script outside the repository (100 seeds of ``gen_vectors.make_half`` at each offset); its
figures are in the specification's section "Carrier loop" with that description. In the carrier table's QPSK
column at a roll-off of 0.2, six halves at 30 dB read 0.8 to 7.4 dB under the same half at no offset. The worst
(seed 7, -1.7%, 13.16 against 20.60 dB) reads 13.09 dB on the demodulator of 75b9883 as well, so it is not new; it
was not traced and is listed (pending ``restart_exact_rate``).

Checks on the frozen RTL
------------------------

.. code-block:: text

   make unit-tests       spectrum, demodulator (34 pass, 4 listed), control (capture 57 of 58, 1 listed),
                         host: pass
   make model-test       13 passed, 0 failed
   signoff --only lock,design,bench,coverage,mutants (build/signoff/func_s19b)
     PASS lock 2 of 2, design 14 of 14, coverage 15 of 15, bench 16 of 16, mutants 2 of 2 (379 s)
     survivors: tps_mer.sv partial_signal never reset, tps_capture.sv smooth_valid never reset, tps_band_arbiter.sv
     '~st_req' stuck at 1, tps_fft.sv GEN_RUN match stuck at 1, tps_gardner.sv preloading stuck at 0
     figures: bench_frame_cycles=5632 bench_demod_cycles=4136
   make synth            107,755 cells, chip area 1,575,841 um2
   signoff --only size   PASS, 101,255 logic cells against 102,000
   make xcheck           XCHECK PASS: 30 STATUS reads, no unknown control output after reset
   scripts/outline.tcl   revision A 4,458.70 x 1,640 um at 49%, revision B 3,975.79 x 1,640 um at 55%

The survivors are the five of the earlier RTL (record "Surviving mutants of the function checks"). The new overrun
path of the sequencer is reached by no bench case (the capture and sequencer unit tests drive it), so a mutant there
would survive the bench; none was drawn.

RTL match of the earlier layout
-------------------------------

On revision A's final database of the RTL of commit 1aa0e2d the RTL match had read open with 191 RTL registers
without a partner (runs ``tpscan_a_r16`` and ``tpscan_a_rtl_r16``). Read against that netlist's mapped form (a
synthesis that writes the netlist before the last sweep, so every register's name is still on its net), 155 of them
were merged by synthesis into a register of the same next state (sign copies of sign-extended words, a duplicated
flag, the recoded stream state), 11 were tied to a constant and 25 had no net left (the low carry-save bits of the
resampler's Horner words). With all 191 under ``[[retimed]]`` the check passed alone:

.. code-block:: text

   signoff run <configuration with the 191 registers> --only rtl --out build/signoff/a_rtl_probe
   PASS  rtl  7 of 7 items passed, 819 s
     note: behind [[retimed]], and never changed in the random cycles: u_demod.u_carrier.detect_error[0], ...
           and 262 more
     note: not a full proof: 1317 of 42935 compare points rest on 20000 random cycles

That configuration was a scratch copy and is not kept. Which copy of a merged pair keeps its flop changes from one
synthesis to the next (on the first merge's netlist the same script found 20 of the 191 names holding a flop of
their own), so the list is made from the RTL match of each layout. ``make register-map`` writes the RTL's registers
in a synthesis run that stops after the register arrays are mapped, then repeats the flow's synthesis with
``REGISTER_MAP`` set and checks that its netlist is the flow's. Its first form wrote both files in one run, and the
netlist of that run differed from the flow's (107,897 cell lines against 107,743, other flops); written alone after
technology mapping, the netlist is byte for byte the flow's. The flow's synthesis gives the same netlist run after
run (a second run in another folder compared equal). Then ``scripts/retimed_registers.py`` gives each unpaired
register of a ``points.txt`` its cause, and stops on a name that is not an RTL register or that still has a flop of
its own (both seen on a made-up name and on the stale list). The note on registers that never changed in the random
cycles is a weakness of that check: what those registers feed is not compared in operation.

Layouts
-------

Revision A's flow on the frozen netlist was started after the freeze (``make BLOCK=tpscan_a final clock-report``,
eight cores, 22 GB), and started again twice from synthesis when the register map's changes to ``flow/synth.tcl``
changed the synthesis stage's key (the netlist itself is the same). Its placement, beside the CI run on seven other
cores:

.. code-block:: text

   floorplan: done in 31 s
   place func: setup slow WNS 0.016 TNS 0.000 ns, hold fast WNS -0.290 TNS -138.084 ns
   place shift: setup slow WNS 5.670 TNS 0.000 ns, hold fast WNS -0.290 TNS -138.084 ns
   place: done in 1947 s                                   (legalized HPWL 5.57 m)
   cts func: setup slow WNS 0.064 TNS 0.000 ns, hold fast WNS 0.050 TNS 0.000 ns
   cts: done in 625 s                                      (SRAM clock leads 0.606 to 0.812 ns at the slow corner)
   grt func: setup slow WNS -0.078 TNS -0.336 ns, hold fast WNS -0.443 TNS -45.689 ns
   grt: done in 688 s                                      (no overflow, 8.99 m)

The picture ``runs/place_a_7e17d36.png`` (written by the flow's image step) shows the same columns as the layouts of
the earlier RTL. On the layout of commit 1aa0e2d the same stages read +0.057, +0.053 and -0.311 ns. Revision A's later stages, and revision B's flow, which takes revision A's new chain order
(``build/tpscan_a/chains.txt``, written by this placement; the file of the earlier layout was deleted before the run
so that revision B could not take it), were running when this record was written, and their figures belong to the
next record.

CI (``.ci/run`` with an empty HOME on a clean clone of commit 017c95a, the freeze) passed 9 of 9 steps in about 2,420
s on seven cores beside revision A's placement. The later commits change the register map's branch of
``flow/synth.tcl``, which CI does not take, the ``register-map`` target, documents and records.
