# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

The pictures are the final layouts of the RTL of commit 1aa0e2d: revision A from the fourth run of its sign-off ECO
stage (commit a31e025) and revision B from the second run of its own (commit 53b9ab0). The present RTL, frozen on
commit 7e17d36, replaces that RTL and is not laid out yet (see "Targets and results" and "Status"). The hatched
strips are the corridors between the macro columns, which hold no cells.

![Revision A, routed, RTL of commit 1aa0e2d](runs/final_a_freeze.png)

![Revision B, routed, RTL of commit 1aa0e2d](runs/final_b_freeze.png)

## Targets and results

### Present RTL

The RTL is frozen on commit 7e17d36 (specification, section "RTL freeze"). Beside the mends of commit 42661b4 (record
"Demodulation and estimation mends") and of commit 1aa0e2d (finder windows, four x^8 blocks in 8PSK refinement, the
timing loop's narrow integral, the carrier loop's frequency aid) it holds:

- the 8PSK refinement limit of 8,000 kBd and a squarer that never loses or overwrites a sample, so that a MEASURE
  with a sample every cycle always completes (record "8PSK refinement limit and squarer overrun");
- the refinement's decimation against the noise floor and the magnitude weight of x^8 (records "Refinement
  decimation for the 8PSK centre" and "Magnitude weight of the x^8 refinement block");
- the carrier loop's two-phase frequency aid with a widened loop, kept to measure symbol 319 (records "Carrier loop
  pull-in at MER 10 dB" and "Wide carrier gains at the start of the measure pass");
