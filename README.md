# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

![Revision A, routed](runs/final_a.png)

![Revision B, routed](runs/final_b.png)

## Targets and results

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
with the kit's Liberty (`build/signoff/tpscan_b_r6`), which ended **SIGNOFF PASS**: revision B is signed off on the
present flow's final database and sign-off configuration.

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
| mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 (86.7% and 90.0%); six survivors (listed below) | same draw: 26 of 30 and 18 of 20 | sign-off mutants |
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
  declared (specification, section "RTL freeze"): the channelizer's port order is frozen, the outlines come from
  the netlist of commit 5937e02 (revision A 4,346.4 x 1,640 um at 49%, revision B 3,875.8 x 1,640 um at 55%), and the
  frozen netlist is that RTL through the present synthesis script (102,462 cells), on which the outline script reads
  49.0% and 55.0% for the same outlines.
- The reference model, bit exact for window, FFT, power, stitch, finder, capture and demodulator, and the cases it
  writes.
- RTL of every unit, each with a unit test against the model, and the top-level testbench of twelve runs, all
  passing; coverage and mutants pass and run in CI.
- Constraints for the `func` and `shift` modes and the clock domain crossings; the flow through synthesis,
  floorplan, power grid, scan stitching (eight chains), placement with port buffers, the clock tree with the SRAM
  clock hang, repair on global routes, detailed routing, repair on the extracted routed layout at three corners with
  antenna rounds, the ECO stage (SRAM clock taps, clock drivers and drive strength judged on the extracted routed
  nets), fill, the final database and GDS, for both revisions; revision B's own setup ECO and sign-off ECO stages
  (`flow/tpscan_b/eco_setup.tcl`), and a sign-off ECO stage for each revision (`flow/eco_fix.tcl` with each block's
  `eco_fix_edits.tcl`).
- Revision B is signed off: `SIGNOFF PASS` on the present flow's final database with the kit's Liberty
  (`build/signoff/tpscan_b_r6`, flow of commit 6e1b7a8, configuration of commit 164bfb1), 30 checks passed, DRC
  included (0 violations of 862 rules); its clock report, scan flush and the pin comparison pass, and its views (21
  files, with the pin list and scan chain order) are written (records "SRAM clock leads: sign-off ECO on both
  revisions" and "Hand-off views and the kit's Liberty").
- Revision A's final database of the flow of commit c3ce36e passes the clock report (0.602 to 0.898 ns) and the pin
  comparison, and its views (21 files) are written. Its twelfth whole run with the kit's Liberty passed every check
  but the RTL match, which passes alone (see Open). The database before the sign-off ECO's hold cells and diodes was signed off with the
  platform's Liberty (`build/signoff/tpscan_a_r9`, flow of commit 6e1b7a8).
- Project checks: floorplan and scan targets, scan flush (`tests/scan/flush.py`), clock report
  (`scripts/clock_report.tcl`), four-state simulation (`tests/xcheck`, XCHECK PASS on the frozen netlist), pin
  comparison of the two revisions (`scripts/compare_pins.py`) and the views' pin list (`scripts/pin_list.py`), both
  with their test in `tests/pins` (9 cases).
- View corner check (`scripts/view_corners.py`, run by `make views`, its test `tests/views/run.py` in CI, 5 cases):
  every delay table of a mode's Liberty views must fall from the slow view to the typical and the fast one, which a
  view written with several corners loaded does not. Run on the present views of both revisions: 144 delay tables a
  mode, VIEW CORNERS PASS for each (fast clock-to-output 0.79 to 2.12 ns on revision A, against 1.92 to 5.65 ns slow).
- CI (`.ci/run`) passed on a clean clone of commit a419899 with an empty HOME: 8 of 8 steps (the view corner test
  among them) in 3,148 s on eight cores, alone on the machine (earlier on
  fe55e72, 688b90b, e05afca, a3452d0, d8e687a, 2b1185f and 580e1e3). Later commits change records and the README
  only.

Open (each is listed in `signoff/pending` or below):

- Revision A is not signed off on the present flow. Its tenth whole run was ended by the out-of-memory killer
  beside revision B's run. In the eleventh (`build/signoff/tpscan_a_r11`, beside CI and probes) and the twelfth
  (`build/signoff/tpscan_a_r12`, with only a scratch placement on three other cores beside its RTL match) the RTL match failed the same
  way: 1,364 registers' next states read as different, with the netlist's one-hot `u_finder.state` (15 registers)
  and the same 328 RTL registers left without a partner. The same check alone on the same database and configuration
  passed 7 of 7 items both times (`build/signoff/tpscan_a_rtl_r11`, `tpscan_a_rtl_r12`), both runs' equivalence check
  to the synthesised netlist passed, and revision B passes it on its final netlist of the same synthesised netlist, so `signoff/pending` holds it as
  `tpscan_a:rtl` with a 'tool:' reason; the cause inside the command was not found, and it is not load. In its place
  stands the same check run alone. Both runs' other 28 checks passed, DRC included (0 violations of
  862 rules).
