tpscan design review
====================

The plan was checked against the requirements by working concrete cases through it: budgets recomputed, sizes
compared with the floorplan, and the hazards of resets and crossings followed cycle by cycle. Each row below is a
fault that a failing case showed, with its fix, or the reason why there is none, and the test or run that covers it.
DR1 to DR16 come from the first review of the plan and R2-1 to R2-6 from a second one.

The status column gives the result on the complete RTL. Bench results are from ``signoff run --only
lock,design,bench``, in which every bench run passes. "Layout" marks a case that only the clock tree, routing or
revision B can show. Both revisions are routed (run record "Closure rebuild of both revisions").

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 19 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - DR1
     - A half of 2,048 samples at 2 samples per symbol gives at most 1,021 equalized symbols, fewer when the true
       rate is below the estimate. At 3% above the estimate a pass needs 2,109 interpolated samples, past its budget.
     - serious
     - Capture at 1.8 samples per estimated symbol (1,138 symbols a half). Passes end after fixed counts: acquire
       1,856, measure 128 unsummed plus 2,048 summed, 4,032 cycles in all.
     - bench rate_err at -4%, 0 and +4%; workload demod_cycles at most 4,200; demodulator unit test (eight halves
       at plus and minus 4% held within 1.5 dB of their exact-rate twins, qpsk_slow_esn0_11_low a listed miss);
       ``tests/model/rate_table.py``
     - rate_err passes, and demod_cycles is 4,136. A rate detector on a timing phasor of sample magnitudes steps
       the timing loop's integral during acquisition, the integral gain narrows fourfold from acquire symbol 384
       and in the measure pass, and the measure pass restarts at the rate of the last 1,024 acquire samples. In the
       model 54 of 1,920 halves with a rate error of 1 to 4% still unlock or read more than 1.5 dB low, most at
       MER 10 dB and a roll-off of 0.2, and 66 of 1,920 at 0.1% to 0.3% (specification, section "Symbol-rate
       error", pending ``rate_pullin_12db``).
   * - DR2
     - At 1 MBd a carrier is 3.4 band bins wide, so bin-level edges err by up to 29% in rate and 146 kHz in centre,
       outside the pull-in of both loops.
     - serious
     - Finder width and centre are areas over the edge bins in 1/16 bin, against a plateau level averaged over the
       middle of the run. Below REFINE_CFG a refinement block goes through the idle FFT, as the log of the smoothed
       ``|x|^2`` for the rate and as x^M for the carrier, whose bins are scored with the lines a symbol rate to
       either side. For 8PSK x^8 keeps about ``|x|^2`` of its magnitude, and the powers of four x^8 blocks are
       summed before the score. Both refinement jobs take the largest decimation with a resampler step of at least
       1, so the floor is rejected before the resampler. The specification states the accuracies and pull-in
       ranges.
     - bench low_rate (1 MBd at +32% rate and +146 kHz centre); model finder test and finder unit test on Gaussian
       carriers at 16 frames, with a 1.27 MBd carrier, unit test case finder_study_misses and listed miss
       finder_scatter_misses, bound study (``tests/model/finder_bound.py 60 100``). The case at the threshold with
       the worst stated errors (threshold) is written but not yet a bench run. Capture unit test
       (8PSK entries estimated exactly, eight at Es/N0 20 dB and four at 17 dB up to R/8 off centre, sixteen at
       roll-off 0.2 and 30 dB), sequencer unit test (capture settings) and model refinement test, default and with
       exact estimates.
     - low_rate passes. Refinement works only below 9,000 kBd for QPSK and 8,000 kBd for 8PSK whatever
       REFINE_CFG says (bench refine_limit). At and above REFINE_CFG, 537 of 549 model carriers are within the
       finder's limits (``tests/model/finder_spans.py 60 100``). An unbiased estimator at the Cramer-Rao bound of 16
       frames would leave about 6 of them outside, so the limits are not met for every carrier (pending
       ``finder_accuracy``). The 8PSK centre misses none of 300 model blocks at 20 dB and 2 of 300 at 17 dB, and 1
       to 4 of 300 at 17 to 30 dB with every rate estimated exactly. One of the four capture test entries at 17 dB
       still misses (pending ``refinement_8psk_centre``).
   * - DR3
     - The measure pass restarts with the carrier and timing phase of the end of the half (16 degrees in 8PSK at
       20 kHz residual, half a symbol at 0.05% rate error), so the re-lock transient lands in the MER sums.
     - serious
     - 64 symbols of lead-in, not summed, at the start of the measure pass.
     - bench offset
     - passes
   * - DR4
     - With span tuning only, a 45 MBd carrier (plus or minus 30.4 MHz) centred 30 MHz from a span centre reaches
       10 MHz past the sub-band.
     - serious
     - MEASURE tunes the channelizer to the entry's centre and waits the settling time. The NCO removes only the
       residual.
     - bench edge45
     - passes
   * - DR5
     - The frame arithmetic left out the 512 read cycles of stage 10 (11 x 512 = 5,632).
     - minor
     - The next frame's first half is written behind stage 10's in-order reads, 5,120 cycles plus turnaround.
       Frames start at multiples of 512 samples, which gives 5,632 cycles at full rate.
     - bench workload frame_cycles at most 6,300; spectrum unit test
     - passes. frame_cycles is 5,632, and at most 5,929 at 87% valid in the spectrum unit test.
   * - DR6
     - Toggle crossings make false events after a reset of one domain. A core reset returns the toggle to 0 and the
       fabric sees an edge, and a fabric reset clears the edge reference while the core's toggle stays at 1.
     - serious
     - Four-phase handshakes for command, events and reads. Each side returns to idle on its own reset, and a receiver
       ignores requests while the sender is in reset and for the synchroniser depth after either reset.
     - bench reset_core, reset_fab and reset_both; host unit test
     - passes
   * - DR7
     - A configuration write right after START changes bits while the core samples them (a 20 to 28.7 ns window
       against sampling at 17.4 to 26.1 ns), and a second START resamples in mid-run.
     - serious
     - Busy bit in the fabric domain, set by the command and cleared by its completion. COMMAND, configuration and
       TABLE writes get ERROR while it is set.
     - bench busy
     - passes
   * - DR8
     - Scan stitched per placement gives revision B other scan connections than revision A, which the logic
       comparison between them forbids.
     - serious
     - Chains stitched once, in revision A. The stitched netlist is frozen and revision B keeps the chain order.
     - revision B sign-off with a frozen table and equivalence to revision A; scan shift simulation on both
     - layout. The chains are stitched once in revision A's placement, and the scan shift simulation passes on
       revision A's final netlist (eight chains of 302 and 1,731 to 1,732 flops; flow of commit 9d4d6c5, run
       record "Sign-off rebuild of both revisions"). Revision B joins its flops' scan data in revision A's
       recorded order before its global placement, so that the placer keeps chain neighbours together (flow
       of commit e69e5d7, run record "Revision B with its chains placed"; before that change its scan data
       wire was 2.53 m against revision A's 0.39 m). Revision B's final netlist of the flow of commit
       a3452d0 passes the scan shift simulation (the same eight chains of 302 and 1,731 to 1,732 flops,
       ``make BLOCK=tpscan_b scan-flush``), and its whole sign-off run passes, its frozen-table and
       equivalence checks included (run tpscan_b_r4, run record "Revision B: sign-off ECO and whole sign-off
       run").
   * - DR9
     - A core reset between the fabric's two acknowledge synchroniser stages lets a read end OKAY, and with a reset
       on the held data register the data is zero or metastable.
     - serious
     - The held data register has no reset and is still scanned. A read whose acknowledge crossed before the core
       reset was seen ends OKAY with the data from before the reset, and later reads get ERROR.
     - bench reset_core (core reset in every cycle of a TABLE read and a SPECTRUM read); host unit test
     - passes
   * - DR10
     - The host reads an entry as four words while MEASURE writes it, so the two sums can come from two
       measurements.
     - minor
     - A read of word 0 takes a 128-bit snapshot of both table memories at one address, and MEASURE writes all
       results of an entry in one write. A refined entry's corrected centre and rate come in a write of their own
       before it.
     - bench busy
     - passes
   * - DR11
     - The SRAM inputs need 1.0 ns of hold on data and mask and 0.85 ns on address at the slow corner (0.4 and
       0.34 ns fast). Registers on the macro's own leaf miss by about 0.76 ns on about 780 pins, some 1,500 delay
       cells in the channels.
     - serious
     - SRAM clock pins taken from higher in the tree, about 0.7 ns before their registers at the slow corner. Hold
       buffers cover only the remaining 0.1 ns on data and mask.
     - flow runs after clock tree synthesis: hold at both corners, hold buffers in the channels, read margin at the
       slow corner
     - layout. The tree stage hangs each SRAM's clock ahead of its registers and the ECO stage moves hangs whose
       routed lead is outside 0.5 to 0.9 ns. On the final revision A of commit 93012bd (repair stage 624 hold
       buffers, ECO 278), sign-off's hold passes at every corner (+0.029 ns slow, +0.041 ns fast, sixth run), and
       the clock report read leads of 0.602 to 0.900 ns on ten SRAMs and 0.942 and 0.934 ns on capture memories 2
       and 3 (cause in the record "Drive-strength ECO on both revisions"). Each revision's sign-off ECO stage of
       commit 6e1b7a8 hangs the memories left outside the window behind one more cell: the clock report then passes
       on both (revision A 0.601 to 0.898 ns, revision B 0.680 to 0.879 ns), and the whole sign-off runs on those
       databases pass hold at every corner (revision A +0.023 ns fast, run tpscan_a_r9; revision B +0.044 ns fast,
       run tpscan_b_r5; record "SRAM clock leads: sign-off ECO on both revisions").
   * - DR12
     - Each equalizer tap needs four real multipliers at one sample a cycle (about 8,600 cells at 4 taps) and the
       power unit four squarers, so the planned 34,000 cells are about 40,000.
     - serious
     - Estimates corrected. EQ_TAPS is set from the first synthesis, and if the count stays off 34,000 the planned
       size is corrected, never padded or cut. The outlines follow the frozen netlist.
     - cell count per unit from the first synthesis (run record "First full synthesis and the equalizer length")
     - sized. 105,141 cells at 4 taps, 91,461 at 3 taps with Booth multipliers. The specification now gives about
       95,000 cells, fixed at RTL freeze, and the outlines measured from the netlist.
   * - DR13
     - Sign-off's utilisation figure counts tree and repair buffers, so an outline sized on the netlist reads 51 to
       52% in revision A and 57 to 58% in revision B.
     - minor
     - None. The requirements define revision B by the frozen netlist, so both revisions are sized on the netlist's
       utilization, and the final layout's figure is reported beside it.
     - project utilization script on both revisions
     - layout. Both outlines are sized on the netlist, 49.0% and 55.0% (outline script); revision A's final layout
       reads 51.3% in the sixth sign-off run (cell area 1.941 mm2 and macros 1.604 mm2 on a 6.914 mm2 core).
       Revision B's final layout reads 57.5% in its whole sign-off run (tpscan_b_r4, flow of commit a3452d0).
   * - DR14
     - The cell ceiling of 68,000 in the sign-off limits is not the planned size.
     - minor
     - None. The locked ceiling is twice the original plan of 34,000 and is not changed. The corrected size is kept
       in the specification.
     - sign-off size check
     - The check allows 1.5 times the ceiling, 102,000 synthesised cells. It passed with 99,263 counted cells on
       the netlist of commit 64a3d99; the present netlist has 101,992 cells in Yosys's count.
   * - DR15
     - Columns were drawn 784 um wide for macros of 784.48 um, and column E is 1,005.4 um high.
     - minor
     - Columns 785 um wide and heights corrected.
     - floorplan script; CI floorplan check
     - passes. The floorplan check's macro item passes on revision A.
   * - DR16
     - Sixteen sums of ``|X|^2`` from 16-bit I and Q reach 2^35 and overflow 32-bit words.
     - minor
     - Four LSBs of each power dropped before summing.
     - bench scan run with the full-scale case; model self-test
     - passes
   * - R2-1
     - The capture has no channel filter. A 30 MBd carrier (roll-off 0.2) with equal neighbours 36 MHz away keeps a
       fifth of each neighbour's power in band, so interference is up to 4 dB below the carrier and the MER reports
       the neighbours while single-carrier tests pass.
     - serious
     - Still open. There is no channel filter, and the MER with equal neighbours at 1.2 times the symbol rate is
       neither specified nor tested. Listed as an open item in the specification.
     - bench case with equal neighbours at 1.2 times the symbol rate
     - open. No case and no filter.
   * - R2-2
     - A core reset during a run leaves busy set, because no completion ever returns. Every later COMMAND and
       configuration write gets ERROR until a fabric reset.
     - serious
     - Fixed. On seeing the core reset, the host clears busy and any command not yet started, and sets
       IRQ_STATUS.aborted.
     - bench reset_core
     - fixed, reset_core passes
   * - R2-3
     - A fabric reset alone leaves the old run active under configuration that has just changed. Its completion
       later clears a new run's busy bit, and its table is read as the new result.
     - serious
     - Fixed. The core aborts on ``fab_in_reset`` without a completion, clears every entry's valid bit, and takes a
       command only when idle.
     - bench reset_fab
     - fixed, reset_fab passes
   * - R2-4
     - Software has no time to set each entry's modulation order between the search and the capture, and a new weak
       carrier shifts every later entry, so an 8PSK carrier is measured as QPSK.
     - serious
     - Fixed. SCAN and MEASURE are separate commands, each with its own completion, and software writes the orders
       between them.
     - bench workload (SCAN, order writes, MEASURE)
     - fixed, workload passes
   * - R2-5
     - Refinement at 1.8 samples per symbol cannot tell a 1.0 MBd carrier estimated at 1.25 MBd from a true
       1.25 MBd carrier, the x^8 line of a 146 kHz offset at 1 MBd falls beyond its range, and the in-place
       transform overwrites the samples that the second transform needs.
     - serious
     - Fixed. The refinement block is taken at 4 samples per estimated symbol and refilled before the x^M transform.
     - bench low_rate; capture, spectrum and sequencer unit tests; model refinement test
     - fixed, low_rate passes
   * - R2-6
     - An AHB access in the cycles in which the fabric reset synchroniser still holds the slave in reset is lost and
       answered OKAY, and so is one in mid-traffic during a fabric reset.
     - serious
     - Fixed. An address-phase register outside the slave's reset keeps the transfer, ``ahb_hreadyout`` stays low
       until the reset ends, and the transfer then ends with ERROR.
     - bench reset_fab (transfer during the reset and in the first cycle after it)
     - fixed, reset_fab passes
   * - R3-1
     - The finder misses a carrier's centre by up to 1.70% of its rate at 16 frames, and the carrier loop holds only
       1%. An 8PSK entry 1.7% off its carrier reads 1.8 to 4.8 dB low or unlocks.
     - serious
     - Fixed. A frequency aid adds the wrapped rotation of the angle, less the loop's own frequency, to the carrier
       integral during the acquire pass, and drops rotations near the sector edge (see R3-3 for its present form).
     - bench centre_off; demodulator unit test (five halves at 1.7% and 2%, and psk8_slow_wrap);
       ``tests/model/carrier_table.py``
     - fixed, centre_off passes
   * - R3-2
     - The finder's rate estimates err by up to 7.2% below and 6.6% above the carrier's rate. The rate detector's
       mean output falls to zero 5% to 6% above the estimate, and an estimate 6.6% high runs the measure pass off
       the end of the half. Entries at these errors read 6.9 to 9.1 dB at Es/N0 16 to 20 dB and a roll-off of 0.2,
       where 15 to 18 dB is due.
     - serious
     - Partly fixed. The measure sums end at the first symbol whose window reaches past the half. A rate detector
       of four gears that moved the zero of its mean output to 6% to 7% was withdrawn, since it walked the rate at
       no rate error (R3-5), so the detector's pull-in range is as before.
     - demodulator unit test (qpsk_estimate_low, qpsk_estimate_low_wide, psk8_estimate_low, qpsk_estimate_high and
       psk8_estimate_high, listed misses); ``tests/model/rate_wide_table.py``
     - open. In the model 77 of 240 halves at -7.2% and 46 of 240 at +6.6% read more than 1.5 dB low or unlock at
       Es/N0 16 to 20 dB, against 77 and 51 before the end of the sums (pending ``finder_accuracy``)
   * - R3-3
     - 8PSK at a roll-off of 0.2 and MER 10 dB (Es/N0 14 dB): carriers 1.7% and 2% of the rate off centre unlock
       where the same carrier at the centre locks. The one-symbol rotations of R3-1 are mostly wrapped noise at this
       level, so the aid's mean output is about a fifth of the offset and the integral reaches about 1.2% of a 2%
       offset by the end of the acquire pass, where the proportional term holds only 1%.
     - minor
     - Up to acquire symbol 449 the aid adds 2^-6 of the one-symbol rotation. From symbol 450 it adds 2^-6 per
       symbol of a two-symbol rotation, which doubles the rotation against the same noise, and the carrier kp and
       ki shifts are 1 and 2 lower to the end of the pass. Half-cycle count and measure pass unchanged.
     - demodulator unit test (psk8_pull_down_wide, psk8_pull_down, psk8_pull_up, psk8_pull_up_wide, which fail on
       the loop of R3-1); ``tests/model/carrier_table.py``
     - open, much reduced. In the model, with the wide measure start of R3-4, 8PSK at a roll-off of 0.2 locks 30 or
       31 of 32 halves at plus or minus 1.7% and 2% against 30 at no offset, and over seeds 1 to 100 at Es/N0 14 dB
       323 of 400 against 75 of 100, but 53 of the 300 halves off centre whose half at no offset locks do not
       (specification, section "Carrier loop"; pending row carrier_pullin)
   * - R3-4
     - 8PSK at a roll-off of 0.2 and MER 10 dB (Es/N0 14 dB): about one half in five does not lock, at the centre
       as well as 1.7% and 2% off it, and whether a single half locks changes with any change of the timing or the
       carrier loop. The acquire pass leaves the carrier integral 0.3% to 1% of the rate off, and the measure
       pass's configured loop then slips for hundreds of symbols. Unit test halves psk8_slow_esn0_14 and
       psk8_pull_down did not lock with a four-gear rate detector and the aid of R3-3 together.
     - minor
     - The measure pass keeps the widened carrier gains of R3-3 (kp less 1, ki less 2) up to measure symbol 319,
       so the loop holds about twice the offset through the lead-in and the first 256 summed symbols. It costs about
       0.05 dB of the reading at Es/N0 20 and 30 dB. Half-cycle count unchanged.
     - demodulator unit test (psk8_fast_esn0_14, psk8_restart_down and psk8_restart_up, which fail with
       psk8_slow_esn0_14 and psk8_pull_down on the loops without the wide measure start);
       ``tests/model/carrier_table.py``, ``tests/model/rate_table.py``
     - the unit test passes these halves. Over seeds 1 to 100 at Es/N0 14 dB, 323 of 400 halves at plus or minus
       1.7% and 2% lock against 75 of 100 at no offset. Still open in part (pending row carrier_pullin)
   * - R3-5
     - QPSK at a roll-off of 0.2, Es/N0 30 dB and no rate error: 3 of 200 model halves read 14.1 to 16.1 dB where
       19 to 21 dB is due. The rate detector's first gear of R3-2 (steps of 2,048, half the hysteresis) walks the
       timing integral by up to 0.9% of the rate while the loop's own integral is held, the timing phase still moves
       during the hand-over's span, and the restart lands near the unstable point.
     - serious
     - Fixed by withdrawing the four gears. The detector of two gears, one leak and the full hysteresis is kept.
     - ``tests/model/exact_rate.py`` (200 QPSK halves at a roll-off of 0.2, Es/N0 30 dB, no rate error),
       ``tests/model/carrier_table.py``
     - fixed, the lowest of the 200 reads 17.6 dB. A few halves at other offsets read low with either detector
       (pending row restart_exact_rate)
