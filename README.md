# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

The picture is revision A's final layout of the RTL frozen on commit 7e17d36, with the SRAM antenna diodes, from the
first run of its sign-off ECO stage (commit 09d8617). The hatched strips are the corridors between the macro
columns, which hold no cells.

![Revision A, routed, RTL of commit 7e17d36, with the SRAM antenna diodes](runs/final_a_diodes.png)

## Targets and results

The RTL is frozen on commit 7e17d36 (specification, section "RTL freeze"). It holds the NCO step of a refined entry,
the timing loop's rate detector and measure-pass restart, the refinement's symbol-rate line at a roll-off of 0.2, the
CMA_RADIUS clamp of the initial centre tap, the 8PSK refinement limit of 8,000 kBd with a squarer that never loses a
sample, the x^8 weight and decimation of the refinement, and the carrier loop's frequency aid (records "Integration of
the RTL mends and the RTL freeze" and those it names). Both revisions are laid out on it (record "Layout and sign-off
of the frozen RTL of the mends" for the flow before the SRAM diodes, record "Final layouts with the SRAM antenna
diodes" for the present flow). With the diodes, revision A's final database of its sign-off ECO stage (commit
09d8617) passes the clock report and the diode check, and its whole sign-off run `tpscan_a_r18` fails slack on hold
at three endpoints (band memory 0's A_DIN[49] and A_DIN[51], -0.154 ns at the slow corner, and one scan input); the
present sign-off ECO edits put delay cells there, and their run had not finished at this commit. Revision B is laid
out with the diodes to its routed repair stage only. **Neither revision is signed off on this RTL yet.**

The flow now puts an antenna diode beside every SRAM input pin and every input that an SRAM output drives
(`flow/macro_diodes.tcl`; record "Antenna diodes at the SRAMs"), since sign-off's antenna check and OpenROAD's do not
see the metal and gates inside the SRAM layouts. The layout and sign-off rows of commits c1d2ae7 and 3ce1023 below
were made without those diodes: checked with a stricter copy of the kit's antenna deck (`scripts/antenna_gds.py`),
revision A's GDS of that flow had three nets at FFT memory 0's address pins over the kit's ratio of 200 (246 to 254 on
Metal4; that layout was not rebuilt here). Revision A's routed stage (commit 02e7330) has a diode within 27.7 um of each of the 4,084 pins and its GDS
passes the stricter deck with no item; the routed stage of the first reach of 30 um (commit de8f53a) passed too, and
the same layout with its 4,079 SRAM diodes taken out failed with 62 gates at ratios of 202 to 1,070. Revision B's
routed stage has every pin within 38.3 um of a diode, and its GDS fails the stricter deck on one standard-cell
net: a register input of `u_band_ram0.enable_pin` at a ratio of 200.4 from Metal4 up, where OpenROAD's check had
passed the net. Revision A's final GDS of the ECO stage alone failed the stricter deck on one standard-cell gate pair at
200.0 (`_171027_/A2`, after a route of about 890 um), which its sign-off ECO edits give a diode; the final GDS of
the first sign-off ECO run (commit 09d8617) passes the stricter deck with no item: no gate of that layout, those inside the
SRAMs included, is over the ratio of 200.

