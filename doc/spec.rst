tpscan specification
====================

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It sits beside
the channelizer, which hands it one complex sub-band of 100 Msps and takes a tune word back. With it, an installer
scans the IF band from 950 to 2150 MHz, sees the band spectrum and the table of carriers found, and reads the MER of
each carrier while pointing the dish. The block is one flat design in IHP SG13G2 with twelve SRAMs, clocked at
115 MHz, and it is built twice: revision A on the full outline and revision B on an outline narrowed from the east.

What software and the channelizer see at the ports and registers is specified in the tpscan interface description.
This document gives the arithmetic, the internal budgets, the clocks and resets, and the floorplan.

Design
------

Data flow
~~~~~~~~~

Samples enter through the intake, which registers the pins, makes the tune strobes and counts the settling time
after each one. A SCAN steps the channelizer across up to 16 spans of 75 MHz. For each span the window and FFT
transform frames of 1,024 samples, the power unit averages 2^n frames, and the stitch turns the central 768 FFT bins
into 256 log-power band bins in the band memory. The finder then smooths the band spectrum, finds the carriers
against the noise floor and writes the transponder table.

A MEASURE visits the valid entries in turn. The sequencer tunes the channelizer to the entry's centre, the capture
mixes away any residual offset, decimates and resamples the carrier to 1.8 samples per estimated symbol and writes
2,048 samples into one half of a ping-pong buffer. The demodulator reads that half twice, once to acquire and once
to measure, while the other half fills for the next entry. Entries below the refinement threshold first pass a
refinement block through the idle FFT, which corrects their symbol rate and centre before the half is filled.

The sequencer owns the phases, the clock-gate enables and the table writes of the results. The host holds the
registers in the fabric domain and reaches the memories through handshakes.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 44 16 13 13

   * - unit
     - modules
     - clock
     - planned cells
     - first synthesis
   * - intake
     - ``tps_intake``
     - ``clk_core``
     - 600
     - 323
   * - window
     - ``tps_window``
     - ``clk_fft``
     - 1,500
     - 3,572
   * - FFT
     - ``tps_fft``
     - ``clk_fft``
     - 7,000
     - 9,526
   * - power
     - ``tps_power``
     - ``clk_fft``
     - 2,200
     - 6,455
   * - stitch
     - ``tps_stitch``
     - ``clk_core``
     - 1,200
     - 1,717
   * - finder
     - ``tps_finder``
     - ``clk_core``
     - 2,500
     - 5,614
   * - capture
     - ``tps_capture``
     - ``clk_capture``
     - 6,500
     - 21,052
   * - demodulator
     - ``tps_demod``, ``tps_gardner``, ``tps_equalizer``, ``tps_cordic``, ``tps_carrier``, ``tps_mer``
     - ``clk_demod``
     - 15,000
     - 32,169
   * - sequencer
     - ``tps_sequencer``
     - ``clk_core``
     - 800
     - 5,186
   * - host
     - ``tps_host``, ``tps_ahb_slave``, ``tps_registers``
     - ``clk_fab``, ``clk_core``
     - 2,200
     - 3,626
   * - memory access
     - ``tps_band_arbiter``, ``tps_table_arbiter``, ``tps_capture_switch``, SRAM pin registers (top level)
     - ``clk_core``, ``clk_capture``
     - in the units
     - 3,116

Size
~~~~

The plan was 34,000 cells with four equalizer taps. The first synthesis of the whole RTL (``make synth``, slow
library, hierarchy kept through mapping) gave 105,141 cells at ``EQ_TAPS`` = 4. The multipliers decide the count.
The kit has no full-adder cell, so a 12 x 12 product maps to about 960 cells, and the block holds about 60 products
at one sample a cycle. We set ``EQ_TAPS`` in ``tps_pkg`` to 3, the allowed value nearest the plan, and turned on
Booth encoding. The same run then gave 91,461 cells and 1.32 mm2, split by unit in the last column above (cells of
each instance with its submodules, so the column adds up to a little more than the flat count). The run record
"First full synthesis and the equalizer length" keeps the figures.

Pipelining for timing after the first placement (run record "Placement timing of revision A") has grown the netlist
since, and the timing loop's rate detector added about 930 cells. The planned size is therefore corrected to the
measured one: about 100,000 cells, measured by the flow's synthesis (100,272 and 1.48 mm2 in the synthesis of
commit 64a3d99; 101,992 and 1.50 mm2 once the power unit kept its prefix adders, section "Timing targets"). The
sign-off size check counts fewer, buffers and ties aside (99,263 for the commit 64a3d99 netlist, 100,753 of the
107,167 cells of the frozen netlist), against its bar of 102,000, 1.5 times the configured 68,000, so little room
is left. The mends of the rate detector, the refinement search and the finder added about 4,000 cells, and the
later estimation mends about 750. The figure
is fixed at RTL freeze. The design is neither padded nor cut, and the tap count does not change the throughput.

Frequency plan
--------------

The sub-band is complex at 100 Msps nominal. The tune word is unsigned 24 bits with an LSB of 1/4096 MHz
(244.140625 Hz).

* Span k (0 to 15) is centred at 987.5 + 75 k MHz, tune word 4,044,800 + 307,200 k. The spans cover 950 to
  2150 MHz without a gap.
* An FFT bin is 100/1024 MHz (97.656 kHz, 400 tune LSBs). A band bin groups three FFT bins, 292.97 kHz or 1,200
  tune LSBs, and a span gives 256 band bins (75 MHz) from the central 768 FFT bins.
* Band bin b (0 to 4,095) is centred at tune word 3,891,600 + 1,200 b, so the band runs from 949.95 to 2149.95 MHz.
* The used 75 MHz lie within plus or minus 37.5 MHz of the tune frequency, inside the passband that the channelizer
  keeps flat (plus or minus 40 MHz in the reference model).
* After each strobe the block waits SETTLE ``clk_core`` cycles (reset value 1,024, or 8.9 us) before it uses
  samples. Software sets it to the channelizer's settling time.

Number formats
--------------

The arithmetic below is exact. The reference model and the RTL agree on it bit for bit, and the testbench compares
band bins and finder results exactly. Rounding is half away from zero, ``>>>`` is an arithmetic shift, and sat16
saturates to a signed 16-bit value.

Window
~~~~~~

The window is a Hann window from a quarter-wave table ``T[k] = round(32768 cos(2 pi k / 1024))``, k = 0 to 256.
With ``s(n) = T[n]`` for n up to 256, ``-T[512 - n]`` for 256 < n <= 512, ``-T[n - 512]`` for 512 < n <= 768 and
``T[1024 - n]`` above 768, the coefficient is ``c[n] = min(65535, 32768 - s(n))``. A 12-bit sample x at index n of
its frame becomes ``w = (x c[n] + 2048) >>> 12``, a signed 16-bit value.

FFT
~~~

The transform is a 1,024-point radix-2 decimation in frequency on 16-bit complex values, scaled by 1/2 in every
stage. In stage s (1 to 10), h = 512 >> (s - 1). For every p with ``(p & h) == 0``, with ``a = x[p]``,
``b = x[p + h]``, ``j = p mod h`` and ``t = j (512 / h)``:

* ``Wc = round(32767 cos(2 pi t / 1024))`` and ``Ws = round(32767 sin(2 pi t / 1024))``
* ``x[p] = (a + b + 1) >>> 1`` on each real component
* ``d = a - b`` (17 bits), ``re = d.re Wc + d.im Ws``, ``im = d.im Wc - d.re Ws``
* ``x[p + h] = sat16((re + 32768) >>> 16) + j sat16((im + 32768) >>> 16)``

After stage 10, bin k is at index bitrev10(k).

Power and averaging
~~~~~~~~~~~~~~~~~~~

``P[k] = (X.re^2 + X.im^2) >> 4`` is 28 bits. Over F = 2^n frames (n = avg_log2, 0 to 4) the averaging memory holds
``A[k]``, the 32-bit sum of P. The four dropped bits keep 16 full-scale frames inside 32 bits (16 x 2^28 = 2^32).

Stitch
~~~~~~

Band bin j (0 to 255) of span k takes the shifted bins m = 128 + 3j, 129 + 3j and 130 + 3j, which are FFT bins
``(m + 512) mod 1024``. With ``S = (A + A + A) >> n`` over those three bins, the band bin is ``L = 0`` for S = 0,
else ``L = 256 e + f``, where e = floor(log2 S) and f is the 8 bits below the leading one (zero-filled when e < 8).
L is log2 power in Q8.8, so 256 is 3.01 dB.

Global band bin b = 256 k + j is stored in band memory word ``b >> 2``, bits [16 lane + 15 : 16 lane] with
lane = b & 3. Word address bit 9 selects ``u_band_ram1``, so bins 0 to 2,047 lie in ``u_band_ram0``.

Finder
~~~~~~

The finder works over the scanned range b0 = 256 first to b1 = 256 last + 255. Outside the range a value replicates
the edge bin, for p and for s alike.

1. Smoothing: ``s[b] = (p[b - 1] + 2 p[b] + p[b + 1] + 2) >> 2``.
2. Floor: the minimum over blocks of 16 bins, aligned to b0, of (sum of s in the block) >> 4.
3. Runs: maximal runs of consecutive bins with ``s[b] > floor + threshold``. Runs shorter than min_width bins are
   dropped.
4. Plateau of a run from bin r0 to bin r1 of width ``w = r1 - r0 + 1``: n = 2^k is the largest power of two not
   above ``max(1, (w >> 1) + (w >> 2))``, the n bins from ``m0 = ((r0 + r1 + 1) >> 1) - (n >> 1)`` are the middle
   of the run, and ``plateau = (s[m0] + ... + s[m0 + n - 1]) >> k``.
5. Areas over the bins b from r0 - 2 to r1 + 2 that lie in the scanned range, with
   ``clip(x, t) = min(max(x, 0), t)`` and split bin ``c = (r0 + r1) >> 1``. The width reads ``q = s`` for
   w >= 16 and ``q = p`` below.

   * Width: ``A = 136 + sum of clip(q[b] - plateau + 376, 256)`` and ``bw16 = A >> 4``.
   * Centre: with ``x[b] = clip(s[b] - floor - 256, 512)``,
     ``B = 1024 c + 32 + sum over b > c of x[b] - sum over b < c of x[b]`` and ``centre16 = B >> 6``.

6. Results: ``rate_kbd = (bw16 x 18750) >> 10``. An entry is written only for 1,000 <= rate_kbd <= 46,800, with
   rate field ``min(rate_kbd, 45000)``, centre tune word 3,891,600 + 75 centre16, in order of rising frequency, and
   at most 64 entries.

