# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

![Revision A, routed](runs/final_a.png)

## Targets and results

Figures come from the rebuild of both revisions at commit 9d4d6c5 (record "Sign-off rebuild of both revisions" in
`runs/`), from the whole `signoff` run on its final revision A (`build/signoff/tpscan_a_r3`, verdict SIGNOFF FAIL), and from the
bench and mutant runs of the CI dry run on commit 2b1185f. Nothing below is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.695 ns, 0.26 ns uncertainty, slow corner, 5% OCV | sign-off: +0.127 ns worst at the slow corner, met at every corner in both modes. Flow: +0.087 ns placed, +0.100 ns after the tree, -0.319 ns at global route, -0.087 ns after the repair stage (its own extraction) | place, tree, global route and repair stages of revision A; sign-off |
| fabric clock, setup | 20 ns, 0.5 ns uncertainty | met in the sign-off slack check (the worst setup slack over both clocks is +0.127 ns) | sign-off |
| hold | 50 ps, every corner | sign-off: +0.018 ns slow, +0.036 ns typical, +0.029 ns fast, both modes; 592 hold buffers in the repair stage | repair stage; sign-off |
| slew and capacitance | Liberty and SDC limits | sign-off: slew over on 30 pins at the slow corner and 7 at the typical, capacitance over on 20, 4 and 2 pins, and 76 ports meet logic unbuffered (listed in `signoff/pending`) | sign-off |
| shift mode | 40 ns on both clocks | sign-off: setup +5.995 ns slow; hold as in the functional mode | sign-off |
| port budgets | smp/tune 3.5 ns, AHB 10 ns, irq 9 ns | written in the SDC by mean clock arrival; sign-off sdc and constrained pass | sign-off |
| SRAM clock lead | about 0.7 ns at the slow corner (0.5 to 0.9 ns) | 0.509 to 0.788 ns on nine SRAMs; 1.142, 1.072 and 1.114 ns on capture memories 0 and 1 and table memory 1 (listed) | `make clock-report` |
| global routing | no overflow | no overflow after 13 extra iterations | global route stage of revision A |
| detailed routing | no violations | 0 router violations after the repair stage's reroute; sign-off antenna and routing pass | route and repair stages |
| spectrum frame | at most 6,300 cycles | 5,632 | bench workload in sign-off's bench (`FIGURE frame_cycles`) |
| demodulator half | at most 4,200 cycles | 4,136 | bench workload in sign-off's bench (`FIGURE demod_cycles`) |
| cells | planned 34,000, size bar 102,000 | 102,462 in synthesis (1.503 mm2), sign-off size passes | `make synth`, sign-off size |
| utilization, revision A | 49% | 49.0% of the stitched netlist on 4,346.4 x 1,640 um; the final layout reads 51.0% with tree, repair and hold buffers | outline script in the floorplan stage; sign-off cell area |
| utilization, revision B | 55% | 55.0% on 3,875.8 x 1,640 um | outline script |
| power | reported | 71.19 mW at sign-off's power corner with the bench's activity | sign-off power |
| static IR drop | within 3% a rail | sign-off: 0.07% on VDD, 0.08% on VSS (worst 0.78 and 1.00 mV) | sign-off ir |
| bench | every run passes | 12 of 12 runs pass (16 of 16 items) | sign-off bench; CI dry run on 2b1185f |
| coverage | 90% of lines and branches | 15 of 15 items pass | sign-off coverage; CI dry run on 2b1185f |
| mutants | 26 of 30, 14 of 20 | 26 of 30 caught (1 equivalent), 18 of 20 in control logic (1 equivalent); 6 survive (listed below) | sign-off mutants on the final revision A |
| scan | eight chains, flushed | eight chains of 302 and 1,731 to 1,732 flops; SCAN FLUSH PASS on the final netlist | `make scan-flush` |
| sign-off | `SIGNOFF PASS` | not signed off. SIGNOFF FAIL: 24 checks pass, DRC (3 of 3 items, 97 minutes) and LVS among them; antenna, slack and rtl failed only because their pending rows no longer had a failure under them (rows removed since); electrical and clocks are open (listed). A rerun of antenna, slack, electrical and clocks on the same database with the updated `signoff/pending` (`--only`, `build/signoff/tpscan_a_r3_pending`) reads antenna and slack PASS, electrical and clocks OPEN, and the RTL match alone passes (7 of 7 items); no whole run was made with the updated pending file. | `build/signoff/tpscan_a_r3` |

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
  floorplan, power grid, scan stitching (eight chains), placement, the clock tree with the SRAM clock hang, repair on
  global routes, detailed routing, repair on the extracted routed layout with antenna rounds, fill, the final
  database and GDS, for revision A; revision B through its clock tree.
