# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# TEST CONTROLS
# Shift mode: every scan mux selects SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins drive the flops directly, past the synchronisers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds both resets inactive while the chains shift; they act only in capture.
set_case_analysis 1 [get_ports {rst_core_n rst_fab_n}]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] tpscan_common.sdc]