One unit of bw16 or centre16 is 1/16 band bin, 18.31 kHz. The entry layout is given in the tpscan interface
description, section "Table entries".

At 16 frames a band bin scatters by about 0.8 dB and a smoothed bin by about 0.5 dB, so the largest bin of a run
lies 1 to 2 dB above the carrier's mean level. The plateau is therefore a mean over the middle of the run. Three
quarters of the run at most keeps it on the flat top at a roll-off of 0.35, whose flat top is 0.65 of the rate,
and the error of the plateau moves both edges of the width window.

Each bin in the width window adds its share of a bin, so A / 256 is the width at about 3 dB below the plateau (the
window spans 4.4 to 1.4 dB below it), read from every bin of both edges rather than from one crossing. Half-power
width is the symbol rate at any roll-off. A run of fewer than 16 bins (about 4.7 MBd) reads the unsmoothed bins,
because smoothing in the log domain narrows a steep edge, by up to 30% at 1 MBd. A wider run reads the smoothed
bins, whose lower scatter costs less where the flat top dips into the window. The 136 holds the rounding and half a
bin, so that a 1 MBd carrier, whose edges fall within one bin, still reads at least 1,000 kBd.

The centre window spans 3 to 9 dB above the floor. A carrier's skirts are steepest in dB near the floor, so the
scatter moves the balance least there, and the window stays clear of the flat top of a carrier 10 dB above the
floor. Its weights saturate at 512, so B counts 1/1024 bin. The upper entry limit of 46,800 kBd lets a 45 MBd
carrier read up to 4% high and still be entered, at 45,000 kBd.

Besides the two walks of the range (floor and runs), each run is read over its n plateau bins and then over its
width, and no step divides. A search of the 4,096 bins takes about 22,000 cycles (23,170 in case finder_crowded of
the finder unit test, with 64 entries), well inside the SCAN time given in section "Commands and phases".

Commands and phases
-------------------

The sequencer runs one command at a time and keeps the clock gates closed outside the phases that need them.

* SCAN: for each span, strobe, settle, 2^n frames on ``clk_fft``, stitch. Then the carrier search rewrites the table.
* MEASURE: for each selected entry, strobe to its centre, settle, refinement if its rate is below REFINE_CFG and the
  refinement limit (capture and FFT), fill a buffer half (capture), demodulate (demodulator), and one write of the
  results (a refined entry's corrected centre and rate are written before it). The next entry's retune and fill
  overlap the current demodulation, and the demodulator never reads the half being written.

The two commands are separate so that software can write each entry's modulation order between them. A SCAN of 16
spans at 16 frames takes about 16 x (1,024 + 16 x 5,888 + 5,000) cycles, or 14 ms, at the nominal sample rate.

Spectrum frame budget
~~~~~~~~~~~~~~~~~~~~~

One frame must complete every 6,300 cycles at most. The FFT does one butterfly a cycle, so a stage takes 512 cycles.

* Stage 1 reads x[n] from memory while x[n + 512] arrives from the window, so it overlaps the arrival of the frame's
  second half.
* Stages 2 to 9 take 8 x 512 = 4,096 cycles.
* Stage 10 reads in address order and feeds the power unit directly. The next frame's first half is written on port B
  behind its reads, never at the address being read.

That is 10 x 512 = 5,120 cycles plus at most 20 cycles of turnaround per stage, 5,320 in all at one sample a cycle.
At 100 Msps, stages 1 and 10 wait for the input (589 cycles each), which gives about 5,480.

Frames start only at multiples of 512 samples counted from the span's first sample (the tpscan interface
description, section "Frames of a span"), so that a periodic test stream gives exact band bins. Stage 10 begins about
4,700 cycles after a frame's first sample, so with a sample every cycle the next frame starts at sample 5,632. At
100 Msps the next multiple of 512 lies at most 512 samples (589 cycles) after the engine is ready, which keeps the
interval under 6,300.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - input
     - longest frame interval
     - run
   * - a sample every cycle
     - 5,632 cycles
     - spectrum unit test; bench workload (``FIGURE frame_cycles 5632``, from STAT_FRAME)
   * - a sample in 87% of cycles (100 Msps)
     - at most 5,929 cycles
     - spectrum unit test

Capture
-------

In a MEASURE the channelizer is tuned to the entry's centre, so the capture NCO removes only the residual offset
found by refinement, and a wide carrier near a span edge is not cut off. The capture chain is an NCO mixer, a CIC
decimator by 2^n, a fractional resampler to 1.8 samples per estimated symbol and a power-of-two gain that puts the
carrier's RMS between 4,096 and 8,192. Two samples of 16-bit I and Q make one 64-bit word (bits [15:0] I0, [31:16]
Q0, [47:32] I1, [63:48] Q1). A half holds 2,048 samples in two macros, the second selected by word address bit 9.
The bit-accurate capture model in the repository gives the chain's exact arithmetic.

A half spans 2,048 / 1.8 = 1,138 estimated symbols. Filling it takes 2,048 / (1.8 R) us, or 130,844 / R cycles at a
symbol rate of R MBd, so the fill sets the pace below about 32 MBd and the demodulator's 4,136 cycles above it.

The capture has no channel filter. The part of a neighbouring carrier that lies inside the stored band, or folds
into it at decimation, stays in the samples and lowers the measured MER. The MER with equal neighbours spaced at 1.2
times the symbol rate is not specified yet, and this stays an open item.

Refinement
~~~~~~~~~~

Entries whose rate is below REFINE_CFG (8,000 kBd by default) are refined before their half is filled, as long as
the rate is also below the refinement limit, 9,000 kBd for QPSK and 8,000 kBd for 8PSK.

1. The capture takes 1,024 samples at 4 samples per estimated symbol (4 R_est). Both refinement jobs use the
   largest decimation n up to 5 that leaves a resampler step of at least 1 (a fill needs 2). Both parts of each gained
   sample w are smoothed to 12 bits, ``v[k] = (w[k] + w[k-1]) >> 5`` with w[-1] = 0. The idle FFT gets the log of
   the power, ``ref_i = 1024 e + f`` for ``p = v.re^2 + v.im^2``, where e is the position of the leading one of p
   and f the ten bits below it (zero-filled when e < 10), and 0 for p = 0. ``ref_q`` = 0 and there is no window.
   The FFT searches natural bins 160 to 352 for the largest power, the lower bin on a tie. The symbol-rate line at
   bin k gives ``R = R_est k / 256``.
2. The capture then starts a second job of x^M (M = 4 for QPSK, 8 for 8PSK), raised from v smoothed in the same
   way by repeated squaring. After each squaring both parts are shifted right together by the least s that makes
   them fit 11 bits. An x^8 sample, whose three shifts add to S, is then shifted right by ``min(11, max(0, 29 -
   S))`` more, which leaves it about ``|x|^2`` of its magnitude. The result is scaled by 16 for the FFT. The job
   cannot reuse the first block, because the in-place transform has overwritten it. For QPSK the job is
   one block of 1,024 samples. For 8PSK it runs over 10,240 samples and passes on the first 1,024 of every 3,072,
   so four blocks, and the FFT transforms them as one job of four frames. The power unit sums the bin powers of
   the job's blocks in the averaging memory and then scores every bin,
   ``S[k] = P[k] + g min(W[k - r], W[k + r])``. Here P[k] is the sum without its eight low bits (ten for 8PSK),
   ``W[k] = P[k - 1] + P[k] + P[k + 1]``, bins are taken modulo 1,024, r is the bin found in step 1, and g is 2
   for x^4 and 4 for x^8. The largest score, the lower bin on a tie, taken as signed k (k - 1024 above 511),
   gives the offset ``k x 4 R_est / (1024 M)``.
3. The sequencer corrects the resampler and the NCO and keeps the corrected centre and rate for the entry's result
   write.

Four samples per symbol keep the ``|x|^2`` line below the Nyquist frequency for any rate up to twice the
estimate, so a high and a low estimate never alias onto one bin.

At a roll-off of 0.2 the symbol-rate line of ``|x|^2`` is weak against the continuous part of its spectrum, which
rises toward the low end of the search, so the largest bin of the power is often not the line. In the log spectrum
the line stands clear of that continuous part. The CIC decimator rejects the white floor down to a band of 4 to 8
R_est, and the resampler folds only that band into the block. With a step of at least 2 it folded up to 16 R_est of
floor, 5 dB more than the carrier's own band at 6,250 to 8,000 kBd, where no decimation was left. The smoothing
takes out much of the noise near 2 R_est, where the carrier has little power. The x^M spectrum holds lines at the
carrier plus and minus the symbol rate, in 8PSK only a few dB below the carrier line. Only the carrier line has a
line on both sides, so a side line scores low. In one x^8 block of 256 symbols the carrier line stands only about 13
dB over the median bin at Es/N0 20 dB, so the largest of the 1,024 noise bins often beats it. The sum of four blocks
halves the spread of the noise bins while the lines add. At an exact estimate (r = 256) the lines at the carrier
plus and minus R and plus 2 R close a cycle of four over the block, so every one of them has lines at plus and minus
r and only their heights tell the carrier apart. With the phase of x^8 alone they would differ by about 1 dB at a
roll-off of 0.2, and a side line would win in about 5% of such entries even at Es/N0 30 dB. The first shift grows by
one with every doubling of ``|x|^2`` and the later two barely change, so the extra shift of step 2 leaves x^8 about
``|x|^2`` of its magnitude. That weight lifts the carrier line over the side lines, as the samples between symbols,
whose x^8 phase is not the carrier's, are mostly small (section "Estimate accuracy and pull-in"). In the model a
weight of ``|x|^4`` did better at exact estimates but worse at 17 dB for estimates that are not exact.

The score pass reads three powers a step, one a cycle, over 1,027 steps, and adds about 3,100 cycles to the x^M
job (8,823 cycles from start to done with a sample every cycle, spectrum unit test). The averaging memory holds
nothing that software reads, and the band memory is not touched.

The gap of 2,048 samples between x^8 blocks must outlast the FFT's 4,608 cycles between frames. Below 8,000 kBd the
samples come on average at most one in 3.125 cycles, so the gap lasts at least about 6,400 cycles. The 8PSK x^M job
takes 10,520 resampler outputs instead of 1,304, so the refinement of an 8PSK entry grows by 9,216 samples at 4
R_est: about 265,000 cycles at 1,000 kBd and 33,100 cycles at 8,000 kBd.