| target | specification | measured | run |
|---|---|---|---|
| bench | every run passes | 12 of 12 runs (16 of 16 items), case refine_limit added to the low_rate run, refine8 on a new seed | `signoff run --only lock,design,bench,coverage,mutants` (`build/signoff/func_s19b`, commit 7e17d36) |
| coverage | 90% of lines and branches | 99.2% of lines, 98.2% of branches, 15 of 15 items | same run |
| mutants | 26 of 30, 14 of 20 | 27 of 30 and 18 of 20 (90.0% and 90.0%), the five survivors under Open | same run |
| spectrum frame | at most 6,300 cycles | 5,632 | same run (`FIGURE frame_cycles`) |
| demodulator half | at most 4,200 cycles | 4,136 | same run (`FIGURE demod_cycles`) |
| cells | size bar 102,000 | 107,755 in synthesis (1.576 mm2), 101,255 counted by the size check | `make synth`, `signoff run --only size` |
| outlines | 49% and 55% | revision A 4,458.7 x 1,640 um, revision B 3,975.8 x 1,640 um, 49.0% and 55.0% of the stitched netlist | `scripts/outline.tcl` |
| unit tests and model | pass | `make unit-tests` passes: spectrum, demodulator at 3 taps (34 pass, 7 listed misses), control (capture 57 of 58, 1 listed miss), host; model self-test 13 of 13 | records "Integration of the RTL mends and the RTL freeze" and "Timing loop pull-in at the finder's worst rate errors" (demodulator) |
| four-state simulation | no unknown control output | XCHECK PASS on the synthesised netlist | `make xcheck` |
| MEASURE with a sample every cycle | every MEASURE completes | 8PSK entries refined below 8,000 kBd only; bench refine_limit (8,900 and 7,990 kBd) passes; capture unit test overruns at 8,400 and 8,900 kBd end the job without a lost sample | bench, `make -C tests/control` |
| finder accuracy | every carrier of 8 to 45 MBd within 4% and 1% | 537 of 549 in the model, 1,585 of 1,636 in three further draws; an unbiased estimator at the Cramer-Rao bound of 16 frames would leave about 6 of 549 outside; at the worst rate errors, -7.2% and +6.6%, 77 and 46 of 240 model halves at Es/N0 16 to 20 dB read low (pending `finder_accuracy`) | `tests/model/finder_spans.py 60 100`, `tests/model/finder_bound.py 60 100`, `tests/model/rate_wide_table.py` |
| refinement | rate within a bin, centre within a bin | rate: 1 miss in 600 blocks at 20 dB; 8PSK centre none of 300 at 30 and 20 dB, 2 of 300 at 17 dB; estimated exactly, 4, 1 and 3 of 300 at 30, 20 and 17 dB (pending `refinement_8psk_centre`) | `tests/control/test_refinement.py` |
| timing loop pull-in | plus or minus 4% at MER down to 10 dB | 54 of 1,920 model halves at plus or minus 1 to 4% unlock or read more than 1.5 dB low, 35 at Es/N0 11 and 14 dB and 51 at roll-off 0.2 (pending `rate_pullin_12db`); at no rate error none of 200 QPSK halves at roll-off 0.2 and 30 dB under 17 dB | `tests/model/rate_table.py`, `tests/model/exact_rate.py` |
| carrier loop pull-in | plus or minus 2% of the symbol rate at MER down to 10 dB | 8PSK at roll-off 0.2 and Es/N0 14 dB, seeds 1 to 100: 323 of 400 halves at plus or minus 1.7% and 2% lock against 75 of 100 at no offset, but 53 of the 300 whose centred half locks do not (pending `carrier_pullin`); at Es/N0 15.5 dB 592 of 600 against 147 of 150, and the unit test's `psk8_pull_down_15db` is a listed miss; bench centre_off passes | `tests/model/carrier_table.py --seeds 8` and `--esn0 15.5 --seeds 150`, record "Carrier loop misses at Es/N0 14 and 15.5 dB" |
| revision A layout | routed and closed | with the SRAM diodes: global route -0.078 ns, no overflow (8.99 m); routed with 0 violations (6.87 m); routed repair -0.467 / -0.235 ns (reset recovery); ECO stage +0.127 / +0.022 ns; sign-off ECO stage, first run: +0.127 ns setup, -0.100 ns hold at the fast corner, CLOCK REPORT PASS (SRAM leads 0.571 to 0.898 ns). Flow without the SRAM diodes (commit c1d2ae7): sign-off ECO stage +0.039 / +0.011 ns, CLOCK REPORT PASS | `make BLOCK=tpscan_a final clock-report` (commit 09d8617; record "Final layouts with the SRAM antenna diodes") |
| revision A, timing-only sign-off | `signoff run --only timing,antenna` passes | flow without the SRAM diodes: 9 of 9 checks passed (setup +0.039 ns, hold +0.011 ns); with the diodes see the whole run below | `build/signoff/a_s21_timing3` |
| revision A sign-off | `SIGNOFF PASS` at 49% | with the SRAM diodes, whole run `tpscan_a_r18` on the final database of commit 09d8617: electrical, clocks, antenna, equivalence, routing, power, IR drop, gate simulation and the rest that had reported pass; **slack fails** on hold at 3 of 27,045 endpoints (band memory 0's A_DIN[49] -0.154 ns at the slow corner, A_DIN[51], one scan input); the RTL match passed (7 of 7 items); LVS, mutants and DRC had not reported at this commit (excerpt `runs/excerpts/signoff_a_r18.txt`). Without the diodes (commit c1d2ae7), run `tpscan_a_r17`: 28 checks passed, SIGNOFF FAIL on a stale pending row | `signoff run signoff/tpscan_a.toml --record` (`build/signoff/tpscan_a_r18`) |
| revision B layout | routed and closed | with the SRAM diodes: global route -0.918 ns, no overflow (8.59 m); routed with 0 violations (6.48 m); routed repair -0.304 / -0.051 ns; ECO stage stopped by the flow's 20 GB memory limit, three table memory 1 pins 41.8 to 49.6 um from a diode. Without the diodes (commit 3ce1023): sign-off ECO stage +0.013 / +0.011 ns, CLOCK REPORT FAIL, port skew and one clock slew open | `make BLOCK=tpscan_b eco_setup` (commit 381506e) |
| revision B sign-off | `SIGNOFF PASS` at 55% | not run: no final database with the SRAM diodes | |
| SRAM antenna diodes | a diode of its net within 40 um of every SRAM input and every input that an SRAM drives | 4,084 pins (3,508 SRAM inputs, 576 loads): revision A's final database (commit 09d8617) PASS, farthest 35.9 um; revision B's routed stage PASS, farthest 38.3 um, its ECO stage's repair left three pins out of reach | `make macro-diodes`, `make antenna-route` (`scripts/check_macro_diodes.tcl`) |
| antennas with the SRAM layouts | no gate over the kit's cumulative metal ratio of 200 (Ant.b) on the GDS with the SRAM layouts, a diffusion protecting only from the level that joins it | revision A's routed stage (commit 02e7330): PASS; revision A's final GDS of the ECO stage alone: **FAIL**, one standard-cell gate pair at 200.0 (`_171027_/A2`), given a diode by the sign-off ECO edits; the final GDS of commit 09d8617 (sign-off ECO stage, first run): **PASS**, no item in 31 categories (52 minutes); revision B's routed stage: **FAIL**, one gate pair at 200.4 (`u_band_ram0.enable_pin$_DFF_PN0_`) | `make antenna-gds`, `make antenna-route` (`scripts/antenna_gds.py`) |
| pins, equivalence | north, south and west pins identical; B's netlist equivalent to A's | pins: PASS, 0 differences in 163 pins between the two final DEFs; equivalence: not run on this netlist (it is part of revision B's whole run) | `make compare-pins`, sign-off equivalence |

The layouts of earlier RTL (before commit 42661b4, of commit 42661b4 and of commit 1aa0e2d), their sign-off runs
and their figures are in the table of runs (`runs/runs.rst`) and the records it names. Revision B of the RTL before
commit 42661b4 was signed off (run `tpscan_b_r6`); no other of those layouts was. Their sign-off ECO edits are kept
outside the flow in `eco/`, each named by the commit at which it runs as `flow/$BLOCK/eco_fix_edits.tcl`:
`tpscan_a_eco_fix_edits_c3ce36e.tcl` and `tpscan_b_eco_fix_edits_6e1b7a8.tcl` on the RTL before commit 42661b4,
`tpscan_a_eco_fix_edits_68d2fef.tcl` on the RTL of commit 42661b4, and `tpscan_a_eco_fix_edits_75b9883.tcl` and
`tpscan_b_eco_fix_edits_75b9883.tcl` on the RTL of commit 1aa0e2d, and `tpscan_a_eco_fix_edits_c1d2ae7.tcl` and
`tpscan_b_eco_fix_edits_3ce1023.tcl` on the RTL of commit 7e17d36 laid out by the flow before the SRAM diodes. The
present layouts do not need them.

## Status

Closed:

- Specification, interface description, design review table and integration notes (`doc/`). RTL freeze is
  declared again on the RTL of commit 7e17d36 (specification, section "RTL freeze"): the channelizer's port order
  stays frozen, and the outlines come from that netlist (107,755 cells): revision A 4,458.7 x 1,640 um at 49%,
  revision B 3,975.8 x 1,640 um at 55%.
- The reference model, bit exact for window, FFT, power, stitch, finder, capture, refinement searches and
  demodulator, and the cases it writes.
- RTL of every unit, each with a unit test against the model, run by `make unit-tests` in CI; the top-level
  testbench of twelve runs; all pass on the present RTL but for the listed misses of the unit tests (below), and
  coverage and mutants pass and run in CI (record "Integration of the RTL mends and the RTL freeze").
- Constraints for the `func` and `shift` modes and the clock domain crossings; the flow through synthesis,
  floorplan, power grid, scan stitching (eight chains), placement with port buffers, the clock tree with the SRAM
  clock hang, repair on global routes, detailed routing, repair on the extracted routed layout at three corners with
  antenna rounds, the ECO stage (SRAM clock taps, clock drivers and drive strength judged on the extracted routed
  nets), fill, the final database and GDS, for both revisions, with revision B's own setup ECO stage
  (`flow/tpscan_b/eco_setup.tcl`). The ECO stage moves a tree buffer that stands more than 200 um from its loads'
  centre when a register clock pin it drives is slow. The sign-off ECO stage (`flow/eco_fix.tcl`) runs for a block
  that has `flow/$BLOCK/eco_fix_edits.tcl`; revision A has one for the present layout.
- `make register-map` and `scripts/retimed_registers.py --toml` give the cause of each register that sign-off's RTL
  match finds without a partner and write the `[[retimed]]` entries of both configurations: 191 registers of the
  present RTL (151 merged by synthesis, 11 tied to a constant, 25 with no net left, 4 of a state machine that
  synthesis re-encodes). With them the RTL match passed alone on revision A's placed database (7 of 7 items, 1,299 s;
  record "Layout and sign-off of the frozen RTL of the mends").
- Project checks: antenna diodes at the SRAMs (`scripts/check_macro_diodes.tcl`) and the antennas of the GDS with the
  SRAM layouts (`scripts/antenna_gds.py`), both with their test in `tests/antenna` (CI), floorplan and scan targets, scan flush (`tests/scan/flush.py`), clock report
  (`scripts/clock_report.tcl`), four-state simulation (`tests/xcheck`, XCHECK PASS on the present netlist), pin
  comparison of the two revisions (`scripts/compare_pins.py`) and the views' pin list (`scripts/pin_list.py`), both
  with their test in `tests/pins` (9 cases), and the view corner check (`scripts/view_corners.py`, run by
  `make views`, its test `tests/views/run.py` in CI).
- CI (`.ci/run`) passed on a clean clone of commit c1d2ae7 with an empty HOME: 9 of 9 steps in about 2,600 s on seven
  cores, beside revision A's whole sign-off run and revision B's flow. Later commits change revision B's sign-off ECO
  stage, which CI does not run, documents and records, and add the antenna checks' test as a tenth step, which passed
  alone on a clean clone with an empty environment; CI was not run as a whole since.

Open (each is listed in `signoff/pending` or below):

- Revision A with the SRAM antenna diodes (record "Final layouts with the SRAM antenna diodes"): the first run of its
  sign-off ECO stage (commit 09d8617) gives CLOCK REPORT PASS (leads 0.571 to 0.898 ns), macro diodes PASS (farthest
  35.9 um) and a whole run `tpscan_a_r18` that fails slack on hold at band memory 0's A_DIN[49] and A_DIN[51]
  (slow -0.154 and -0.033 ns, fast -0.100 and -0.067 ns), behind the buffers its edits put at those pins, and at the
  scan input of `u_finder.fd_wr_data[51]` (slow -0.014 ns). The present edits put delay cells at those three pins; that
  run, its final database and every check on it had not finished at this commit.
- Revision B with the SRAM antenna diodes is laid out to its routed repair stage (-0.304 / -0.051 ns). Its ECO stage's
  repair left three pins of table memory 1 (A_DIN[62], A_DIN[63], A_BM[63]) 41.8 to 49.6 um from a diode, where the
  rows beside them are full, and was stopped by the flow's memory limit of 20 GB in detailed routing; the setup ECO,
  sign-off ECO (no edits written for this layout) and final stages, its clock report, antenna checks, whole run and
  the equivalence of its netlist to revision A's are still to be made. Its global-route slack with the diodes is
  -0.918 ns, against -0.615 ns without them; the cause was not traced.
- Neither revision is signed off on the present RTL. Both layouts of the flow without the SRAM diodes finished to a
  final database. Revision A's
  whole run `tpscan_a_r17` (commit c1d2ae7) ended SIGNOFF FAIL on the stale pending row `tpscan_a:rtl` alone, which
  this commit removes; a whole run without it is still to be made. Revision B's sign-off ECO stage, first run (commit
  3ce1023), leaves capture memories 0 and 1 at leads of 0.970 and 0.966 ns, port skew of 0.541 ns at the slow corner
  (`u_power.u_avg_ram0.write_data_pin[6]`, the start of scan chain 1) and 261 ps of clock slew at the typical corner
  at the end of scan chain 3, whose clock pin its stage moved. The equivalence of revision B's netlist to revision A's
  was not run. The only layout ever signed off is revision B of the RTL before commit 42661b4.