- measure sums that end with the half for a slow carrier; the rate detector of four gears made with it was
  withdrawn, since it walked the rate at no rate error (records "Rate detector in four gears and measure sums that
  end with the half" and "Integration of the RTL mends and the RTL freeze").

**Neither revision is laid out or signed off on this RTL yet.** Its figures:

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
| revision A layout | routed and closed | placed +0.016 ns setup, -0.290 ns hold before repair, 5.57 m of HPWL (1,947 s, picture `runs/place_a_7e17d36.png`); tree +0.064 ns setup, +0.050 ns hold, SRAM clock leads 0.606 to 0.812 ns (625 s); global route -0.078 ns with no overflow (8.99 m, 688 s); detailed routing running, not recorded | `make BLOCK=tpscan_a final clock-report` (commit bad93c3) |
| revision B layout | routed and closed | started after revision A's placement, which gives its chain order; not recorded | `make BLOCK=tpscan_b final clock-report` |

### Layout of the RTL of commit 1aa0e2d

Both revisions were laid out on the RTL of commit 1aa0e2d, which the present RTL replaces (record "Routed stages and
sign-off ECOs on the frozen RTL"). Their sign-off ECO edits are kept outside the flow in `eco/`, named by commit
75b9883, at which they run. On revision A's final database the RTL match passed alone once its 191 unpaired
registers were listed with their causes (record "Integration of the RTL mends and the RTL freeze").

| target | specification | measured | run |
|---|---|---|---|
| revision A layout | routed and closed | placed +0.057 ns, tree +0.053 ns, global route -0.311 ns with no overflow (8.96 m), routed with 0 violations; routed repair -0.641 ns (reset recovery); ECO stage +0.236 ns setup, +0.030 ns hold (2,970 s); sign-off ECO stage, fourth run: +0.255 ns, +0.029 ns, CLOCK REPORT PASS (SRAM leads 0.578 to 0.874 ns). Whole run `tpscan_a_r16` on it: **SIGNOFF OPEN**, 28 checks passed (DRC, LVS, routing, slack +0.255 / +0.029 ns, clocks, electrical, gate simulation, mutants, power 73.76 mW, IR drop), the RTL match open under the pending row `tpscan_a:rtl` (see Status) | `make BLOCK=tpscan_a final clock-report` (commit a31e025), `runs/excerpts/signoff_a_r16.txt` |
| revision A, timing-only sign-off | `signoff run --only timing,antenna` passes | on the first run of the sign-off ECO stage: 9 of 9 checks passed, setup +0.260 ns, hold +0.029 ns, clock slew and port skew within limits (`build/signoff/a_s18_timing2`); on the fourth run's database the whole run `tpscan_a_r16` passed the same checks | `signoff run --only timing,antenna` |
| revision B layout | routed and closed | placed +0.083 ns, tree +0.108 ns, global route -0.384 ns with no overflow (8.46 m), routed with 0 violations (6.40 m); routed repair -1.993 ns (reset recovery through a weak buffer the repair added); ECO stage -0.148 ns; setup ECO -0.152 ns, hold +0.046 ns; sign-off ECO stage, second run: +0.002 ns, +0.049 ns, CLOCK REPORT PASS. `signoff run --only timing,antenna` on it: 8 of 9 checks pass; clocks fails on port skew (1.060 ns at the slow corner against 0.5, `u_capture_ram0.rdata[40]`). Not signed off | `make BLOCK=tpscan_b final clock-report` (commit 53b9ab0), `build/signoff/b_s18_timing2` |

### Layout of the RTL of commit 42661b4

Revision A was laid out through its sign-off ECO stage on that RTL (records "Revision A's sign-off ECO and revision
B's placement" and "Clock driver moves and the RTL freeze of the estimation mends"). The whole run `tpscan_a_r14`
on its final database of commit 84495aa (excerpt `runs/excerpts/signoff_a_r14.txt`) ended SIGNOFF FAIL: 27 checks
passed, DRC, LVS, slack (setup +0.162 ns, hold +0.033 ns), gate simulation, mutants, power (70.8 mW) and IR drop
among them, `clocks` failed on 200.6 ps of register clock slew at the typical corner against 150, and the RTL match
stood open under the tool row. The sign-off ECO edits of commit 68d2fef move that clock driver to its loads; on the
rebuilt final database (setup +0.161 ns, hold +0.033 ns, clock report PASS) `signoff run --only timing,antenna`
passed clocks (128.07 ps), slack, electrical and antenna. No whole run was made on it. Revision B was placed
without the routability mode (+0.110 ns, 5.08 m of HPWL), globally routed with no overflow (-0.484 ns) and routed.
Those databases are replaced by the layouts of the present RTL.

### Layouts of the earlier RTL

The rest of this section is about the layouts of the RTL before commit 42661b4, which the present RTL replaces.
Their databases are not on this machine now, and the figures come from the runs and excerpts named.

Since commit 164bfb1 sign-off times both revisions with the kit's own standard-cell Liberty, which the flow reads;
before it, sign-off took the flow platform's older copy (record "Hand-off views and the kit's Liberty" in `runs/`).
Revision A's final database is built by the flow of commit c3ce36e: its sign-off ECO stage adds, to the two SRAM
clock hang buffers of commit 6e1b7a8, seven hold delay cells and five antenna diodes at SRAM pins. Its figures below
are that stage's, the clock report's on its final database, and the whole `signoff` runs on it: the tenth
(`build/signoff/tpscan_a_r10`), which the out-of-memory killer ended beside revision B's run after 20 of its checks
had passed (timing, LVS and antennas among them) and before DRC, gate simulation, IR drop, mutants and the RTL match
had ended, the eleventh (`build/signoff/tpscan_a_r11`), which ended SIGNOFF FAIL on the RTL match alone (28 checks
passed, DRC 0 violations of 862 rules, 14,690 s, excerpt `runs/excerpts/signoff_a_r11.txt`), and the twelfth
(`build/signoff/tpscan_a_r12`, excerpt `runs/excerpts/signoff_a_r12.txt`, 12,933 s), with nothing beside its RTL match but
a scratch placement on three other cores, which ended SIGNOFF OPEN on the same RTL match alone, with the same unpaired
registers, and 28 checks passed. That check passed alone on the same database both times
(`build/signoff/tpscan_a_rtl_r11`, `tpscan_a_rtl_r12`), and it stands in `signoff/pending` as a fault of the
command (record "Revision A's twelfth run and the views' corner check"). Revision A's figures below are the twelfth
run's.
The database before this stage was signed off by run `tpscan_a_r9` with the platform's Liberty, on which the kit's
Liberty reads hold -0.006 ns.
Revision B's figures come from its final database of the flow of commit 6e1b7a8 and the whole `signoff` run on it
with the kit's Liberty (`build/signoff/tpscan_b_r6`), which ended **SIGNOFF PASS**: revision B was signed off on that
database of the earlier RTL.

| target | specification | measured, revision A | measured, revision B | run |
|---|---|---|---|---|
| core clock, setup | 8.695 ns, 0.26 ns uncertainty, slow corner, 5% OCV | sign-off with the kit's Liberty (runs tpscan_a_r10 to r12): +0.269 ns at the slow corner, met at every corner in both modes. Flow: +0.087 placed, +0.100 after the tree, -0.320 at global route, +0.097 after the repair stage, +0.238 after the ECO's edits, +0.275 after the ECO stage, +0.269 after the sign-off ECO stage | sign-off with the kit's Liberty: +0.263 ns at the slow corner, met at every corner in both modes. Flow: +0.270 after the setup ECO stage, +0.263 after the sign-off ECO stage | stages of each revision; sign-off slack |
| fabric clock, setup | 20 ns, 0.5 ns uncertainty | met | met | sign-off slack |
| hold | 50 ps, every corner | sign-off with the kit's Liberty (runs tpscan_a_r10 to r12): +0.022 ns slow (FFT memory 1's data input B_DIN[11]), +0.041 ns typical, +0.034 ns fast, both modes; 624 hold buffers in the repair stage, 278 more in the ECO and seven delay cells in the sign-off ECO | sign-off with the kit's Liberty: +0.203 ns slow, +0.097 ns typical, +0.034 ns fast, both modes | sign-off slack |
| slew and capacitance | Liberty and SDC limits | sign-off electrical passes: the ECO judged every net on its extracted parasitics and resized 929 drivers, buffered 438 and split 4 nets; every port has a buffer | sign-off electrical passes; the sign-off ECO stage upsized the nine buffers the timing-only run read over | sign-off electrical |
| clock slew | 150 ps at the typical corner | 144.0 ps worst (run tpscan_a_r12) | 138.8 ps worst | sign-off clocks |
| port budgets | smp/tune 3.5 ns, AHB 10 ns, irq 9 ns | written in the SDC by mean clock arrival; sign-off sdc, constrained and clocks pass | sign-off sdc, constrained and clocks pass; port skew 0.481 ns against 0.5 | sign-off |
| SRAM clock lead | about 0.7 ns at the slow corner (0.5 to 0.9 ns) | 0.602 to 0.898 ns on all twelve, CLOCK REPORT PASS (capture memories 2 and 3 at 0.786 and 0.741 ns, 0.942 and 0.934 before the hang edits) | 0.680 to 0.879 ns on all twelve, CLOCK REPORT PASS (table memory 0 at 0.688 ns, 1.339 before the edit) | `make clock-report`, excerpts `runs/excerpts/clock_a_hold_eco_final.txt`, `clock_b_eco_fix_final.txt` |
| global routing | no overflow | no overflow after 13 extra iterations | no overflow after extra iterations | global route stage |
| detailed routing | no violations | sign-off routing and antenna pass | sign-off routing and antenna pass | sign-off |
| spectrum frame | at most 6,300 cycles | 5,632 | same netlist | bench workload (`FIGURE frame_cycles`) |
| demodulator half | at most 4,200 cycles | 4,136 | same netlist | bench workload (`FIGURE demod_cycles`) |
| cells | planned 34,000, size bar 102,000 | 102,462 in synthesis (1.503 mm2), sign-off size passes | same netlist | `make synth`, sign-off size |
| utilization, revision A | 49% | 49.0% of the stitched netlist on 4,346.4 x 1,640 um |  | outline script in the floorplan stage |
| utilization, revision B | 55% |  | 55.0% of the stitched netlist on 3,875.8 x 1,640 um | outline script |
| bench | every run passes | 12 of 12 runs (16 of 16 items) | same | sign-off bench |
| coverage | 90% of lines and branches | 15 of 15 items pass | same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 (86.7% and 90.0%); six survivors of that draw | same draw: 26 of 30 and 18 of 20 | sign-off mutants |
| power, IR drop | reported; within 3% a rail | 72.24 mW with the bench's activity (71.38 on the database before the sign-off ECO, with the platform's Liberty, run tpscan_a_r9); 0.083% static drop (1.00 mV) (run tpscan_a_r12) | 70.01 mW with the bench's activity (69.18 with the platform's Liberty); 0.12% static drop (1.44 mV) | sign-off power, ir |
| utilization of the final layout | reported | 51.3% (run tpscan_a_r12) | 57.5% | sign-off |
| sign-off | `SIGNOFF PASS` | revision A: not signed off. The tenth run was ended by the out-of-memory killer (20 checks passed, no verdict); the eleventh ended SIGNOFF FAIL and the twelfth SIGNOFF OPEN on the RTL match alone (28 checks passed each, DRC 0 of 862 rules, the check ending 12,933 s into the twelfth), which passed alone on the same database twice (pending row `tpscan_a:rtl`, 'tool:'). Its port skew: 0.269 ns. The database before the sign-off ECO's hold cells passed with the platform's Liberty (tpscan_a_r9) | revision B: SIGNOFF PASS, 30 checks passed, 4 not applicable, none open. DRC: 862 rules, 0 violations, the check ending 14,047 s into the run | `build/signoff/tpscan_a_r10` to `tpscan_a_r12`, `runs/excerpts/signoff_a_r12.txt`; `build/signoff/tpscan_b_r6`, `runs/excerpts/signoff_b_r6.txt` |