- Project checks: floorplan and scan targets, scan flush (`tests/scan/flush.py`), clock report
  (`scripts/clock_report.tcl`), four-state simulation (`tests/xcheck`, XCHECK PASS on the frozen netlist), pin
  comparison of the two revisions (`scripts/compare_pins.py`, with its test in `tests/pins`; it passes on revision
  A's final DEF against revision B's tree database, 163 pins).
- CI (`.ci/run`) passed on clean clones of commits 2b1185f and 580e1e3 with an empty HOME: 7 of 7 steps each.

Open (each is listed in `signoff/pending` or below):

- Electrical (`tpscan_a:electrical`): the third sign-off run reads slew over the limit on 30 pins at the slow corner
  (worst at the power unit's `power1_4` registers, 3.05 ns against 2.51 ns) and 7 at the typical corner (table
  memory 0's data inputs), capacitance over on 20, 4 and 2 pins at the slow, typical and fast corners (a stitch
  register's output at 330 fF against 300 fF, capture memories 2 and 3's outputs up to 92.9 fF against 64 fF), and
  76 ports that meet logic with no buffer between. The flow buffers no port; that and the SRAM output nets are the
  next flow changes.
- Clocks (`tpscan_a:clocks`): clock slew of 175.84 ps against 150 ps at the typical corner on one register clock pin
  (`u_fft.diff_9[12]`); port skew and the rest pass.
- SRAM clock leads (`sram_clock_lead`, `make clock-report` fails): capture memories 0 and 1 and table memory 1 are
  clocked 1.07 to 1.14 ns ahead of their registers at the slow corner, outside 0.5 to 0.9 ns.
- Revision B was placed (+0.006 ns) and got its tree (-0.200 ns), but its global routing did not remove overflow in
  136 extra iterations and was stopped; a probe left 1,937 overflows, most at the bottoms of columns W and M (record
  "Sign-off rebuild of both revisions", section "Revision B"). It has no routed or final database, no sign-off run,
  no pin comparison and no hand-off views this session.
- Revision A's hand-off views were written by `make views` from its final database (19 files: LEF, netlists, GDS,
  SPEF per corner, Liberty and SDC per corner and mode, one corner to a session); no top level has read them.
- Six mutants of sign-off's draw survive the bench, and none has its better test yet: `u_power.spec_peak_bin[3]`
  stuck at 1 in the peak search's reset branch (tps_power.sv:243), `u_finder.divisor[15]` stuck at 0
  (tps_finder.sv:175), `u_demod.u_mer.partial_signal` never reset (tps_mer.sv:281), `~st_req` stuck at 1 in the
  band arbiter's finder grant (tps_band_arbiter.sv:34), and in control logic the FFT's `GEN_RUN` case match stuck at
  1 (tps_fft.sv:104) and the Gardner loop's `preloading` stuck at 0 (tps_gardner.sv:81) (`mutants/mutants.csv` of the
  third sign-off run). The check passes at 26 of 30 and 18 of 20.
- The CI run takes 33 to 39 minutes on this machine, against the 20 minutes aimed at; mutants (200 s) and the placement
  (about 28 minutes at four threads) take most of it.
- The RTL match passes with the 37 registers that synthesis removes listed under `[[retimed]]`; the carrier-loop
  and CORDIC registers behind them (75 in the third sign-off run) never changed in the check's random cycles, so that check did not compare them
  in operation (record "Sign-off rebuild of both revisions", section "Synthesis and the RTL match").
- Placement's legalisation still moves cells by up to 217 um on revision A and 209 um on revision B; the cause was
  not found. The second setup repair after it keeps the placed timing met.
- The power unit's squares are the worst paths on global routes (-4.392 ns before that stage's repair), where
  their nets go round the macro columns; the repair on global routes mends them.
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final` | flow stages of revision A; each keeps its database in `build/tpscan_a/` and runs again only when its inputs' content changes; `repair` (timing repair on the routed database) is used when `FINAL_FROM=repair` |
| `make BLOCK=tpscan_b ...` | the same stages for revision B, from revision A's netlist and chain order, in `build/tpscan_b/` |
| `make views` | hand-off views of `$(BLOCK)` from its final database: LEF, Liberty and SDC per corner and mode, SPEF per corner, netlists and GDS |
| `make compare-pins` | compares the north, south and west pins of the two revisions' final DEFs |
| `make function` | `signoff` lock, design, bench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | revision A to GDS, the whole `signoff` run, and the scan flush, clock report and four-state simulation |

`build/` may be a link to a folder elsewhere; everything rebuilds from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `tpscan.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which also writes `tests/cases/` |
| `tests/` | cases, unit tests of the spectrum, control, demodulator and host groups, the model self-test, the X check, the scan flush |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing and final stages (a Tcl library and per-block files) |
| `scripts/` | outline, floorplan check, clock report, GDS streaming, CI |
| `signoff/` | sign-off configuration per level, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the table of runs, records of the runs that decided something, report excerpts and pictures |
