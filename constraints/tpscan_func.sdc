# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# TEST CONTROLS
# Functional mode: scan muxes select D, clock gates follow their enables and the reset synchronisers are in use.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronisers drive the flops, not the reset pins.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] tpscan_common.sdc]