The squarer takes one pipeline slot for each pass, two for every x^4 sample and three for every x^8 sample, and it
has a queue of four samples. The resampler's outputs at 4 R_est are 100 / (4 R_est in MBd) input samples apart on
average. Above 6,250 kBd, where the decimation is 0, they are never less than the whole part of that apart, and
below it never less than four. With a sample every cycle the x^M job therefore keeps pace while that whole part is
at least two for QPSK and three for 8PSK, up to 12,500 and 8,333 kBd, and gaps in the samples only space the outputs
further. The refinement limits of 9,000 kBd (QPSK) and 8,000 kBd (8PSK) leave a margin of 28% and 4% in rate, and
the sequencer refines no entry at or above its limit, whatever REFINE_CFG says. A REFINE_CFG above 8,000 therefore
acts as 8,000 for 8PSK entries, and one above 9,000 acts as 9,000 for QPSK entries. Below the limits the queue holds
at most two samples (capture unit test, a sample every cycle at 7,990 kBd for x^8 and 8,990 kBd for x^4).

If the queue is full while a sample needs another pass, that sample leaves the squarer before its last pass, and so
does every later sample of the job. The queue is then read in every cycle in which it holds a sample, so no input is
lost and none overwrites an entry that has not been read. The capture passes zeros instead of refinement samples
from that point on, runs the job to its normal end so that the spectrum engine still gets all its frames, and
reports the overrun with its done. The sequencer then fills the entry's half at its own centre and rate and leaves
the entry unrefined (refined = 0, word0 not rewritten). Below the refinement limits this does not happen.

Demodulator
-----------

The demodulator is shared by all entries. Gardner timing recovery with a cubic Farrow interpolator produces two
interpolated samples per symbol, one a cycle. A T/2 complex equalizer of ``EQ_TAPS`` taps adapts by CMA toward
CMA_RADIUS and then by decision-directed LMS. A pipelined CORDIC outside the carrier loop turns each equalizer output
into magnitude and a 16-bit angle. The error energy and signal energy are summed with the same scaling for MER.
The demodulator works on the top 12 bits of each stored 16-bit sample.

The MER reading of a clean carrier saturates at about 22.5 dB at a roll-off of 0.2 and about 25 dB at 0.35. The
model's ceiling script (``tests/model/mer_ceiling.py``) reads about 20.4 and 20.9 dB for halves that it writes
straight at 1.8 samples per symbol from raised-cosine pulses at 45 dB input SNR, without the capture ahead of the
demodulator (medians of 8 halves, QPSK and 8PSK alike). The cubic interpolation at 1.8 samples per symbol and the
Gardner detector's self-noise set this ceiling, so readings fall below the input's MER as it nears the ceiling: the
20 MBd QPSK carrier of bench case workload, 17.83 dB in theory, reads 16.12 dB.

Level and initial taps
~~~~~~~~~~~~~~~~~~~~~~

The capture's gain leaves a carrier anywhere between RMS 4,096 and 8,192, and the timing detector's gain and the
equalizer's starting gain both follow that level. The demodulator therefore measures the level at the start of each
acquire pass and sets both from it.

* The Gardner unit sums ``|I| + |Q|`` of the first 64 interpolated samples of the acquire pass (level_sum, 19 bits).
* The level class is the number of thresholds that level_sum exceeds, from 0 to 4. The thresholds are 21,700,
  25,800, 30,700 and 36,500, a quarter octave apart (RMS 4,467, 5,312, 6,317 and 7,512 at 16 bits).
* The detector output is scaled by 1, 3/4, 1/2, 3/8 or 1/4 for classes 0 to 4, from interpolated sample 72 of the
  acquire pass on and in the whole measure pass. This keeps the timing loop's bandwidth within about 20% over the
  capture's range.
* Each half starts with the centre tap alone at the radius (CMA_RADIUS clamped to 2,047) x 768 (Q2.18, saturated
  to 2^19 - 1). During acquire symbols 0 to 47 the filter runs on these taps and their errors are dropped.
* The level taps are loaded in the filter slot of acquire symbol 47, so symbol 48 is the first to use them. The
  centre tap is the radius (CMA_RADIUS clamped to 2,047) times entry ``clamp((level_sum >> 10) - 16, 0, 31)`` of a
  32-entry table, saturated to 2^19 - 1. Entry i is ``round(0.87 x 19,911 / (i + 16.5))``, from 1,050 down to
  365. Each neighbour of the centre tap starts at 3/16 of it, and any other tap at zero.
* Adaptation starts at acquire symbol 48, by CMA up to symbol 463 and by decision-directed LMS from symbol 464.

Carrier loop
~~~~~~~~~~~~

The carrier loop's recurrence is two cycles, one symbol at two samples per symbol, and it works in the phase
domain. In cycle 1 the derotator forms psi = phi - theta, the top bits of psi are the decision (4 or 8 sectors)
and the remaining low bits are the phase error. In cycle 2 the loop filter (power-of-two proportional and integral
gains from LOOP_CFG) updates the phase accumulator theta. Each cycle holds about two 16-bit adders, so the loop meets
8.695 ns at the slow corner with about 4 ns of logic. The Cartesian error ``e = x - A exp(j (theta + decision
angle))`` comes from a small sine table outside the recurrence and drives both the delayed LMS update and the MER
sums, because ``|e|`` equals the error in the derotated frame.

The proportional term alone holds about 1% of the symbol rate in 8PSK, and beyond that the loop slips cycles while
its phase error averages to nearly zero, so the integral never learns the offset. During the acquire pass a
frequency aid therefore adds to the integral nu, and from acquire symbol 450 on the loop itself is widened. The
measure pass keeps the wide loop up to its symbol 319.

* Up to acquire symbol 449 the aid forms ``r = phi - phi' - nu[23:8]`` for each symbol, with phi' the CORDIC angle
  of the symbol before (0 for the first symbol of the pass). From symbol 450 on it forms
  ``r = phi - phi'' - 2 nu[23:8]``, with phi'' the angle of the symbol two before. Either is wrapped to a sector as
  the phase error is wrapped: the low 14 bits (QPSK) or 13 bits (8PSK), signed.
* ``4 r`` up to symbol 449 and ``2 r`` from symbol 450 (2^-6 of the rotation per symbol that it spans, in units of
  theta) is added to nu in the next symbol's update, beside the integral term, unless ``|r|`` is at least 7/8 of
  half a sector (7,168 for QPSK, 3,584 for 8PSK). Then nothing is added.
* From acquire symbol 450 to the end of the pass, and for measure symbols 0 to 319, the proportional and integral
  shifts are the LOOP_CFG carrier kp less 1 and ki less 2, each at least 0 (2 and 7 with the reset values).
* The aid is off in the measure pass, and the pending term is dropped when the measure pass loads its phase. From
  measure symbol 320 on the loop runs with the configured shifts.

The one-symbol rotation is unambiguous up to half a sector a symbol (12.5% of the symbol rate in QPSK, 6.25% in
8PSK), and unlike the phase error it does not average out while the loop slips. At Es/N0 14 dB the angle noise of
two 8PSK symbols is about 0.27 rad against a half sector of 0.39 rad, so most rotations wrap and the aid's mean
output is only about a fifth of the offset. With one-symbol rotations alone the integral reached about 1.2% of a 2%
offset by the end of the pass, and a higher gain made the integral wander by more than the loop holds. The second
phase therefore spans two symbols, which doubles the rotation against the same noise but halves the unambiguous
range. It starts only after the one-symbol rotations have brought the offset well inside that range. At the same
symbol the loop widens, so that its proportional term holds about twice as much and its integral learns the rest
within a few tens of symbols. The timing loop's rate detector has taken its wide steps by then. Near the sector edge a
rotation is mostly noise that has wrapped, and at Es/N0 14 dB such kicks made 8PSK halves slip, so the aid drops
them. A 2% offset turns an 8PSK symbol by 7.2 degrees, well inside the gate at 19.7 degrees. The subtraction is
registered apart from the recurrence, so each cycle of the loop keeps its two adders. The wide flag is a third
symbol tag that the CORDIC carries with each angle, so the gains change exactly at acquire symbol 450 and measure
symbol 320.

The measure pass restarts with the integral that the acquire pass left. At Es/N0 14 dB in 8PSK that integral is often
0.3% to 1% of the rate off the carrier, because the aid's noise makes it wander by that much. The configured loop,
whose proportional term holds less than 1% of the rate at this noise, then slips for several hundred symbols, at the
centre as well as off it, and the half reads unlocked. The wide loop holds about twice that offset and its integral
settles within a few tens of symbols, so it runs through the lead-in and the first 256 summed symbols. The configured
loop then sums the remaining 768 symbols with less phase noise. The wide gains cost about 0.05 dB of the reading at
Es/N0 20 and 30 dB (model, 20 halves a cell, largest 0.11 dB).

The demodulator model gives the following with three taps for halves at the exact rate (``tests/model/carrier_table.py
--seeds 8``: seeds 1 to 8, RMS 4,300 and 7,900, Es/N0 11, 16, 20 and 30 dB for QPSK and 14, 17, 20 and 30 dB for
8PSK). Each cell gives, of 32 halves, those that lock and those that read within 0.5 dB of the same half at no
offset. The rows at 0.2% show the spread that any small change of a half gives.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - offset, of the symbol rate
     - QPSK, roll-off 0.2
     - QPSK, roll-off 0.35
     - 8PSK, roll-off 0.2
     - 8PSK, roll-off 0.35
   * - -3%
     - 32, 27
     - 32, 30
     - 30, 21
     - 30, 28
   * - -2%
     - 32, 31
     - 32, 31
     - 31, 24
     - 32, 31
   * - -1.7%
     - 32, 27
     - 32, 32
     - 30, 29
     - 32, 32
   * - -0.2%
     - 32, 23
     - 32, 32
     - 31, 26
     - 31, 30
   * - 0
     - 32
     - 32
     - 30
     - 32
   * - +0.2%
     - 32, 31
     - 32, 32
     - 31, 29
     - 32, 32
   * - +1.7%
     - 32, 28
     - 32, 31
     - 31, 27
     - 31, 30
   * - +2%
     - 32, 27
     - 32, 30
     - 31, 25
     - 31, 30
   * - +3%
     - 32, 28
     - 32, 30
     - 30, 26
     - 30, 28