- Listed misses of the unit tests: the demodulator unit test's five halves at the finder's worst rate errors
  (`qpsk_estimate_low`, `qpsk_estimate_low_wide`, `psk8_estimate_low`, `qpsk_estimate_high`, `psk8_estimate_high`,
  pending `finder_accuracy`), its half `qpsk_slow_esn0_11_low` at Es/N0 11 dB and -4% (pending `rate_pullin_12db`),
  its 8PSK half at -2% and Es/N0 15.5 dB (`psk8_pull_down_15db`, pending `carrier_pullin`), the finder unit test's
  `finder_scatter_misses` (pending `finder_accuracy`) and the capture unit test's `refine_8psk_2979kbd_17db` (pending
  `refinement_8psk_centre`). Each still has to match the model exactly, and each fails its test once it passes.
- At no rate error a few QPSK halves at roll-off 0.2 and 30 dB read several dB low at some carrier offsets (worst
  13.16 against 20.60 dB, seed 7 at -1.7%, the same on the demodulator of commit 75b9883); not traced (pending
  `restart_exact_rate`).
- The flow's routed repair (`repair_timing -setup`) takes data pins alone: on the present layouts it left reset
  recovery at -0.213 ns (revision A, -1.195 ns routed) and -1.230 ns (revision B). The ECO stage's drive-strength
  edits and revision B's setup ECO stage mended them.
