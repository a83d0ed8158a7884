# Sign-off limits of the transponder scanner and MER meter, revision A (full outline).
# From the specification: slow corner 1.08 V 125 C with 5% OCV, hold also at the fast corner.
kind = "block"
kit = "ihp-sg13g2"
cells = 68000                      # ceiling: twice the planned 34,000 cells

[limits]
ir_drop_pct = 3                    # static drop within 3% per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the top level

[timing]
max_delay_ns = 8.695               # bound on any crossing or asynchronous input: one core period

# Functional mode: core clock 115 MHz, fabric clock 50 MHz, asynchronous to each other.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift mode: both clocks at 25 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Channelizer interface, on clk_core; the channelizer abuts the south edge.
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tune_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite slave, on clk_fab; the fabric master is across the die.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Interrupt, on clk_fab, west edge.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port and every mode: drivers and loads only.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput, from the bench's workload lines 'FIGURE frame_cycles N' and 'FIGURE demod_cycles N'.
[[goal]]
figure = "bench_max_frame_cycles"  # spectrum frame period, samples valid every cycle
max = 6300

[[goal]]
figure = "bench_max_demod_cycles"  # demodulator time for one buffer half, acquire and measure passes
max = 4200