At plus or minus 1.7% and 2% the median loss against the same halves at no offset lies between -0.21 and +0.19 dB in
every column. At no offset the aid lowers no QPSK reading by more than 0.06 dB and no 8PSK reading by more than 0.28
dB against the same loop without it. In the QPSK column at a roll-off of 0.2 six halves at 30 dB read 0.8 to 7.4 dB
under the same half at no offset, the worst (seed 7 at -1.7%) 13.16 against 20.60 dB. That half reads 13.09 dB on
the demodulator of commit 75b9883 as well: it is a restart of the measure pass near the unstable timing point, not a
failed carrier pull-in (section "Symbol-rate error", pending row restart_exact_rate). Combined with a rate error of
plus or minus 4% (``--rate 0.04`` and ``--rate -0.04``, seeds 1 to 4, 16 halves a cell) the median loss at plus or
minus 1.7% and 2% lies between -0.41 and +0.13 dB. The worst cells are 8PSK at a roll-off of 0.2 with +4% rate error
and +2% offset, in which 13 of 16 halves lock, and with -4% rate error and -2% offset, in which 13 of 16 lock,
against 16 at no offset. The other cells of that column at plus or minus 1.7% and 2% lock 14 or 15 of 16.

8PSK at a roll-off of 0.2 and Es/N0 14 dB is where the loop is weakest. Over seeds 1 to 100 at that level (model,
one level a seed as in the table), 323 of 400 halves at plus or minus 1.7% and 2% lock, where 75 of 100 lock at no
offset, and 132 of 200 at plus or minus 3%. The halves off centre lock as often as those at the centre, but not
always the same ones: 53 of the 300 halves off centre whose half at no offset locks do not lock.