- Antennas with the SRAM layouts: sign-off's antenna check passes layouts whose GDS breaks the kit's cumulative
  metal rule at SRAM pins, since it does not see the SRAMs' own metal and gates; the project's checks
  (`make macro-diodes`, `make antenna-gds`, `make antenna-route`) stand in for it there. On revision B's routed stage the
  stricter deck fails one standard-cell net at a ratio of 200.4 against 200 (a register input of
  `u_band_ram0.enable_pin`), which OpenROAD's check and its repair at a margin of 10% passed: the flow's repair of
  standard-cell nets follows OpenROAD's counting, not the stricter one, and is not mended in the flow (revision A's sign-off ECO edits mend its one such net by name).
- The flow's routed stage sessions now read the SDC again after the extracted parasitics, so the port budgets take
  their reference register from routed arrivals, and the ECO's new nets are named apart from their buffers, so the
  SPEF reader annotates them within the ECO sessions (commit c8b3fc5). Both ran in revision A's routed stages of
  commit 674e91a (0 STA-1652 warnings in its ECO sessions).
- The RTL match's note that 266 registers behind the `[[retimed]]` list never changed in its random cycles stays a
  weakness: what they feed is not compared in operation (run `tpscan_a_r17`).
- Finder: 537 of 549 model carriers of 8 to 45 MBd meet both the 4% rate and the 1% centre limit, against every
  carrier asked (pending `finder_accuracy`). The misses are the scatter of 16 frames at roll-off 0.35 and below
  15 MBd. The Cramer-Rao bound of those bins (`tests/model/finder_bound.py 60 100`) leaves about 6 of the 549
  outside even for an ideal unbiased estimator, and SPAN_CFG allows no more than 16 frames, so the limits cannot be
  met for every carrier (record "Finder scatter and its bound at 16 frames"). The carrier loop pulls in the finder's centre misses, but a rate miss still costs the reading: at -7.2%
  and +6.6%, 77 and 46 of 240 model halves at Es/N0 16 to 20 dB read more than 1.5 dB low or unlock. A rate detector
  of four gears cut that to 30 and 5 but walked the rate at no rate error, and was withdrawn.
