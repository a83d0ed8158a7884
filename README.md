# tpscan

tpscan is the installer transponder scanner and MER meter of an LNB digital channel-stacking switch. It steps the
channelizer across 950 to 2150 MHz, builds a 4,096-bin band spectrum from Hann-windowed 1,024-point FFTs averaged
over up to 16 frames, finds the carriers and their symbol rates, and then captures and demodulates each carrier
(QPSK or 8PSK, 1 to 45 MBd) to measure its MER. Software reaches it through a 32-bit AHB-Lite slave. It is one flat
block in IHP SG13G2 at 115 MHz with twelve SRAMs, built twice: revision A on the full outline at 49% utilization and
revision B with the east edge moved west to 55%.

![Revision A after placement](runs/place_a.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