- Thin margins, each inside its limit: revision A's table memory 0 lead at 0.898 ns (2
  ps inside the window), revision A's slow-corner hold into FFT memory 1's data inputs at +0.022 ns, revision B's
  fast-corner hold at +0.034 ns, and revision B's port skew at 0.481 ns against 0.5.
- The layer-by-layer antenna deck of 'signoff help closing' reads two nets of revision B into SRAM pins at 201.2 and
  201.7 against 200 (within the 220 that guidance lets stand); they were left as they are. On revision A's new GDS
  it reads one net at 202.7, the input of one of the sign-off ECO's delay cells, and none of the five SRAM nets that
  the diodes took (record "Hand-off views and the kit's Liberty").
- The flow's stage sessions (repair, ECO, setup ECO, sign-off ECO and the stage reports) read the SDC before the
  extracted parasitics, so the ports' budgets (`at_mean_arrival`) take their reference register from arrivals
  without the routed wires. On the final databases of commit 6e1b7a8 that register lay 0.137 ns (revision A) and
  0.328 ns (revision B) from the mean clk_core arrival at the slow corner, so the repair and ECO stages judge port paths
  against budgets that sign-off does not use. The hand-off views read the parasitics first since commit 2fdf7bc
  (record "Hand-off views and the kit's Liberty"). Changing the stages reruns both revisions from the repair stage.
- The ECO and sign-off ECO sessions time the nets of their own new buffers (`eco_drive_*`, `eco_unload_*`) without
  wires, because each net carries its buffer's name and the SPEF reader cannot resolve it (over 1,000 `STA-1652`
  warnings a session). The final stage renames those nets, so sign-off and the views read them. On revision A the
  sign-off ECO stage's own worst slack (+0.269 ns setup, +0.022 ns hold) still equals that of run tpscan_a_r12.
  Naming them apart in `flow/eco.tcl` rebuilds both revisions from the ECO stage.
- The ECO stage's SRAM hang choice (`flow/eco_measure.tcl`) judges each memory alone and puts several hangs on one
  net: on revision B four capture memories shared one net and both table memories another. The setup ECO stage of
  revision B takes at most one hang a net for the hangs it moves, and each revision's sign-off ECO stage mends the
  leads that were left outside the window by name; the ECO stage itself is unchanged, since changing it rebuilds
  every later stage of both revisions.
- Six mutants of sign-off's draw survive the bench: `u_power.spec_peak_bin[3]` stuck at 1 in the peak search's
  reset branch (tps_power.sv:243), `u_finder.divisor[15]` stuck at 0 (tps_finder.sv:175),
  `u_demod.u_mer.partial_signal` never reset (tps_mer.sv:281), `~st_req` stuck at 1 in the band arbiter's finder
  grant (tps_band_arbiter.sv:34), the FFT's `GEN_RUN` case match stuck at 1 (tps_fft.sv:104) and the Gardner loop's
  `preloading` stuck at 0 (tps_gardner.sv:81). Reading each against the specification gives an input order that the
  sequencer never produces, so none can change an output: the peak bin is rewritten before it is read, the finder's
  divisor stays below 2^13, the demodulator's wake clears the MER flag, the stitch and the finder never request
  together, a `spec_start` never comes in mid-run, and `preloading` and `streaming` are never set together. Probes of
  each condition in a scratch copy of the RTL never fired in the twelve runs, and a Yosys induction on a scratch copy
  of the Gardner loop proved the last; neither the probes nor the proof are committed, and the check could not
  decide them, so they stay survivors. The bench's reset runs now also measure one entry across a core and a fabric
  reset and compare all 128 bits. The check passes at 26 of 30 and 18 of 20.