- Refinement rate at low levels: the largest bin of one block's log-power spectrum is sometimes a noise peak or the
  low end of the continuous spectrum, not the symbol-rate line, where the specification accepts every estimate of 0.73
  to 1.6 times the rate at MER down to 10 dB. `tests/control/test_refinement.py --esn0 12 10 --scale 2` gives 8 and 32
  wrong lines of 600 model blocks at Es/N0 12 and 10 dB (pending `refinement_rate_low`).
- Refinement: the 8PSK centre misses none of 300 model blocks at Es/N0 30 and 20 dB and 2 of 300 at 17 dB; with every
  rate estimated exactly it misses 4, 1 and 3 of 300 at 30, 20 and 17 dB, and the capture unit test's 2,979 kBd
  entry at 17 dB misses (pending `refinement_8psk_centre`). 8PSK entries are refined only below 8,000 kBd.
- Timing loop: 54 of 1,920 model halves with a rate error of 1 to 4% unlock or read more than 1.5 dB under the
  exact-rate half, 35 of them at Es/N0 11 dB (QPSK) and 14 dB (8PSK) and 51 at roll-off 0.2 (pending
  `rate_pullin_12db`). The restart of the measure pass, extrapolated from a span whose ends carry the loop's own
  timing error, still lands near the unstable point in most misses at 18 and 24 dB. The same table at 0.1 to 0.3%
  gives 66 of 1,920, so at Es/N0 11 and 14 dB the misses are mostly the scatter of the reading itself.
