# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

![Revision A after placement](runs/place_a.png)

## Targets and results

Figures come from commit 55121ad (the CI run on a clean clone: bench, netlist, placement and checks) unless a run says otherwise. Nothing
below is signed off: the clock tree, routing and the full `signoff` run have not been built yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.695 ns, 0.26 ns uncertainty, slow corner, 5% OCV | WNS -0.874 ns, TNS -2.968 ns after placement, ideal clocks (five endpoints in one power-unit sum); -0.258 ns at commit 2474220 | place 4 and place 3 (`runs/02_placement_timing.rst`) |
| fabric clock, setup | 20 ns, 0.5 ns uncertainty | met after placement, ideal clocks | place 4 |
| hold | 50 ps, fast corner | -0.298 ns after placement (SRAM input holds, left to the clock tree) | place 4 |
| shift mode | 40 ns on both clocks | WNS +5.675 ns after placement | place 4 |
| port budgets | smp/tune 3.5 ns, AHB 10 ns, irq 9 ns | written in the SDC by mean clock arrival; `signoff --early` sdc and constrained pass | early run on place 4 |
| spectrum frame | at most 6,300 cycles | 5,632 | bench workload (`FIGURE frame_cycles`) |
| demodulator half | at most 4,200 cycles | 4,136 | bench workload (`FIGURE demod_cycles`) |
| cells | planned 34,000, ceiling 68,000 | 98,630 (1.46 mm2) after pipelining; planned size corrected | `make synth`, `runs/01_first_synthesis.rst` |
| utilization, revision A | 49% | 49.1% of the stitched netlist on 4,280 x 1,640 um | floorplan check on place 4 |
| utilization, revision B | 55% | not built (planned outline 3,815 x 1,640 um) | |
| static IR drop | within 3% a rail | not run | |
| bench | every run passes | 10 of 11 runs pass; rate_err fails (listed) | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 | no score while rate_err fails; diagnostic without it 20 of 30, 17 of 20 | listed |
| sign-off | `SIGNOFF PASS` | not run in full | |

## Status

Closed:

- Specification, interface description, design review table and integration notes (`doc/`).
- The reference model, bit exact for window, FFT, power, stitch, finder, capture and demodulator, and the cases it
  writes.
- RTL of every unit, each with a unit test against the model (`tests/spectrum`, `tests/control`, `tests/demod`,
  `tests/host`), and the top-level testbench of eleven runs.
- Constraints for the `func` and `shift` modes; the flow through synthesis, floorplan, power grid, scan stitching
  (eight chains) and timing-driven placement, with the floorplan and scan check, on revision A.

Open (each is listed in `signoff/pending` or below):

- Placement misses the 0.43 ns allowed before the clock tree by 0.44 ns in one sum of the power unit's partial
  squares; that sum needs a registered carry like the others.
- The demodulator does not acquire symbol-rate errors of plus or minus 4% (bench run rate_err), so the mutant check
  cannot score. Better tests for the remaining mutants need bit-exact MER sums in the cases.
- The capture has no channel filter, so MER with equal neighbours at 1.2 times the symbol rate is not specified or
  tested (design review R2-1).
- Refinement works only below 9,000 kBd.
- Clock tree, routing, GDS, the full `signoff` run, revision B, the hand-off views and the project's own scripts for
  scan flush, skew and pin comparison are not built yet. The block is flat, so there is no flat timing across a
  hierarchy to check.
- The cell count is about three times the plan, mostly in multipliers; the outline follows the measured netlist.

## Tools

The project needs the installed tools below and nothing else: Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, Python 3 with NumPy, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command of this machine. Only a `SIGNOFF PASS` of `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | the test command of every landing (`scripts/ci.sh`): model self-test, `signoff` lock, design, bench and mutants, the flow through placement with its constraint, macro and supply checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place` | flow stages of revision A; each keeps its database in `build/tpscan_a/` and runs again only when its inputs' content changes |
| `make function` | `signoff` lock, design, bench and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make signoff` | the whole `signoff` run of revision A |

`build/` may be a link to a folder elsewhere; everything rebuilds from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `tpscan.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, which also writes `tests/cases/` |
| `tests/` | cases, unit tests of the spectrum, control, demodulator and host groups, the model self-test, the X check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, scan, placement (a Tcl library and per-block files) |
| `scripts/` | outline, floorplan check, CI |
| `signoff/` | sign-off configuration per level, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the table of runs, records of the runs that decided something, report excerpts and pictures |
