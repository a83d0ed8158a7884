# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

![Revision A after the clock tree](runs/cts_a.png)

## Targets and results

Figures come from commit 3080b70, whose CI run on a clean clone passed all five steps (bench, coverage, mutants,
netlist, placement and checks), and from the tree stage run on the same netlist and flow (record "Clock tree of
revision A"). Nothing below is signed off: global routing did not converge, and detailed routing, GDS and the
full `signoff` run have not run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.695 ns, 0.26 ns uncertainty, slow corner, 5% OCV | WNS -0.553 ns, TNS -0.787 ns after placement (ideal clocks, goal -0.43 ns); -1.128 ns, TNS -13.806 ns after the tree and hold repair | place 5, tree 1 (`runs/03_clock_tree.rst`) |
| fabric clock, setup | 20 ns, 0.5 ns uncertainty | met after the tree | tree 1 |
| hold | 50 ps, fast corner | +0.017 ns after the tree (1,797 hold buffers) | tree 1 |
| shift mode | 40 ns on both clocks | setup +5.757 ns, hold +0.017 ns after the tree | tree 1 |
| port budgets | smp/tune 3.5 ns, AHB 10 ns, irq 9 ns | written in the SDC by mean clock arrival; `signoff --early` sdc and constrained pass | CI early step |
| SRAM clock lead | about 0.7 ns at the slow corner (0.5 to 0.9 ns) | 0.36 to 0.97 ns, four SRAMs outside (listed) | clock report on tree 1 |
| clock skew | | `clk_core` 1.568 ns slow, 0.922 ns fast over 12,064 registers; insertion 4.0 to 5.6 ns slow | clock report on tree 1 |
| spectrum frame | at most 6,300 cycles | 5,632 | bench workload (`FIGURE frame_cycles`) |
| demodulator half | at most 4,200 cycles | 4,136 | bench workload (`FIGURE demod_cycles`) |
| cells | planned 34,000, ceiling 68,000 | 100,272 (1.48 mm2); planned size corrected | `make synth` |
| utilization, revision A | 49% | 49.4% of the stitched netlist on 4,280 x 1,640 um, 51% with the tree and repair | floorplan check, tree 1 |
| utilization, revision B | 55% | not built (planned outline 3,815 x 1,640 um) | |
| static IR drop | within 3% a rail | not run | |
| bench | every run passes | 12 of 12 runs pass, 24 s | CI on 3080b70 |
| coverage | 90% of lines and branches | 98.9% of lines, 97.8% of branches | CI on 3080b70 |
| mutants | 26 of 30, 14 of 20 | 20 of 30 (listed), 18 of 20 | CI on 3080b70 |
| scan | eight chains, flushed | 302 and 1,723 to 1,724 flops, SCAN FLUSH PASS on the tree netlist | tree 1 |
| crossings | every crossing listed | 10 of 10 items pass on the tree database (scratch configuration) | tree 1 |
| sign-off | `SIGNOFF PASS` | not run in full | |

## Status

Closed:

- Specification, interface description, design review table and integration notes (`doc/`).
- The reference model, bit exact for window, FFT, power, stitch, finder, capture and demodulator (with its
  frequency-aided timing acquisition), and the cases it writes.
- RTL of every unit, each with a unit test against the model (`tests/spectrum`, `tests/control`, `tests/demod`,
  `tests/host`), and the top-level testbench of twelve runs, all passing, with 98.9% line coverage.
- Constraints for the `func` and `shift` modes and the clock domain crossings; the flow through synthesis,
  floorplan, power grid, scan stitching (eight chains), timing-driven placement and the clock tree with the SRAM
  clock hang, setup and hold repair, on revision A. The stages for global routing, detailed routing and the final
  database with its GDS are written (`flow/grt.tcl`, `flow/route.tcl`, `flow/final.tcl`) but have not completed a
  run.
- Project checks: floorplan and scan targets, scan flush (`tests/scan/flush.py`), clock report
  (`scripts/clock_report.tcl`), four-state simulation (`tests/xcheck`).

Open (each is listed in `signoff/pending` or below):

- Timing: placement is 0.12 ns past the 0.43 ns goal in the power unit's sum of squares; after the tree the timing
  loop's configuration fanout into `u_gardner.integral` misses by 1.128 ns, with a chain of rebuffer cells and
  0.83 ns of skew between launch and capture (record "Clock tree of revision A"). The designed clock trunk is not
  built; the tree builder's tree has 4.0 to 5.6 ns of insertion and 1.6 ns of skew.
- SRAM clock leads of four SRAMs are outside 0.5 to 0.9 ns (`sram_clock_lead` in `signoff/pending`).
- Mutants: 20 of 30 against 26; the survivors need bit-exact MER sums in the cases.
- Global routing of the tree database did not converge in the session (over 100 rip-up iterations at two sets of
  layer adjustments; 3,922 GCells of overflow when congestion is allowed, in the macro channels of columns W and M);
  detailed routing, antennas, GDS
  and the full `signoff` run have not completed. Revision B, its equivalence and frozen table, the hand-off views,
  the pin comparison script and RTL freeze are not done.
- The capture has no channel filter, so MER with equal neighbours at 1.2 times the symbol rate is not specified or
  tested (design review R2-1). Refinement works only below 9,000 kBd.
- At +4% symbol-rate error and roll-off 0.2 the model reads within 1.5 dB of the 0% figure in only 9 of 24 halves (8PSK locks in 6); roll-off 0.35 and -4% are within it.
- The cell count is about three times the plan, mostly in multipliers; the outline follows the measured netlist.
- The block is flat, so there is no flat timing across a hierarchy to check.

## Tools

The project needs the installed tools below and nothing else: Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command of this machine. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the test command of every landing (`scripts/ci.sh`): model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages of revision A; each keeps its database in `build/tpscan_a/` and runs again only when its inputs' content changes |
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