- Carrier loop: 8PSK at roll-off 0.2 and Es/N0 14 dB locks 323 of 400 model halves at plus or minus 1.7% and 2%
  against 75 of 100 at no offset, but 53 of the 300 off-centre halves whose centred half locks do not lock (pending
  `carrier_pullin`). At this level the lock criterion itself is marginal. At Es/N0 15.5 dB (about 12.8 dB read) 592
  of 600 lock against 147 of 150 at no offset. The misses are acquire passes that end 0.5% or more off the carrier and
  slips in the wide measure loop that kick its integral; no change tried so far narrows the gap between off-centre
  and centred halves (record "Carrier loop misses at Es/N0 14 and 15.5 dB").
- The demodulator's 34-bit restart-position subtraction reads -0.20 ns in a synthesis of the demodulator alone
  without wires and -0.460 ns on revision A's global routes, and the timing integral's path from the timing ki shift
  register -0.126 ns after the tree. The subtraction is a true one-cycle path (its operand is written in the cycle
  before the RESTART state reads it). The integral's path starts at a configuration copy that changes only between
  commands, so a multicycle path would be possible there, but none is written (it would need a proof or a bench
  assertion).
- Five mutants of sign-off's draw survive the bench: `u_demod.u_mer.partial_signal` never reset (tps_mer.sv:281),
  `u_capture.smooth_valid` never reset (tps_capture.sv:289), `~st_req` stuck at 1 in the band arbiter's finder grant
  (tps_band_arbiter.sv:34), the FFT's `GEN_RUN` case match stuck at 1 (tps_fft.sv:110) and the Gardner loop's
  `preloading` stuck at 0 (tps_gardner.sv:87). Reading each against the specification (record "Surviving mutants of
  the function checks"): the MER flag is cleared by the demodulator's wake, `smooth_valid` is written every cycle
  and held low while the reset holds the samples off, the stitch and the finder never request together, a
  `spec_start` never comes in mid-run, and `preloading` and `streaming` are never set together. The check could not
  decide them, so they stay survivors. Bench case fade catches the squarer's stuck bit, and the second entry of
  bench case refine8, whose largest x^8 bin is a side line, catches the power unit's `below_power` case match
  stuck at 0 (record "Bench case for the side windows of the carrier score"). The check passes at 27 of 30 and 18
  of 20.
- The CI run takes 37 to 66 minutes from an empty build folder on this machine against the 20 aimed at: revision
  A's synthesis and placement are its critical path (the first timing-driven round of global placement, most of it
  a buffering pass over every pin, took 1,925 s of 3,044 s; record "Hand-off views and the kit's Liberty"). The unit
  tests (72 s) now run beside the placement.
- Two whole sign-off runs side by side need more memory than this machine's 47 GB (each sign-off process holds 8
  to 11 GB, each DRC deck 2 to 6 GB).