Revision B (same netlist) was rebuilt from its floorplan with its scan data joined in revision A's chain order
before global placement (record "Revision B with its chains placed"). Its repair, ECO and setup ECO stages (record
"Revision B: repair, ECO and setup ECO") ended at +0.270 ns setup and +0.044 ns hold in the flow, and a timing-only
`signoff` run on that database passed slack and missed port skew, one register's clock slew, slew at table memory
0's data inputs and capacitance on two buffers. Revision B's sign-off ECO stage (commit a3452d0: edits in
`flow/tpscan_b/eco_fix_edits.tcl` applied by `flow/eco.tcl`, finished by what is now `flow/eco_fix.tcl`, no timing
repair after them) makes the nine weak buffers behind those misses `buf_4`, seven tree buffers above the late port
registers `buf_16`, and gives the one register a clock buffer of its own. Its whole `signoff` run
(`build/signoff/tpscan_b_r4`) ended SIGNOFF PASS, and the project's clock report then failed on table memory 0's
lead alone (1.339 ns). Commit 6e1b7a8 adds a delay cell (`sg13g2_dlygate4sd3_1`) ahead of that memory's hang buffer
to the same stage (flow: +0.263 ns setup, +0.034 ns hold), and the whole `signoff` run on the new final database
(`build/signoff/tpscan_b_r5`, excerpt `runs/excerpts/signoff_b_r5.txt`, 9,768 s) ended SIGNOFF PASS, and so did
the run with the kit's Liberty (`build/signoff/tpscan_b_r6`, 14,047 s). On that database the clock report passes (all twelve leads 0.680 to 0.879 ns), the scan flush passes, the pin comparison
against revision A's new final database passes (163 pins, 0 differences), and hand-off views were written (21 files,
`build/tpscan_b/views`; no top level has read them).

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
  that has `flow/$BLOCK/eco_fix_edits.tcl`; neither revision has one for the present RTL yet.
