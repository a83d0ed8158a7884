Surviving mutants of the function checks
========================================

The function checks (``signoff run signoff/tpscan_a.toml --only lock,design,bench,mutants``, default draw) passed
their bars with six survivors. A survivor gets a better test and the RTL stays as it is, so we read each mutant
against the RTL and the tpscan specification. One of them changes what the block shows at its ports, and a new bench
case now catches it. The other five change nothing that a legal input can reach, for the reasons given below.

What was run: the function checks with the new case (commit a3a967b), the bench check on commit 675b0be and on the
new case's commit back to back, the bench with three of the mutants applied by hand to a scratch copy of the RTL,
``make unit-tests``, ``make model-test`` and the coverage check (``--only coverage``, 15 of 15 items). Scratch
benches with monitors on internal signals, a scratch SBY proof and the model search that chose the case are not
committed. The gate-level runs and the flow were not run for this record.

Squarer partial product (caught)
--------------------------------

.. code-block:: text

   survivor 24 (all): rtl/tps_squarer.sv:200: u_capture.u_squarer.second_low1[8] stuck at 1 in
   '26'(second_low1) + (26'(second_high1) <<< 6)', in the logic of u_capture.u_squarer.second1

``second1`` is the product ab of one complex squaring, half the imaginary part of x^2. The stuck bit adds 256 to it
whenever bit 8 of the low partial product is 0, and only the x^M refinement block uses it. At the level that the
capture's gain sets, the squarer's inputs are about 9 bits wide and each squaring is normalized by 9 bit positions or
more, so the error stays below one output LSB. No refinement peak of the existing cases moved. The error matters
when the inputs are small, because the normalization then does not shift and the added 256 is as large as the
product.

Bench case fade makes the inputs small. Its 1 MBd QPSK carrier is 36 dB louder in the first 7,000 samples of every
32,768-sample period, and its entry is written at 1,000 kBd and 146 kHz below the carrier. Each refinement block
then takes 32,828 input samples, so the x^4 block starts 60 samples into the second period. Both blocks take their
gain from the burst (resampler outputs 8 to 263, input samples up to about 6,700) and store samples 36 dB below it.
A model search over the depth of the quiet part put the mutant's x^4 peak at bin 0 instead of bin 150 from 28 dB
down, while the true peak held from 12 to 40 dB, so 36 dB leaves margin on both sides. The case runs in the low_rate
run (``+test=low_rate +case=low_rate,fade``) and is checked as every measure case is, bit for bit against the
models.

.. code-block:: text

   mutant by hand   fade MEASURE: entry 4 bits [61:58] = 0111, expected 1111
   RTL as it is     fade MEASURE: entry 4 MER 0.97 dB, expected 0.97 dB (-0.01/+0.01), flags 1111
                    BENCH PASS

The demodulated half holds the same bursts, so the MER reads 0.97 dB in the models and in the RTL alike. The
function checks then reported the mutant caught by ``test=low_rate,case=low_rate,fade``.

Lost resets of two valid bits (not reachable)
---------------------------------------------

.. code-block:: text

   survivor 5 (all): rtl/tps_mer.sv:281: u_demod.u_mer.partial_signal is never reset
   survivor 10 (all): rtl/tps_capture.sv:272: u_capture.smooth_valid is never reset

Both registers are on gated clocks. A core reset closes the gates at once, so each register keeps the value of its
last edge before the reset. That value differs from the reset value only until the first edge of its clock after
the reset, because its input comes from registers that are reset. The sequencer opens the demodulator's and the
capture's gate from its wake states, two cycles before ``dem_start`` or ``cap_start``, so the first gated edge after
a reset is the second edge before the one that takes the start pulse and clears the unit.

* A stale ``partial_signal`` reaches ``energy_signal`` on the first edge and the low signal sum on the second. The
  clear on the third edge zeroes the signal sum, its carry and its upper bits, and ``carry_signal`` then takes an
  ``energy_signal`` that is the same in both versions from the second edge on. The sums are read only at ``dem_done``, and every half clears them before it.
* A stale ``smooth_valid`` puts one entry into the squarer queue on the first edge and moves it to ``valid0`` on the
  second. The clear on the third edge empties the queue and the pipeline. When a fabric reset stops the job in its
  wake state, the entry leaves the squarer with its tag set while ``running`` is 0, so it reaches neither the
  refinement output nor the level sum.

We applied both mutants by hand. In the existing reset_core run, one of the two core resets in the measure pass fell
with ``partial_signal`` at 1, and the MEASURE after it gave the reference entry. A scratch run reset the core three
times inside the x^4 block with ``smooth_valid`` at 1, which it still held after the reset rose, and the refined
entry measured afterwards equalled the reference in all 128 bits.

Finder grant under the stitch (not reachable)
---------------------------------------------

.. code-block:: text

   survivor 21 (all): rtl/tps_band_arbiter.sv:34: '~st_req' stuck at 1, in the logic of u_band_arbiter.fd_gnt

The mutant grants the finder while the stitch writes. The stitch requests the band memory only between
``avg_ready`` and ``stitch_done`` of a SCAN's spectrum job, and the finder's band stream only between ``fd_start``
and its end or ``fd_abort``. The sequencer starts the finder from SCAN_CLEAR, after the last span's ``spec_done``,
which in a SCAN is ``stitch_done`` itself, and the last grant of the stitch drops its request on that edge. After a
fabric reset the sequencer leaves ABORT_DRAIN only when neither ``spec_busy`` nor ``fd_busy`` is set, a MEASURE
runs neither the stitch (``avg_ready`` needs the scan mode) nor the finder, and a core reset clears both. The two
requests are therefore never high in one cycle, and ``fd_req & ~st_req`` equals ``fd_req``. This follows the tpscan
specification, section "Commands and phases", where the carrier search comes after the last span. Of the meetings
in the tpscan interface description, section "Shared resources and ordering", the stitch and the finder in one
cycle cannot occur, and each of them still meets the host.

FFT twiddle step outside its run state (not reachable)
------------------------------------------------------

.. code-block:: text

   survivor 94 (control): rtl/tps_fft.sv:104: the case match for 'GEN_RUN: begin' stuck at 1, in the logic of
   u_fft.gen_step

The mutant doubles ``gen_step`` in any state in which ``gen_count`` is 511 and ``gen_stage`` is not 10.
``gen_count`` counts only in GEN_RUN, wraps to 0 when GEN_RUN ends on count 511, and is set to 0 when GEN_WAIT
enters GEN_RUN. It can stand at 511 outside GEN_RUN only if GEN_RUN is left early, by ``spec_start`` on count 511 or
by ``input_end`` on count 510. Neither happens.

* ``spec_start`` comes only while ``spec_busy`` is clear, after the ``spec_done`` of the job before. Every
  ``spec_done`` (``stitch_done``, the end of the rate block's frame, ``search_done``) follows the last butterfly of
  the job's last frame, when the generator is already in GEN_IDLE.
* A frame's input starts at ``spec_start`` or when stage 10 of the frame before it begins, and it takes 1,024
  samples at one a cycle at most. Stage 10 runs for 512 cycles, so ``input_end`` always finds the generator in
  GEN_IDLE.

Gardner sample phase in the preload (equivalent)
------------------------------------------------

.. code-block:: text

   survivor 102 (control): rtl/tps_gardner.sv:84: u_demod.u_gardner.preloading stuck at 0 as the condition of
   'end else if (preloading) begin', in the logic of u_demod.u_gardner.sample_odd

With the preload arm skipped, ``sample_odd`` falls through to the streaming arm. ``preloading`` and ``streaming`` are
never set together, because ``pass_start`` sets the first and clears the second, the preload clears the first on the
edge that sets the second, and nothing else sets either. While the preload runs, ``streaming`` is 0, so
``sample_odd`` holds in both versions whatever the inputs. A proof of the pass control alone with both versions of
``sample_odd`` (SBY, smtbmc with z3, k-induction) passes.

Monitors on the bench runs
--------------------------

A scratch copy of the bench with monitors on internal signals ran the 12 bench runs on the RTL as it is. The stitch
and finder requests never met, ``gen_count`` never stood at 511 outside GEN_RUN before stage 10, and ``preloading``
and ``streaming`` were never set together. The committed bench cannot hold such monitors, since it does not reach
inside the design.

Figures
-------

The bench check includes the bench's Verilator build, which takes most of its time.

.. list-table::
   :header-rows: 1

   * - quantity
     - commit 675b0be
     - commit a3a967b
   * - mutants caught, whole draw
     - 26 of 30
     - 27 of 30
   * - mutants caught, control draw
     - 18 of 20
     - 18 of 20
   * - bench check
     - 16 of 16 items, 30 s
     - 16 of 16 items, 31 s
   * - run low_rate, wall time of the simulation
     - 1.4 s
     - 2.5 s

The figures for commit 675b0be are the six survivors named above, and the mutants check was not repeated on that
commit. The five survivors that remain cannot be caught by any test.
