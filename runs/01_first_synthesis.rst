First full synthesis and the equalizer length
=============================================

The first synthesis of the whole RTL (``make synth``, Yosys with the flow's mapping on the slow library, hierarchy
kept through mapping) gave 105,141 cells at EQ_TAPS = 4, against the plan's 34,000. We then set EQ_TAPS = 3, the
allowed value nearest the plan, and turned on Booth encoding of the multipliers. The same run gave 91,461 cells and
1.32 mm2 of cell area (``build/tpscan_a/synth_stat.txt``)::

   91461 1.32E+06 cells
   Chip area for module '\tpscan': 1320747.838200

Cells per unit against the architecture's estimates (``build/tpscan_a/synth_units.txt``, cells of each instance
with its submodules):

======================== ========= ========= ===========================================================
unit                     estimate  measured  main contents
======================== ========= ========= ===========================================================
demodulator              15,000    32,169    Farrow interpolator, 3-tap T/2 equalizer, CORDIC, MER sums
capture                  6,500     21,052    NCO mixer, three-stage CIC, cubic resampler, squarer
FFT                      7,000     9,526     butterfly, twiddle table
power                    2,200     6,455     four squarers, averaging adders
finder                   2,500     5,614     smoothing, floor, edges, divider
sequencer                800       5,186     phases, rate divider and multiplier, statistics
host                     2,200     3,626     AHB-Lite slave, registers, handshakes, snapshot
window                   1,500     3,572     Hann table, two multipliers
stitch                   1,200     1,717     log2
intake                   600       323
arbiters, switch, pins             3,116     memory arbiters, capture switch, SRAM pin registers
======================== ========= ========= ===========================================================

The multipliers decide the count. This kit has no full-adder cell, so a 12 x 12 multiplier maps to about 960
cells, and the block holds about 60 of them at full rate. With three taps the count stays far from 34,000, so the
planned size in the specification is corrected to the measured one, as the architecture's sizing rule says. The
design was neither padded nor cut. The count is still under the locked ceiling of 68,000 times 1.5 for the
synthesised netlist.

Booth encoding cost the FFT 0.56 ns of pre-layout slack in a separate synthesis of that unit (0.96 ns without,
0.40 ns with, no wires), which repair can absorb, and saved about a tenth of the cells.

Not run here: a count at 5 and 6 taps of the whole block (the demodulator alone gave 35,152 cells at 3 taps and
50,612 at 6 in its own synthesis).