- `make register-map` and `scripts/retimed_registers.py` give the cause of each register that sign-off's RTL match
  finds without a partner, for the `[[retimed]]` list (record "Integration of the RTL mends and the RTL freeze").
- On the earlier RTL, revision B was signed off: `SIGNOFF PASS` on its final database of the flow of commit 6e1b7a8
  with the kit's Liberty (run `tpscan_b_r6`, excerpt `runs/excerpts/signoff_b_r6.txt`), with its clock report, scan
  flush, pin comparison and views. Revision A's final database of the flow of commit c3ce36e passed every check but
  the RTL match in whole runs (see Open). These layouts do not carry the present RTL.
- Project checks: floorplan and scan targets, scan flush (`tests/scan/flush.py`), clock report
  (`scripts/clock_report.tcl`), four-state simulation (`tests/xcheck`, XCHECK PASS on the present netlist), pin
  comparison of the two revisions (`scripts/compare_pins.py`) and the views' pin list (`scripts/pin_list.py`), both
  with their test in `tests/pins` (9 cases), and the view corner check (`scripts/view_corners.py`, run by
  `make views`, its test `tests/views/run.py` in CI).
- CI (`.ci/run`) passed on a clean clone of commit 4815d9c with an empty HOME: 9 of 9 steps in 2,658 s on seven
  cores, beside revision A's whole sign-off run. On the present RTL it passed on a clean clone of commit 017c95a
  (the freeze): 9 of 9 steps in about 2,420 s on seven cores, beside revision A's placement. Later commits change
  the register map's branch of `flow/synth.tcl`, which CI does not take, the `register-map` target, documents and
  records.