- The ECO stage's SRAM hang choice (`flow/eco_measure.tcl`) judges each memory alone and on the repaired database,
  before its own repair and drive edits move the arrivals. On revision A of the present RTL it put capture memories 1
  and 2 on one tree net whose driver stands 700 um away, and the leads came out at 0.279 and 0.250 ns against 0.652
  and 0.637 expected; the sign-off ECO stage moved them by name. Its clock slew pass, too, judges the repaired
  database, so a driver that its own edits slow down is not seen.
- The RTL match passed on the earlier layouts with the 37 registers that synthesis removes listed under
  `[[retimed]]`; the carrier-loop and CORDIC registers behind them never changed in the check's random cycles, so
  that check did not compare them in operation (record "Sign-off rebuild of both revisions").
- The power unit's squares were the worst paths on global routes of the earlier layouts, where their nets go round
  the macro columns.
- The capture has no channel filter, so MER with equal neighbours at 1.2 times the symbol rate is not specified or
  tested (design review R2-1). Refinement works only below 9,000 kBd for QPSK and 8,000 kBd for 8PSK.
- The cell count is about three times the plan, mostly in multipliers. The outline follows the measured netlist;
  the sign-off size bar (102,000) is 1.5 times the limits' 68,000 cells, and the size check counts 100,753.
- Sign-off's DRC notes that metal density was not checked and that the kit's SRAMs are black boxes to it.
- The block is flat, so there is no flat timing across a hierarchy to check.

## Tools

The project needs the installed tools below and nothing else: Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout (GDS streaming and the antenna check), Python 3 with NumPy, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command of this machine. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the test command of every landing (`scripts/ci.sh`): model self-test, the antenna checks' test, the unit tests, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `eco`, `eco_fix`, `final` | flow stages of revision A; each keeps its database in `build/tpscan_a/` and runs again only when its inputs' content changes; `final` takes the last ECO stage's database (`eco_fix` where the block has edits for it, else `eco`) unless `FINAL_FROM` names another |
| `make BLOCK=tpscan_b ...` | the same stages for revision B, from revision A's netlist and chain order, in `build/tpscan_b/`, with its own setup ECO stage (`eco_setup`) after `eco` |
| `make views` | hand-off views of `$(BLOCK)` from its final database: LEF, Liberty and SDC per corner and mode, SPEF per corner, netlists, GDS, the pin list and the scan chain order (21 files), then the view corner check |
| `make compare-pins` | compares the north, south and west pins of the two revisions' final DEFs |
| `make macro-diodes`, `make antenna-gds` | the antenna checks of `$(BLOCK)`'s final database and GDS: a diode beside every SRAM input and every input that an SRAM drives, and the stricter copy of the kit's antenna deck on the GDS with the SRAM layouts (tens of minutes) |
| `make antenna-route` | both antenna checks on the routed stage, written out and streamed in `build/$(BLOCK)/route_final/` |
| `make antenna-test` | the antenna checks on small inputs (`tests/antenna/run.py`, also in CI) |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make unit-tests` | the unit tests of the spectrum, demodulator (at the delivered `EQ_TAPS`), control and host groups against the model |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make register-map` | synthesis again with the register map (`build/$(BLOCK)/register_map/`), checked against the flow's netlist; `python3 scripts/retimed_registers.py build/tpscan_a/register_map POINTS` then gives the cause of each register that the RTL match (POINTS, its `points.txt`) finds without a partner, and with `--toml` writes the `[[retimed]]` entries of the sign-off configurations |
| `make signoff` | both revisions to GDS, the whole `signoff` run of each, their scan flush, clock report and four-state simulation, and the pin comparison |

`build/` may be a link to a folder elsewhere; everything rebuilds from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `tpscan.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which also writes `tests/cases/` |
| `tests/` | cases, unit tests of the spectrum, control, demodulator and host groups, the model self-test, the X check, the scan flush, the tests of the pin comparison, the view corner check and the antenna checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages (a Tcl library and per-block files) |
| `scripts/` | outline, floorplan check, clock report, SRAM clock tap candidates, GDS streaming, antenna checks, pin list and comparison, view corner check, CI |
| `signoff/` | sign-off configuration per level, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the table of runs, records of the runs that decided something, report excerpts and pictures |
| `eco/` | sign-off ECO edits of the earlier layouts, outside the flow and CI |