- The CI run takes 50 to 66 minutes from an empty build folder on this machine (3,148 s on a clean clone of
  a419899, 3,310 s on fe55e72, 2,978 s on 688b90b), against the 20 minutes aimed at: synthesis and placement of revision A (2,401 s of
  placement on 688b90b) are its critical path, since revision B's netlist and the floorplan and scan
  check follow from that placement; the function checks run beside them. Within the placement stage, the first
  timing-driven round of global placement takes 1,925 s of 3,044 s, most of it a buffering pass over every pin
  (record "Hand-off views and the kit's Liberty"). A scratch placement with one timing-driven round at overflow
  0.2 ran the same pass in that round: global placement took 2,005 s on three threads against 2,405 on four, and
  placed setup slack fell from +0.087 to +0.005 ns (record "Revision A's twelfth run and the views' corner check").
  It was not adopted, since it leaves CI far above 20 minutes and rebuilds both revisions.
- Two whole sign-off runs side by side need more memory than this machine's 47 GB: revision B's second run was
  killed by the out-of-memory killer beside revision A's sixth, and revision A's eighth beside revision B's fifth
  (each sign-off process holds 8 to 11 GB, each DRC deck 2 to 6 GB).
- The RTL match passes with the 37 registers that synthesis removes listed under `[[retimed]]`; the carrier-loop
  and CORDIC registers behind them never changed in the check's random cycles, so that check did not compare them
  in operation (record "Sign-off rebuild of both revisions", section "Synthesis and the RTL match").
- Placement's legalisation moves cells by up to 217 um on revision A. Of the 49 cells moved more than 50 um, 42
  are buffers that the placement's repairs add at a north pin or over a macro, and seven are netlist cells that
  global placement left over a macro (record "Hand-off views and the kit's Liberty"). The 208 um on revision B's
  global route repair was not read.
- The power unit's squares are the worst paths on global routes, where their nets go round the macro columns.
- The capture has no channel filter, so MER with equal neighbours at 1.2 times the symbol rate is not specified or
  tested (design review R2-1). Refinement works only below 9,000 kBd.
- At +4% symbol-rate error and roll-off 0.2 the model reads within 1.5 dB of the 0% figure in only 9 of 24 halves
  (8PSK locks in 6). Roll-off 0.35 and -4% are within it.
- The cell count is about three times the plan, mostly in multipliers. The outline follows the measured netlist;
  the sign-off size bar (102,000) is 1.5 times the limits' 68,000 cells.
- Sign-off's DRC notes that metal density was not checked and that the kit's SRAMs are black boxes to it.
- The block is flat, so there is no flat timing across a hierarchy to check.

## Tools

The project needs the installed tools below and nothing else: Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command of this machine. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the test command of every landing (`scripts/ci.sh`): model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `eco`, `eco_fix`, `final` | flow stages of revision A; each keeps its database in `build/tpscan_a/` and runs again only when its inputs' content changes; `final` takes the last ECO stage's database (`eco_fix`) unless `FINAL_FROM` names another |
| `make BLOCK=tpscan_b ...` | the same stages for revision B, from revision A's netlist and chain order, in `build/tpscan_b/`, with its own setup ECO stage (`eco_setup`) between `eco` and its sign-off ECO stage `eco_fix` |
| `make views` | hand-off views of `$(BLOCK)` from its final database: LEF, Liberty and SDC per corner and mode, SPEF per corner, netlists, GDS, the pin list and the scan chain order (21 files), then the view corner check |
| `make compare-pins` | compares the north, south and west pins of the two revisions' final DEFs |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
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