Open (each is listed in `signoff/pending` or below):

- Neither revision is laid out or signed off on the present RTL (commit 7e17d36). Revision A is globally routed (-0.078 ns, no
  overflow) and was in detailed routing; revision B's flow was started on revision A's new chain order. Until both are signed off with a true README the
  mends of the three open reports are not closed.
- On the layout of the RTL of commit 1aa0e2d, which the present RTL replaces, revision A's whole run `tpscan_a_r16`
  ended **SIGNOFF OPEN** (28 checks passed, the RTL match open) and revision B's timing-only run failed port skew
  (1.060 ns against 0.5 at the slow corner, `u_capture_ram0.rdata[40]`, after the ECO stage's SRAM hang moves had
  loaded the capture branch of the tree). That cause was not measured further and may recur on the new layout.
- Listed misses of the unit tests: the demodulator unit test's five halves at the finder's worst rate errors
  (`qpsk_estimate_low`, `qpsk_estimate_low_wide`, `psk8_estimate_low`, `qpsk_estimate_high`, `psk8_estimate_high`,
  pending `finder_accuracy`), its half `qpsk_slow_esn0_11_low` at Es/N0 11 dB and -4% (pending `rate_pullin_12db`), its 8PSK half at -2% and Es/N0 15.5 dB (`psk8_pull_down_15db`,
  pending `carrier_pullin`)
  the finder unit test's `finder_scatter_misses` (pending `finder_accuracy`) and the capture unit test's `refine_8psk_2979kbd_17db` (pending `refinement_8psk_centre`). Each still has to match
  the model exactly, and each fails its test once it passes.
- At no rate error a few QPSK halves at roll-off 0.2 and 30 dB read several dB low at some carrier offsets (worst
  13.16 against 20.60 dB, seed 7 at -1.7%, the same on the demodulator of commit 75b9883); not traced (pending
  `restart_exact_rate`).
- The flow's routed repair (`repair_timing -setup`) takes data pins alone: it left revision A's reset recovery checks
  at -0.641 ns and found 12 endpoints, and revision B's repair-stage `repair_design` added a `sg13g2_buf_1` of 2.46 ns
  on the reset fanout (-1.993 ns). On both, the ECO stage's drive-strength edits mended them. Revision B's setup ECO
  now also sizes up slow buffers on failing data paths, recovery paths among them; on this layout it found none.
- The strict antenna deck of sign-off guidance, run by hand on revision A's GDS of the third sign-off ECO run, read
  no gate over 220 (five between 200.0 and 207.7); on the first run's GDS it had read five over 220 in FFT memory 0,
  which the diodes of the third run took away. On the fourth run's GDS it read the same five gates between 200.0 and
  207.7 and none over 220. It was not run on revision B.
- The sign-off ECO edits of earlier layouts name their cells and nets, so they are kept outside the flow in `eco/`,
  each named by the commit at which it runs as `flow/$BLOCK/eco_fix_edits.tcl`: `tpscan_a_eco_fix_edits_c3ce36e.tcl`
  and `tpscan_b_eco_fix_edits_6e1b7a8.tcl` on the RTL before commit 42661b4, `tpscan_a_eco_fix_edits_68d2fef.tcl`
  on the RTL of commit 42661b4, and `tpscan_a_eco_fix_edits_75b9883.tcl` and `tpscan_b_eco_fix_edits_75b9883.tcl` on
  the RTL of commit 1aa0e2d, whose layouts the RTL mends of commit 75b9883's successors replace.
- The flow's routed stage sessions now read the SDC again after the extracted parasitics, so the port budgets take
  their reference register from routed arrivals, and the ECO's new nets are named apart from their buffers, so the
  SPEF reader annotates them within the ECO sessions (commit c8b3fc5). Both ran in revision A's routed stages of
  commit 674e91a (0 STA-1652 warnings in its ECO sessions).