At this level the lock criterion itself is marginal. An 8PSK half that locks reads about 11.5 dB, and its phase
error magnitudes add up to 0.85 to 0.95 of the lock limit, against about 1.14 for a loop that slips at random.
Which single half locks therefore still changes with small changes of the timing or the carrier loop, and the
counts over many seeds are the measure of the loop. With halves taken through the capture model from a 20 MBd
carrier in white noise at Es/N0 17 dB (about 12.4 dB read, seeds 1 to 150, run record "Carrier loop pull-in at MER
10 dB", on the loop before the wide measure start), 590 of 600 halves at plus
or minus 1.7% and 2% lock against 147 of 150 at the centre.

At Es/N0 15.5 dB, where a centred 8PSK half reads about 12.8 dB (``tests/model/carrier_table.py --esn0 15.5 --seeds
150``), 592 of 600 halves at plus or minus 1.7% and 2% lock against 147 of 150 at no offset and 297 of 300 at plus or
minus 0.2%. Traces of the misses at 14 and 15.5 dB show two kinds (run record "Carrier loop misses at Es/N0 14 and
15.5 dB").

* The acquire pass ends with the integral 0.5% or more of the rate away from the offset, mostly short of it. At 14
  dB this happens about twice as often off centre as at the centre.
* The acquire pass ends within about 0.1%, but a run of slips in the wide measure loop kicks the integral by 0.4% to
  1% of the rate, and the configured loop takes several hundred symbols to undo it.

The demodulator unit test's half psk8_pull_down_15db (-2%, 15.5 dB) is of the first kind: the aid's noise walks its
integral to about +1% of the rate, away from the carrier, by the end of the acquire pass. It reads 11.38 dB unlocked
against 13.25 dB locked at the centre and runs as a listed miss (pending row carrier_pullin).

Passes and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~

Each pass ends after a fixed count of interpolated samples, never at the end of the buffer.

* Acquire: 1,856 interpolated samples (928 symbols), CMA first and then decision-directed LMS, with the carrier
  loop's frequency aid and, from acquire symbol 450, the widened carrier loop.
* Measure: restart at sample 0 with the acquired taps, timing and carrier state, 128 interpolated samples
  (64 symbols) that are not summed while both loops settle, then sums over 2,048 interpolated samples
  (1,024 symbols, measure symbols 64 to 1,087). The carrier loop keeps its widened gains up to measure symbol
  319. A carrier more than 4.2% slower than its estimate ends the sums earlier, at the end of the half (section
  "Symbol-rate error").

The lead-in keeps the re-lock transient (the loops restart with the phase of the end of the half) out of the sums.
The measure pass starts on a strobe of the acquired timing. The Gardner unit records the position of acquire sample
832, and the span from there to the end position is the length of the last 1,024 acquire samples, so span / 1,024
is the step that the locked loop took, proportional term included. The end position is taken back
``span + span/2 + span/4 + span/16`` (1,856 such steps, each shift rounding down) and moved by whole symbols of
``2 (span >> 10)`` into [1, 1 + 2 step), and the carrier phase moves with it. The integral alone would miss the
proportional term's mean, and 0.05% of rate error puts the restart half a symbol off, where the Gardner loop is
slowest to recover.

Every half takes exactly 4,136 cycles from ``dem_start`` to ``dem_done``, whatever the data (both single-cycle
pulses, ``dem_done`` 4,136 cycles after ``dem_start``):

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - step
     - cycles
   * - start
     - 1
   * - acquire: preload, 1,856 samples, drain
     - 10 + 1,856 + 28
   * - hand-over: span, extrapolation, restart point, phase search, launch
     - 27
   * - measure: preload, 2,176 samples, drain
     - 10 + 2,176 + 28
   * - total
     - 4,136

The two-cycle Farrow steps make each drain 28 cycles. That is 64 cycles under the 4,200 limit. The demodulator unit
test checks the count against the model in every case, and the bench reports the longest acquire-plus-measure time
of a MEASURE as ``FIGURE demod_cycles``, from STAT_DEMOD. Its sign-off run gives ``FIGURE demod_cycles 4136``.

Each summed symbol adds ``re^2 + im^2`` of its 12-bit error e to the error sum, and the same of its 12-bit reference
point d to the signal sum. d lies at CMA_RADIUS on the decided constellation angle. Both sums saturate at
2^32 - 1, and with the reset CMA_RADIUS of 384 the signal sum is about 1.51 x 10^8. The locked bit is set when the
phase error magnitudes of the summed symbols, in units of 2^-14 of a decision sector, add up to less than
7 x 2^19 (a mean below 7/32 of a sector over 1,024 symbols, a little more over the fewer symbols of a slow
carrier).

Symbol-rate error
~~~~~~~~~~~~~~~~~

Rate errors in this section are the carrier's rate over the estimate, R / R_est - 1. The finder states its error
the other way round, as R_est / R - 1, so a finder estimate 6.6% high is a rate error of -6.2% here and one 7.2%
low is +7.8%.

The pass lengths fix how much symbol-rate error the half can hold. At a true rate R and an estimate R_est the half
holds 2,048 R / (1.8 R_est) true symbols. The measure pass needs 2,176 interpolated samples, or 1,088 symbols, plus
about 2 symbols for the interpolator's support. That holds for R / R_est >= 0.958, and a high rate only leaves the
end of the half unused. A slower carrier runs the measure pass past the end of the half, where the interpolator's
window would wrap to the first samples. The Gardner unit therefore records the first measure sample whose window
reaches past sample 2,047, and no symbol from that sample's symbol on is summed. The pass still runs its 2,176
samples, so the cycle count does not change. At R / R_est = 0.938 (an estimate 6.6% high) about 1,000 symbols
are summed and at 0.93 about 990, so both sums are smaller than usual but their ratio is not.

The Gardner loop alone does not pull in that far. Its detector's self-noise at these roll-offs forces a narrow
loop, and with a loop delay of 4.5 symbols a wider first gear is unstable, so the loop alone acquires about 1 to 2%.
The acquire pass therefore starts with a rate detector that steps the timing integral directly.

* Magnitudes are ``mag(z) = max(|re|, |im|) + (min(|re|, |im|) >> 1)``. For every acquire symbol k the strobe term
  is ``a = mag(z[2k]) + mag(z[2k-2]) - 2 mag(z[2k-1])`` and the quarter term is
  ``b = mag(z[2k] + z[2k-1]) - mag(z[2k-1] + z[2k-2])``, each part of a sum taken to 13 bits. Two leaky sums with a
  leak of 1/8 are kept, ``strobe_sum += a - (strobe_sum >>> 3)`` and ``quarter_sum += b - (quarter_sum >>> 3)``
  (18 bits each).
* The strobe term peaks when the strobe sits on the symbol, where the quarter term crosses zero, so the pair is a
  timing phasor that turns once for every symbol of slip. Both terms come from magnitudes, so the carrier phase
  does not enter.
* Each sum has a sign bit with hysteresis. It is set when the sum is below -h, cleared when the sum is above h, and
  kept otherwise, with h = 0 up to acquire symbol 39 and ``h = level_sum >> 7`` from symbol 40 on. The bits are
  updated at every symbol from the sums through the symbol before, and bits from before the pass count as clear.
* With s and q the strobe and quarter bits of symbol k, and s' and q' those of symbol k - 5, the detector is
  ``d = (s != q') - (q != s')``. For decisions at acquire symbols 8 to 255 the integral steps by 1,024 d and at
  symbols 256 to 511 by 512 d, one symbol after the decision, in the same saturating addition as the loop's own
  integral term. That term is zero for acquire symbols 0 to 191, while the proportional term works from the start.
* Every half starts with the timing integral at 16,384, a rate 1.77% above the estimate.
* The measure pass uses the Gardner loop alone.
* From acquire symbol 384 on and in the whole measure pass the integral's shift is the timing ki of LOOP_CFG plus
  2, at most 15. The proportional gain stays as configured.

The narrow integral is needed below about 15 dB of input SNR at a roll-off of 0.2. With the configured gain there,
the integral wanders by up to 0.2% of the rate, so the loop's phase wanders by 0.2 to 0.4 symbol. The span of the
hand-over then holds part of that wander, and the restart lands near the unstable point. Symbol 384 lies after the
rate detector's wide steps and before the span, so the span is measured on the narrow loop. The shift is a register
of the Gardner unit loaded one cycle ahead of each integral update, so the integral's path is as deep as with the
configured shift.

The Gardner output itself does not serve as a phasor part. At a roll-off of 0.2 its symbol-rate component is about
0.13 of its RMS, against 0.3 to 0.4 for the two magnitude terms (demodulator model, QPSK, 40 dB, no loop). A phasor
that does not turn sits near one axis, where one sum hovers around zero. The hysteresis keeps that sum's bit still,
so d stays at zero, while a turning phasor carries each sum across both thresholds. The five-symbol lag keeps the
detector unambiguous up to 10% of rate error.

The detector's mean output is weaker above the estimate than below. The data's own noise in the two magnitude terms
is correlated between neighbouring symbols, with the quarter term leading, and this noise alone turns the sums'
phasor backwards (mean of d -0.03 to -0.07 far from any rate, model with the integral held, QPSK, roll-off 0.2,
input SNR 40 dB). With the leak of 1/8 the mean of d falls to zero between +5% and +6% of remaining rate error and
keeps its sign down to -10%. The preset moves plus and minus 4% of true rate error to -5.7% and +2.2%, inside that
range, but the finder's worst errors, -6.2% and +7.8%, move to -8.0% and +6.0%, and +6.0% lies where the mean of d
is about zero. Those halves often fail to pull in (table below, pending row finder_accuracy).

A detector of four gears (steps of 2,048, 1,024, 512 and 256 up to acquire symbol 639, with a leak of 1/4 and half
the hysteresis in the first gear) moved that zero to +6% to +7% and cut the misses at the finder's worst errors from
128 to 35 of 480 model halves at Es/N0 16 to 20 dB, but it walked the integral by up to 0.9% of the rate at no rate
error. Of 200 QPSK halves at a roll-off of 0.2, Es/N0 30 dB and no rate error (seeds 1 to 100 at carrier offsets of
0.2% and -1%, three taps) it read three at 14.1 to 16.1 dB, locked, where the detector above reads 19.2 to 21.1 dB
and no half of the 200 below 17.7 dB. That is the fault that this detector's hysteresis was made to remove, at the
rate at which most carriers are measured, so the four gears are not used (run records "Rate detector in four gears
and measure sums that end with the half" and "Integration of the RTL mends and the RTL freeze").

The detector needs four magnitude units, two accumulators, four registered comparisons and ten sign bits, no
multiplier. Its comparisons are registered after each sum update and its step after the next, which is why the
step comes one symbol late. In a synthesis of the Gardner unit alone (Yosys, ``synth -booth``, then the flow's
flop and ABC mapping to the slow-corner library) the unit has 14,335 cells, 12,427 with the detector tied off, and
its worst pre-layout slack is 2.34 ns at 8.695 ns, on the loop's integral. The detector's own paths keep at least
3.4 ns of slack. Those figures are from before the end-of-half register.

At the exact rate the detector leaves the readings as the Gardner loop gives them. For 100 QPSK halves at a roll-off
of 0.2, input SNR 30 dB and RMS 6,717 (seeds 1 to 100 of the demodulator unit test's half generator, a loop that is
not kept, run before the carrier loop's frequency aid), the model read a median of 20.35 dB with three taps, lowest
18.63 dB, and one half lies 1.72 dB below the median. With six taps the median is 23.94 dB, lowest 21.28 dB, and 7
halves lie 1.5 to 2.7 dB below it.

The demodulator model gives the following with three taps (``tests/model/rate_table.py``). Each cell holds 120
halves with a rate error, 20 draws (seeds 1 to 10, RMS 4,300 and 7,900, carrier offset 0.002 of the symbol rate)
at each of -4, -2, -1, +1, +2 and +4%. It gives the halves that unlock or read more than 1.5 dB under the same
draw at the exact rate, then the largest such loss, then the median reading of the 20 draws at the exact rate. The
first row is at about MER 10 dB, with the input SNR set 2.55 dB under Es/N0 for the 1.8 samples of a symbol.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - input
     - QPSK, roll-off 0.35
     - 8PSK, roll-off 0.35
     - QPSK, roll-off 0.2
     - 8PSK, roll-off 0.2
   * - Es/N0 11 dB (QPSK), 14 dB (8PSK)
     - 2, 2.67 dB, 9.57 dB
     - 0, 0.80 dB, 12.17 dB
     - 13, unlocked, 9.14 dB
     - 20, unlocked, 11.87 dB
   * - SNR 12 dB
     - 0, 0.66 dB, 12.55 dB
     - 1, unlocked, 12.63 dB
     - 5, 2.92 dB, 12.19 dB
     - 6, unlocked, 12.20 dB
   * - SNR 18 dB
     - 0, 0.65 dB, 16.88 dB
     - 0, 0.72 dB, 16.91 dB
     - 1, 1.69 dB, 16.33 dB
     - 4, 2.73 dB, 16.40 dB
   * - SNR 24 dB
     - 0, 1.12 dB, 19.59 dB
     - 0, 0.66 dB, 19.58 dB
     - 0, 1.15 dB, 18.96 dB
     - 2, 2.86 dB, 19.02 dB

54 of the 1,920 halves miss, 51 of them at a roll-off of 0.2, and 35 of the 54 are in the first row, where the 8PSK
halves at a roll-off of 0.2 read about 11.9 dB at the exact rate and the reading of the exact-rate draw itself
scatters by about 2 dB. An 8PSK half at this level that does not lock counts as a miss even where its exact-rate
draw does not lock either, and about one in six exact-rate halves there do not (section "Carrier loop"). The
restart causes most misses at 18 and 24 dB. Each end of the span carries the loop's own timing error, and the
extrapolation over 928 symbols nearly doubles it, so a restart can land 0.4 symbol off although the acquire pass
ends within 0.1 symbol of the true timing. The bench run rate_err (QPSK, roll-off 0.2, 20 MBd) reads 16.08 dB at
+4.2%, 16.11 dB at 0 and 16.17 dB at -3.8% in the case's bit-exact expectation, against 16.86 dB for the float
reference.

The same table at rate errors of only 0.1% to 0.3% (``tests/model/rate_table.py --small``) gives 66 misses of
1,920, 46 of them in the first row, so the misses above are mostly the scatter of a half's own reading, not a
failed pull-in. Of its 15 QPSK misses at a roll-off of 0.2 and Es/N0 11 dB, 9 end the acquire pass with the timing
integral 0.44% to 1.32% off the carrier's rate, and the other 6 restart the measure pass 0.16 to 0.44 symbol from
the phase at the end of the acquire pass. In the halves that we traced, the rate detector's second gear left the
integral that far off at acquire symbol 512, and the narrow integral did not bring it back within the pass. The
demodulator unit test's qpsk_slow_esn0_11_low (Es/N0 11 dB, -4%) reads 6.71 dB, locked, against 9.32 dB for the
same draw at the exact rate, and runs as a listed miss (pending row rate_pullin_12db).

The finder's estimates of carriers at and above REFINE_CFG err by up to 7.2% below and 6.6% above the carrier's rate
(section "Estimate accuracy and pull-in"). The demodulator model gives the following for such errors with three taps
(``tests/model/rate_wide_table.py``). The first column gives the estimate's error as the finder states it, ``R_est /
R - 1``, and the level. Each cell gives, of 20 draws (seeds 1 to 10, RMS 4,300 and 7,900, carrier offset 0.002 of
the symbol rate), the halves that unlock or read more than 1.5 dB under the same draw at the estimated rate, then
the largest such loss.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - estimate error, Es/N0
     - QPSK, roll-off 0.35
     - 8PSK, roll-off 0.35
     - QPSK, roll-off 0.2
     - 8PSK, roll-off 0.2
   * - -7.5%, 11 dB (QPSK), 14 dB (8PSK)
     - 14, unlocked
     - 10, unlocked
     - 18, unlocked
     - 16, unlocked
   * - -7.5%, 16 dB
     - 7, 7.08 dB
     - 7, unlocked
     - 14, 7.10 dB
     - 12, unlocked
   * - -7.5%, 18 dB
     - 4, 8.44 dB
     - 7, unlocked
     - 10, 8.24 dB
     - 14, unlocked
   * - -7.5%, 20 dB
     - 5, 10.74 dB
     - 3, unlocked
     - 11, 9.31 dB
     - 12, unlocked
   * - -7.2%, 11 dB (QPSK), 14 dB (8PSK)
     - 9, unlocked
     - 5, unlocked
     - 15, unlocked
     - 13, unlocked
   * - -7.2%, 16 dB
     - 6, 6.91 dB
     - 2, unlocked
     - 11, unlocked
     - 11, unlocked
   * - -7.2%, 18 dB
     - 2, 8.38 dB
     - 4, unlocked
     - 9, 8.41 dB
     - 9, unlocked
   * - -7.2%, 20 dB
     - 2, 8.92 dB
     - 2, unlocked
     - 9, 9.84 dB
     - 10, unlocked
   * - -6.0%, 11 dB (QPSK), 14 dB (8PSK)
     - 1, 2.70 dB
     - 0, 0.59 dB
     - 8, unlocked
     - 7, unlocked
   * - -6.0%, 16 dB
     - 2, 6.98 dB
     - 0, 0.58 dB
     - 2, unlocked
     - 3, unlocked
   * - -6.0%, 18 dB
     - 0, 0.69 dB
     - 1, 1.56 dB
     - 1, 7.87 dB
     - 1, 2.34 dB
   * - -6.0%, 20 dB
     - 0, 0.76 dB
     - 0, 0.72 dB
     - 1, 9.51 dB
     - 2, unlocked
   * - +6.0%, 11 dB (QPSK), 14 dB (8PSK)
     - 8, unlocked
     - 3, unlocked
     - 14, unlocked
     - 12, unlocked
   * - +6.0%, 16 dB
     - 2, 6.82 dB
     - 4, unlocked
     - 9, 6.73 dB
     - 6, unlocked
   * - +6.0%, 18 dB
     - 1, 2.72 dB
     - 2, unlocked
     - 7, 8.21 dB
     - 1, unlocked
   * - +6.0%, 20 dB
     - 0, 0.63 dB
     - 0, 0.25 dB
     - 2, 8.78 dB
     - 6, unlocked
   * - +6.6%, 11 dB (QPSK), 14 dB (8PSK)
     - 10, unlocked
     - 5, unlocked
     - 15, unlocked
     - 13, unlocked
   * - +6.6%, 16 dB
     - 1, 3.06 dB
     - 2, unlocked
     - 12, 7.00 dB
     - 10, unlocked
   * - +6.6%, 18 dB
     - 1, 2.25 dB
     - 4, unlocked
     - 5, 8.33 dB
     - 3, unlocked
   * - +6.6%, 20 dB
     - 0, 0.37 dB
     - 1, unlocked
     - 3, 9.06 dB
     - 4, unlocked
   * - +7.5%, 11 dB (QPSK), 14 dB (8PSK)
     - 16, unlocked
     - 9, unlocked
     - 20, unlocked
     - 16, unlocked
   * - +7.5%, 16 dB
     - 11, unlocked
     - 7, unlocked
     - 17, unlocked
     - 12, unlocked
   * - +7.5%, 18 dB
     - 7, 8.45 dB
     - 8, unlocked
     - 15, unlocked
     - 11, unlocked
   * - +7.5%, 20 dB
     - 10, 9.85 dB
     - 8, unlocked
     - 15, 9.72 dB
     - 9, unlocked

669 of the 1,920 halves miss, 456 of them at a roll-off of 0.2 and 257 at the lowest level. At the finder's stated
worst errors and Es/N0 16 to 20 dB, 77 of 240 halves miss at -7.2% (30 of them 8PSK at a roll-off of 0.2) and 46 of
240 at +6.6%. Most are failed pull-ins: after the preset the remaining error lies where the detector's mean output
is near zero (above), the integral runs away from the carrier's rate, and the half reads 7 to 10 dB under its
exact-rate draw. A found carrier's reading therefore still depends on the finder's rate miss (pending row
finder_accuracy).

Estimate accuracy and pull-in
-----------------------------

The finder's centre and width are quantised to 1/16 band bin, 18.31 kHz (0.23% of 8 MBd). Its real error comes
from the scatter of the averaged bins and from the carrier's edges against the three-bin grouping. The finder figures
below are from a model study of 60 SCANs of spans 5 to 7 at 16 frames (``tests/model/finder_spans.py 60 100``), each
span holding three to five stationary Gaussian carriers with a raised-cosine spectrum, roll-off 0.2 or 0.35, 10 to
25 dB above a white floor, through the bit-exact spectrum, stitch and finder. Three further draws of the same study
(seeds 200, 300 and 400) put 1,585 of 1,636 carriers within both limits, rate worst -7.2% and +6.6%, centre worst
2.24%.

The misses that remain are the scatter of 16 frames. The mean rate error is +0.25%, but at 8 to 12 MBd and a
roll-off of 0.35 the rate error has a standard deviation of 2.0% (1.4% at 0.2), and the centre error one of 0.55%
for carriers less than 15 dB above the floor (same script). Both limits are therefore about two deviations there,
and most misses are at roll-off 0.35 and below 15 MBd (10 and 11 of the 12). The other three draws give 2.2 to 2.4%
and 0.52 to 0.71%.

The scatter comes from the band bins themselves. At 16 frames a band bin on a carrier's flat top scatters by 0.83
dB, with neighbours correlated by 0.13, at any level above the floor. The width window reads
the skirt around its half-power point, where the slope at roll-off 0.35 and 10 MBd is only about 1.1 dB a bin, so
each edge area scatters by about 0.65 bin, and the plateau's own error moves both edges. For a carrier of 10 MBd at
roll-off 0.35 and 10 dB above the floor, alone in a span, the rate error over 200 draws has a mean of +2.0% and a
standard deviation of 2.4%, which falls to 1.9% with the plateau held at its mean (plateau 0.22 dB, edge areas 0.64
and 0.65 bin, ``tests/model/finder_bound.py 60 100 --width``). The mean comes from the floor, which lifts the skirt
of a weak carrier more than its flat top. The skirt's slope at the half-power point goes as 1 / (roll-off x rate),
so the scatter is largest at roll-off 0.35 and low rates.

No estimator over these bins does much better. For a raised-cosine carrier in bins of that scatter, with centre,
rate, roll-off, level and floor unknown, the Cramer-Rao bound gives the least standard deviations below, and the
share of such carriers that an unbiased estimator at the bound leaves outside the limits
(``tests/model/finder_bound.py 60 100``). The bound leaves out the spread of the Hann window between bins, so the
true figures are somewhat higher. A known roll-off would halve the rate bound but not the centre bound.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - carrier, dB above the floor
     - rate
     - rate, roll-off known
     - centre
     - outside at the bound
   * - 8 MBd, roll-off 0.35, 10 dB
     - 2.38%
     - 1.19%
     - 0.61%
     - 18.5%
   * - 10 MBd, roll-off 0.35, 10 dB
     - 2.13%
     - 1.06%
     - 0.54%
     - 12.2%
   * - 12 MBd, roll-off 0.35, 10 dB
     - 1.94%
     - 0.98%
     - 0.50%
     - 8.2%
   * - 10 MBd, roll-off 0.35, 25 dB
     - 1.61%
     - 0.32%
     - 0.19%
     - 1.3%
   * - 10 MBd, roll-off 0.2, 10 dB
     - 1.45%
     - 0.82%
     - 0.41%
     - 2.1%
   * - 45 MBd, roll-off 0.35, 10 dB
     - 1.01%
     - 0.51%
     - 0.26%
     - 0.0%

In the study's draw the finder's deviations at 8 to 12 MBd lie 5 to 13% above the bound of the same carriers for
the rate and 10 to 27% for the centre (roll-off 0.2 and 0.35, 10 to 15 and 15 to 25 dB above the floor). Over that
draw an unbiased estimator at the bound would leave about 6 of the 549 carriers outside, against 12 for the finder,
and about 23 of the 2,185 carriers of the four draws (seeds 100 to 400), against 63. The spectrum engine averages at
most 16 frames, so with this spectrum no finder holds both limits for every carrier of the requirement. The finder
unit test runs the SCANs of the study's draw that hold a carrier outside as case finder_scatter_misses, a listed
miss (pending row finder_accuracy).

At 1 MBd a carrier is 3.4 band bins wide. Below REFINE_CFG the finder's estimate need only fall inside the pull-in
of refinement, and 361 carriers of 1 to 8 MBd (``tests/model/finder_spans.py 30 300 low``) were all entered, at
0.89 to 1.35 times their rate.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - quantity
     - requirement
     - shown by
     - result
   * - timing loop pull-in
     - rate error of plus or minus 4% within the acquire pass
     - bench run rate_err, demodulator unit test (eight halves at plus and minus 4%, qpsk_slow_esn0_11_low a
       listed miss), demodulator model
     - In the model (``tests/model/rate_table.py``, 20 draws a case) 54 of 1,920 halves with a rate error read more
       than 1.5 dB under the exact rate or unlock, 35 at Es/N0 11 and 14 dB and 51 at a roll-off of 0.2 (section
       "Symbol-rate error"). Every half at a roll-off of 0.35 and 18 dB or more is within. The same table at 0.1%
       to 0.3% gives 66 of 1,920. Bench run rate_err passes
   * - carrier loop pull-in
     - residual offset of plus or minus 2% of the symbol rate within the acquire pass, at MER down to 10 dB
     - bench runs offset and centre_off, demodulator unit test (five halves at 1.7% and 2%, six 8PSK halves at
       Es/N0 14 dB and a roll-off of 0.2, one at 15.5 dB as a listed miss), demodulator model
     - In the model the halves at plus or minus 1.7% and 2% lock and read within 0.5 dB of the same half at no
       offset about as often as halves at 0.2% do, up to 3% (section "Carrier loop"). 8PSK at a roll-off of 0.2
       locks 30 or 31 of 32 halves at these offsets against 30 at no offset. Over seeds 1 to 100 at Es/N0 14 dB,
       323 of 400 lock against 75 of 100 at no offset, but 53 of the 300 whose half at no offset locks do not.
       The requirement is not met for every half (section "Carrier loop", pending row carrier_pullin).
       Bench run centre_off reads the bit-accurate 18.28 dB against 19.05 dB for the float reference
   * - finder, rates at and above REFINE_CFG or the refinement limit
     - rate within plus or minus 4%, centre within plus or minus 1% of the symbol rate, at 16 frames and a carrier
       at least 10 dB above the floor
     - model finder test and finder unit test (Gaussian carriers, at least 90% within; case finder_study_misses,
       every carrier within; case finder_scatter_misses, a listed miss), bench runs scan and edge45
     - 537 of 549 carriers of 8 to 45 MBd meet both. Rate error +0.25% mean, 1.60% standard deviation, 544 within
       4%, worst -5.8% and +5.0%. Centre error 0.31% standard deviation, 540 within 1%, worst 1.38%. An unbiased
       estimator at the bound of 16 frames would leave about 6 of the 549 outside. A rate miss
       still costs the reading: at the worst rate errors of the further draws, -7.2% and +6.6%, 77 and 46 of 240
       model halves at Es/N0 16 to 20 dB read more than 1.5 dB low or unlock (section "Symbol-rate error"). The
       demodulator unit test's five halves at these errors are listed misses
   * - refinement, rate
     - estimate from 0.73 to 1.6 times the true rate is accepted. Resolution one bin, R_est / 256 (0.39%)
     - bench run low_rate, capture unit test (ten QPSK entries at roll-off 0.2), model refinement test
     - passes. Model refinement test (tests/control/test_refinement.py, QPSK and 8PSK at roll-off 0.2 and 0.35,
       estimates of 1,000 to 8,000 kBd, offsets up to 0.95 of the centre range): no miss in 600 blocks at Es/N0
       30 dB, 1 at 20 dB, none of 600 at 17 dB and of 300 at 15 dB. With ``--esn0 17 12 10 --scale 2``, none of
       1,200 at 17 dB and 11 and 32 of 600 at 12 and 10 dB. With every rate estimated exactly (``--exact``) none of
       600 at 30, 20 and 17 dB
   * - refinement, centre
     - offset within plus or minus 2 R_est / M. Resolution 4 R_est / (1024 M), 977 Hz for QPSK at 1 MBd
     - bench runs low_rate and refine8, capture unit test (six 8PSK entries at 1.1 to 1.5 times the rate, and 8PSK
       entries estimated exactly: eight at 20 dB, four at 17 dB and sixteen at roll-off 0.2 and 30 dB), spectrum
       unit test, model refinement test (default and ``--exact``)
     - Model refinement test (seed 21): QPSK misses none of 300 blocks at 30 and 20 dB, 1 of 300 at 17 dB and 1
       of 150 at 15 dB. With ``--esn0 17 12 10 --scale 2`` it misses none of 600 at 17 dB, and 1 and 11 of 300 at
       12 and 10 dB. 8PSK misses none of 300 at 30 and 20 dB, 2 of 300 at 17 dB and 7 of 150 at 15 dB, and 2 of
       600 at 17 dB, 220 of 300 at 12 dB and 289 at 10 dB in the ``--esn0`` run. With ``--esn0 30 --scale 2`` it
       misses 1 of 600 at 30 dB, and QPSK 1. With every rate estimated exactly (``--exact``) 8PSK misses 4, 1
       and 3 of 300 at 30, 20 and 17 dB, 7 of them at a roll-off of 0.2 (section "Refinement"), and QPSK none. The
       capture unit test's 8PSK entries estimated exactly at roll-off 0.2 and 30 dB all pass, but one of its four
       entries at 17 dB misses, so the requirement is not met at exact estimates

The demodulator unit test compares the RTL with the model bit for bit (error sum, signal sum, locked bit and
cycles) and checks no MER. Both loops must meet their pull-in at MER down to 10 dB. The model test checks that
QPSK and 8PSK halves at plus and minus 4% lock and read within 1.5 dB of the same halves at no rate error. The
results are from ``signoff run --only lock,design,bench``, in which every bench run passes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - instances
     - macro
     - contents
   * - ``u_fft_ram0``, ``u_fft_ram1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,024 complex words. The bank is the parity of the address bits, so the two operands of a butterfly are in
       different banks in every stage. Read on port A, write on port B.
   * - ``u_avg_ram0``, ``u_avg_ram1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,024 sums of 32 bits, banked like the FFT output, read-modify-write. In a MEASURE it holds the x^M bin
       powers for the refinement's score pass (section "Refinement")
   * - ``u_band_ram0``, ``u_band_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4,096 band bins, four a word
   * - ``u_table_ram0``, ``u_table_ram1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 entries, word0 in ram0 and word1 in ram1 at the same address, byte enables
   * - ``u_capture_ram0`` to ``u_capture_ram3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - half 0 in ram0 and ram1, half 1 in ram2 and ram3

Every macro sits behind a wrapper that registers enables, address and data at the macro pins and takes the read data
straight into a register. A client drives a request in cycle n, the macro acts at the end of cycle n + 1, and the
read data is valid in cycle n + 3 and holds until the next read on that port. A two-port macro is never read and
written at one address in the same cycle. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are tied
inactive.

The FFT and averaging macros are instantiated inside ``tps_fft`` and ``tps_power``. The band, table and capture
macros are at the top level. The band and table memories are shared by fixed-priority arbiters, whose grant
follows the request in the same cycle. The band memory serves the stitch first, then the finder, then the host, and
the table serves the sequencer and finder before the host. A read returns exactly three cycles after its
grant.

SRAM timing
~~~~~~~~~~~

The Liberty views give these figures at a clock slew of 0.11 ns, a data slew of 0.06 ns and 10 fF on each output
(ns):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - macro, corner
     - clock to output
     - setup ADDR
     - setup MEN, WEN
     - hold ADDR
     - hold DIN, BM
     - hold MEN, WEN, REN
   * - 2P 512x32, slow
     - 6.62
     - -0.64
     - 0.41
     - 0.89
     - 1.02
     - 0.45
   * - 1P 512x64, slow
     - 6.48
     - -0.64
     - 0.41
     - 0.89
     - 1.03
     - 0.45
   * - 1P 64x64, slow
     - 5.22
     - -0.64
     - 0.41
     - 0.89
     - 1.03
     - 0.45
   * - 2P 512x32, fast
     - 2.41
     - -0.21
     - 0.18
     - 0.36
     - 0.38
     - 0.21
   * - 1P 512x64, fast
     - 2.37
     - -0.21
     - 0.18
     - 0.36
     - 0.40
     - 0.21
   * - 1P 64x64, fast
     - 1.91
     - -0.21
     - 0.18
     - 0.36
     - 0.40
     - 0.21

The read path binds. From the macro's clock pin to its read register, at the slow corner with 5% late derate on the
clock to output, 0.26 ns uncertainty and a setup of 0.32 ns for ``sg13g2_sdfrbp_1``, the margin in the 8.695 ns
period is:

* 2P 512x32: 8.695 - 0.26 - 1.05 x 6.62 - 0.32 = 1.16 ns
* 1P 512x64: 8.695 - 0.26 - 1.05 x 6.48 - 0.32 = 1.31 ns
* 1P 64x64: 8.695 - 0.26 - 1.05 x 5.22 - 0.32 = 2.63 ns

This leaves no room for logic or a long wire, so every read register is placed at the macro's pin edge.

The inputs need up to 1.03 ns of hold at the slow corner. A pin register clocked from the same leaf as the macro
gives about 0.95 x 0.34 ns of clock to output, which misses the data and mask hold by 0.76 ns, on about 780 pins. The
macro clock pins are therefore taken from higher in the tree, about 0.7 ns before their registers' leaves at the slow
corner and about 0.35 ns at the fast corner. With early derate that recovers about 0.66 ns, so the data and mask pins
still need about 0.1 ns of hold buffering at the slow corner, the address and control pins need none, and the fast
corner passes with a few tens of picoseconds. The same offset adds about 0.66 ns to every read margin above and
costs the write side only 0.7 ns of its more than 7 ns of slack.

The kit has no SRAM view at the standard cells' fast corner (1.32 V, -40 C). The fast-corner analysis uses the SRAM
views at 1.32 V and -55 C, which are slightly faster. A faster view asks less hold at the macro's inputs, so it is
optimistic for hold into the macro and conservative for hold out of it. The read-data register has more than 1 ns of
hold margin at that corner.

Clocks and clock gates
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - period
     - serves
   * - ``clk_core``
     - 8.695 ns
     - intake, stitch, finder, sequencer, host core side, arbiters, band and table memories
   * - ``clk_fft``
     - gated ``clk_core``
     - window, FFT, power and their memories
   * - ``clk_capture``
     - gated ``clk_core``
     - capture and the capture memories
   * - ``clk_demod``
     - gated ``clk_core``
     - demodulator
   * - ``clk_fab``
     - 20 ns
     - AHB slave, registers, interrupt, host fabric side

Each gate is a ``tps_clock_gate`` on ``sg13g2_slgcp_1``, enabled by a sequencer register (``fft_clk_en``,
``capture_clk_en``, ``demod_clk_en``) and opened by ``scan_en`` in test. The gated clocks are ``clk_core``, so
signals between them need no synchroniser.

``clk_core`` enters in the corridor between columns M and E. The plan was a buffered trunk with a tap for each
macro channel, south band and the east strip, and the clock gates at their units' taps. What is built so far is the
tree builder's own H-tree with leaf clusters of at most eight sinks (the kit's fanout limit), buffers every 200 um
and level balancing, below the port and below each clock gate. On the reworked floorplan its insertion delay is
4.2 to 5.9 ns at the slow corner over the core clock's 12,136 registers (mean 4.8 ns), about 2.3 ns of it in a
chain of delay buffers at the root that balances the ungated registers against the gated branches, so the
designed trunk remains the better tree and is still to be built.

Each SRAM's clock pins are taken off the tree before it is built and then hung, through one ``sg13g2_buf_8`` of
their own, on the tree net whose arrival puts them about 0.7 ns ahead of the mean arrival of their wrapper's
registers at the slow corner (section "SRAM timing"). The flow measures the hang on the built connection and
chooses again until the lead is within 0.1 ns, or keeps the closest tap. The lead must lie between 0.5 and 0.9 ns
at the slow corner in functional mode, which the clock report of ``make signoff`` checks. ``clk_fab`` enters in the
corridor between columns W and M and serves the host only.

Timing targets
~~~~~~~~~~~~~~

* Corners: slow (1.08 V, 125 C) with 5% OCV for setup and hold, and fast for hold.
* Functional mode (``scan_en`` and ``test_mode`` low): ``clk_core`` 8.695 ns with 0.26 ns setup uncertainty,
  ``clk_fab`` 20 ns with 0.5 ns, both with 50 ps for hold.
* Shift mode (``scan_en`` and ``test_mode`` high): both clocks at 40 ns.
* The port budgets are given in the tpscan interface description, section "Ports".

Two changes answer the timing reports of the first tree and placement runs (run records "Placement timing of
revision A" and "Clock tree of revision A"):

* The demodulator keeps a registered copy of the configuration that its loops read (timing, carrier and equalizer
  gains, CMA radius). After the tree, ``cfg.timing_ki`` from the host core through the timing loop's shift into its
  integral missed setup by 1.128 ns, most of it in fanout buffers and wire across the die. The copy gives that route
  a cycle of its own. The host refuses configuration writes while the engine is busy, and the demodulator starts
  only after a capture, so the copy equals the registers whenever the loops run.
* Synthesis leaves the power unit out of Yosys's generic ABC pass, which turns the Brent-Kung carry logic of every
  adder into a ripple. The power unit's 32-bit sum of squares was a ripple of about 45 gates that missed the period
  by 0.55 ns after placement; unplaced, the slowest path into ``power1_4`` fell from 4.84 to 3.11 ns. The whole
  design without the pass grew from 100,272 to 113,545 cells, over the size bar, so the ripple stays elsewhere.

Crossings
~~~~~~~~~

The command (with the configuration, which the core holds in its own registers), the completion event (with
entry_count and the statistics), and the TABLE and SPECTRUM accesses cross by four-phase request and acknowledge
handshakes, never by toggles. Their data is held stable from before the request until the acknowledge, so only the
request and acknowledge pass through ``tps_sync`` (two stages). Each side returns to idle on its own reset. A receiver
ignores a request while the sender's in-reset flag is set and for the synchroniser depth after either reset ends, so
a reset of one domain makes no false event and no false start. The host's read data register has no reset, but is
still scanned, so a read answered just before a core reset returns the data read before it.

Every path between the clocks is bounded by ``set_max_delay`` of one core period (8.695 ns, ignoring clock
latency) with no hold check.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are asserted asynchronously and released through ``tps_reset_sync`` (two stages) in
their own domain. In test mode the synchronisers pass the pins straight through. Control state is reset
asynchronously, so units on gated clocks need no clock edge to reset. Datapath registers may have no reset, because
the control that qualifies them is reset.

What a reset of one domain alone does at the ports is given in the tpscan interface description, section "Resets".
In short, a core reset aborts the command, and the fabric side clears busy and any command not yet started and sets
aborted. A fabric reset returns the registers to their reset values, and the core, which sees it as
``fab_in_reset``, aborts the command without a completion, clears the valid bit of every entry and only then takes a
new command.

The spectrum engine, the capture and the demodulator have no abort input. After a fabric reset the sequencer waits
for the job that each of them has running, and only then reports idle (``seq_idle``) and takes a command. The
longest waits are a span of 16 frames, about 100,000 cycles, and a buffer fill at 1 MBd, about 149,000 cycles at 100
Msps (sequencer model). Both need the channelizer's samples to keep arriving. A span whose settling time had ended
when the core saw the reset is still stitched, so its 256 band bins are written after the reset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - reset
     - minimum
     - reason
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (34.8 ns)
     - The fabric must see every core reset to clear busy. The core's in-reset flag lasts from the fall of the pin
       until the core's synchroniser releases, at least 5 ``clk_core`` cycles or 43.5 ns. At least two ``clk_fab``
       edges (20 ns apart) fall inside that, so one samples it clear of the synchroniser's setup and hold window.
       With three cycles the flag could hold a single ``clk_fab`` edge.
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles (80 ns)
     - The core must see every fabric reset to abort the run. The fabric's in-reset flag lasts at least 5
       ``clk_fab`` cycles (100 ns), about 11 ``clk_core`` cycles, far more than the core's synchroniser needs. The
       length is kept at four cycles, as for the core.
   * - table clear
     - 64 ``clk_core`` cycles
     - Not a reset length but the time after the core sees a fabric reset in which it clears the valid bits, one
       entry a cycle. Meanwhile host table accesses wait. The clear prevents an old run's entries, measured under
       configuration that the reset has changed, from being read as new results. A new command waits for the clear
       and also for the jobs still running (above), so its start can come up to about 149,000 cycles later.

A reset shorter than these is outside the specification. Both resets together at their minimum lengths release the
core first, so the table clear runs.

Test
----

The design is full scan with ``sg13g2_sdfrbp_1`` and eight chains, shifted at 25 MHz on both clocks. Chain 0 holds
all ``clk_fab`` flops and chains 1 to 7 the ``clk_core`` flops (gated clocks included), balanced, so no chain crosses
a clock domain and no lockup latch is needed. No chain ends on the first stage of a synchroniser, and every chain
ends on a flop with a reset, so ``scan_out`` is defined after reset in functional mode. ``scan_in[i]`` feeds
chain i, which ends at ``scan_out[i]``, and ``scan_en`` is the shift enable. The scan ports are declared in the RTL,
with the outputs tied low until stitching.

The chains are stitched once, by location after revision A's global placement. The stitched netlist is the frozen
netlist. Revision B places it with the chain order fixed: its scan data inputs are joined in revision A's order
before its global placement, so that the placer keeps each flop near its neighbours in the chain, and its scan
enables after it. Its logic stays equal to revision A's.

Pins
----

All wide interfaces are on the south edge, in the channelizer's port order from west to east, with bit 0 westmost
within each bus:

1. AHB-Lite: ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``,
   ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` (90 pins,
   below column W, where the fabric arrives)
2. Channelizer: ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``, ``tune_strobe``, ``tune_word[23:0]`` (50 pins,
   below column M)

This order is frozen at RTL freeze.

* North: ``scan_en``, ``test_mode``, ``rst_fab_n``, ``clk_fab`` and chain 0's scan pins in the corridor between
  columns W and M, and ``rst_core_n``, ``clk_core`` and chains 1 to 7 in the corridor between columns M and E
  (22 pins, in this order from west to east).
* West: ``irq``, near the south-west corner beside the host.
* East: no pins. No north or south pin lies east of 75% of revision A's width.
* Signals use Metal1 to Metal5 only.

Floorplan
---------

Outline
~~~~~~~

Utilization is the frozen netlist's cell area (scan stitched, no fill) plus the macro area, over the core area.
Revision A is sized to 49% at about 2.5:1, and revision B keeps the height and the west, north and south edges and
moves the east edge west until the same netlist sits at 55%. The final layout's own figure, with tree and repair
buffers, is reported beside it. Before the scan is stitched, the outline script (``scripts/outline.tcl``) counts
every flop as the scan flop that replaces it and every tied pin as its own tie cell, so that it measures the
stitched netlist's area.

The plan sized the outline for 34,000 cells. The measured netlist is nearly three times larger (section "Size"), so
the outline follows the measurement. The core margin is 16 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 28 24 28 20

   * - quantity
     - planned
     - measured
     - run
   * - standard cells
     - 34,000
     - 91,461 at the first synthesis, 107,167 in the frozen netlist that sets the outlines (section "RTL
       freeze"), 100,753 of them counted by the sign-off size check
     - ``make synth``
   * - cell area
     - 0.700 mm2
     - 1.32 mm2 at the first synthesis; 1.576 mm2 mapped and 1.884 mm2 counted as stitched (scan flops, one tie
       cell per tied pin) in the frozen netlist
     - ``make synth``, ``scripts/outline.tcl``
   * - macro area, twelve macros at their LEF sizes
     - 1.604 mm2
     - 1.604 mm2
     - fixed by the LEF
   * - revision A outline at 49%
     - core 3,432 x 1,370 um (4.702 mm2)
     - die 4,458.7 x 1,640 um, core 4,426.7 x 1,608 um (7.118 mm2), 49.0%
     - ``scripts/outline.tcl`` on the ``make synth`` netlist
   * - revision B outline at 55%
     - core 3,058 x 1,370 um (4.189 mm2)
     - die 3,975.8 x 1,640 um, core 3,943.8 x 1,608 um (6.342 mm2), 55.0%
     - ``scripts/outline.tcl`` on the ``make synth`` netlist

The outline script gives 4,458.70 um for revision A at 49% and 3,975.79 um for revision B at 55% on the netlist
of the table, and the die widths round them up to the next 0.1 um. The height was raised from the planned 1,370 um to
1,640 um to keep the first full netlist near 2.5:1, and revision A is 2.65:1.

The macro area is 4 x 150,650 um2 (2P 512x32) + 6 x 150,102 um2 (1P 512x64) + 2 x 50,489 um2 (1P 64x64). At the
measured height every further 0.1 mm2 of cell area widens revision A by 127 um and revision B by 113 um. Because both
use the same height, the ratio of the core widths is 49 / 55 = 0.89, and 75% of A's width always lies west of B's
east tenth (from 90% of B's width, or 80% of A's), so revision A already obeys revision B's pin rule. Revision B holds
every macro only while its core stays wider than about 2,740 um, which its 3,928 um exceed by a wide margin.

Columns
~~~~~~~

Every SRAM has its pins on one long edge, and only Metal5 crosses a macro, so the macros stand in face-to-face
pairs. Each pair shares a channel of standard-cell rows that holds its pin registers and is open at both ends,
except table1, whose pins face the logic below column M. The columns run from the north edge with 140 um corridors
between them for the north pins, the clock trunk and vertical routes, and a 104 um corridor between the west core
edge and column W, which gives column W's channels their west ends.

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - column (x from west, um)
     - north pair, channel
     - south pair, channel
     - below the column
   * - W (120 to 905)
     - avg0 R0 at the north edge, avg1 MX, 160 um
     - band0 R0 back to back with avg1, one row apart, band1 MX, 160 um
     - host and finder, over the AHB pins
   * - M (1,045 to 1,830)
     - fft0 R0 at the north edge, fft1 MX, 200 um (butterfly)
     - table0 R0 back to back with fft1, one row apart, 140 um, table1 R0 facing the logic below
     - intake and window, over the channelizer pins
   * - E (1,970 to 2,755)
     - capture0 R0, capture1 MX, 140 um
     - capture2 R0 one row below capture1, capture3 MX, 140 um
     - capture front end
   * - east strip (2,755 to the east edge)
     - demodulator
     -
     -

Macros back to back keep one row (3.78 um) or more between them: at 1.44 um, the wells of the two macros broke
the kit's NW.b1 spacing rule (1,158 violations in the second sign-off run's DRC, run record "Extraction and repair
at global route").

The channels are partial placement blockages with a ceiling of 40% cell density, so that the placer leaves them
routing room, and the corridors are full placement blockages: with the same ceiling the detailed placer had emptied
them anyway, into the rows beside them (run record "Sign-off rebuild of both revisions", section "Corridors"). The
first floorplan had column W against the west core edge, 120 um corridors and channels of 120 um (band), 80 um
(table) and 120 um (capture), and no ceiling in the channels. Its global routing (run record "Clock tree of revision
A", section "Global routing") overflowed on 3,922 GCells, 89% of it in GCells of no capacity over the lower macros
of columns W and M: the placer had filled the channels with logic, and routes out of the channels, which could leave
column W's only to the east, crossed the macros instead. The present widths, the west corridor and the ceilings
answer that run.

With these channels the second global routing (run record "Floorplan and timing rework of revision A") kept 525
GCells of overflow, 489 of them again of no capacity and almost all over table1, which then faced north into the
table channel: its read data, bound for the host and finder below the column, ran straight down across the macro.
Table1 was turned to R0, so that its pins face the logic that reads them, and the channel above it holds only
table0's pins.

The columns are 785 um wide for macros of up to 784.48 um. In the floorplan of revision A (``make floorplan``) their
lowest macros end 469, 696 and 567 um above the south edge (columns W, M and E), which leaves 453 to 680 um of rows
above the south core edge. No macro faces the south edge, so the south band and its pins stay clear. All macros lie
inside revision B's outline, so revision B keeps macro and pin placement and narrows only the east strip, from
1,575 um to 1,105 um.

Power grid
~~~~~~~~~~

* Metal1 rails along the rows.
* TopMetal1 vertical stripes over the whole core, which are the block's VDD and VSS pins.
* Metal5 straps over each SRAM that join its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to TopMetal1. They are
  kept few, because Metal5 is the only layer that crosses the macros.
* TopMetal2 belongs to the top level, whose straps feed the block where they cross the TopMetal1 stripes.

Static IR drop must stay within 3% of the supply on each rail, measured from the TopMetal1 pins. The stripe pitch and
width, and the TopMetal2 strap pitch that the top provides, are fixed with the power grid.

RTL freeze
----------

The RTL is frozen as it stands in commit 7e17d36. Beside the mends of the run records "Demodulation and estimation
mends", "Finder plateau, width and centre windows", "8PSK refined centre from four x^8 blocks", "Timing loop with a
narrow integral after pull-in" and "Carrier loop frequency aid" it holds the 8PSK refinement limit and the squarer
that never loses a sample, the refinement's decimation and the magnitude weight of x^8, the carrier loop's two-phase
frequency aid and widened loop, the measure pass's wide carrier start and the measure sums that end with the half
(run records "8PSK refinement limit and squarer overrun", "Refinement decimation for the 8PSK centre", "Magnitude
weight of the x^8 refinement block", "Carrier loop pull-in at MER 10 dB", "Wide carrier gains at the start of the
measure pass", "Rate detector in four gears and measure sums that end with the half" and "Integration of the RTL
mends and the RTL freeze"). Its netlist sets the outlines (section "Outline"):

* The channelizer's port order (section "Pins") is frozen, and with it the south pins of both revisions.
* The frozen netlist is that RTL through ``make synth``: 107,755 cells and 1.576 mm2 mapped, 1.884 mm2 counted as
  stitched. ``scripts/outline.tcl`` gives from it revision A at 49% (die 4,458.7 x 1,640 um) and revision B at 55%
  with the same height and the same west, north and south edges (die 3,975.8 x 1,640 um). Columns, corridors, pins
  and macro places are those of the earlier outlines, whose widths only the east edge changes.
* The scan chains are stitched once, by revision A's placement, and revision B takes the same chains in the same
  order (section "Test").
* Coverage runs in CI from the freeze on.

The earlier outlines came from the netlists of commit 5937e02 (4,346.4 and 3,875.8 um), which served the layouts
signed off before these mends, of commit 42661b4 (4,440.5 and 3,959.6 um) and of commit 1aa0e2d (4,451.6 and
3,969.5 um).

A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in
the run record that shows it. Such a change gives a new frozen netlist: the outline script is run again on it and
this section and section "Outline" take its figures.