- `signoff/pending` keeps `tpscan_a:rtl`. On the layout of the RTL of commit 1aa0e2d the RTL match read open in the
  whole run `tpscan_a_r16` and alone, with a `[[retimed]]` list written for the RTL before commit 42661b4. With the
  191 registers that it found without a partner listed (155 merged by synthesis into a register of the same next
  state, 11 tied to a constant, 25 with no net left), the check passed alone (`build/signoff/a_rtl_probe`, 819 s).
  Which copy of a merged pair keeps its flop changes between syntheses, so the list for the present RTL is made from
  its own layout's RTL match with `scripts/retimed_registers.py`. That check's note that 267 registers behind the
  list never changed in its random cycles stays a weakness: what they feed is not compared in operation.
- Finder: 537 of 549 model carriers of 8 to 45 MBd meet both the 4% rate and the 1% centre limit, against every
  carrier asked (pending `finder_accuracy`). The misses are the scatter of 16 frames at roll-off 0.35 and below
  15 MBd. The Cramer-Rao bound of those bins (`tests/model/finder_bound.py 60 100`) leaves about 6 of the 549
  outside even for an ideal unbiased estimator, and SPAN_CFG allows no more than 16 frames, so the limits cannot be
  met for every carrier (record "Finder scatter and its bound at 16 frames"). The carrier loop pulls in the finder's centre misses, but a rate miss still costs the reading: at -7.2%
  and +6.6%, 77 and 46 of 240 model halves at Es/N0 16 to 20 dB read more than 1.5 dB low or unlock. A rate detector
  of four gears cut that to 30 and 5 but walked the rate at no rate error, and was withdrawn.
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
  before its own repair and drive edits move the arrivals; on the earlier layouts and on revision A of the RTL of
  commit 42661b4 (five leads, 0.353 to 1.069 ns) the sign-off ECO stages mended the leads left outside the window
  by name. Its clock slew pass, too, judges the repaired database, so a driver that its own edits slow down is not
  seen.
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
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command of this machine. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the test command of every landing (`scripts/ci.sh`): model self-test, the unit tests, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `eco`, `eco_fix`, `final` | flow stages of revision A; each keeps its database in `build/tpscan_a/` and runs again only when its inputs' content changes; `final` takes the last ECO stage's database (`eco_fix` where the block has edits for it, else `eco`) unless `FINAL_FROM` names another |
| `make BLOCK=tpscan_b ...` | the same stages for revision B, from revision A's netlist and chain order, in `build/tpscan_b/`, with its own setup ECO stage (`eco_setup`) after `eco` |
| `make views` | hand-off views of `$(BLOCK)` from its final database: LEF, Liberty and SDC per corner and mode, SPEF per corner, netlists, GDS, the pin list and the scan chain order (21 files), then the view corner check |
| `make compare-pins` | compares the north, south and west pins of the two revisions' final DEFs |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make unit-tests` | the unit tests of the spectrum, demodulator (at the delivered `EQ_TAPS`), control and host groups against the model |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make register-map` | synthesis again with the register map (`build/$(BLOCK)/register_map/`), checked against the flow's netlist; `python3 scripts/retimed_registers.py build/tpscan_a/register_map POINTS` then gives the cause of each register that the RTL match (POINTS, its `points.txt`) finds without a partner |
| `make signoff` | both revisions to GDS, the whole `signoff` run of each, their scan flush, clock report and four-state simulation, and the pin comparison |

`build/` may be a link to a folder elsewhere; everything rebuilds from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `tpscan.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which also writes `tests/cases/` |
| `tests/` | cases, unit tests of the spectrum, control, demodulator and host groups, the model self-test, the X check, the scan flush, the tests of the pin comparison and the view corner check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages (a Tcl library and per-block files) |
| `scripts/` | outline, floorplan check, clock report, GDS streaming, pin list and comparison, view corner check, CI |
| `signoff/` | sign-off configuration per level, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the table of runs, records of the runs that decided something, report excerpts and pictures |
| `eco/` | sign-off ECO edits of the earlier layouts, outside the flow and CI |
