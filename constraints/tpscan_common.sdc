# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK CROSSINGS
# The clocks are asynchronous. Every crossing is a four-phase handshake or a synchroniser with held data, so only
# the delay of each path is bounded, to one core period, and hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# RESET PINS
# The reset pins are asynchronous. They reach the reset synchronisers, the raw-reset address-phase register of the
# host and, in test mode, every flop; the path is bounded to one core period and hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# Assertion is asynchronous and release is synchronised, so no hold check applies to the pin.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# CHANNELIZER
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.5 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {tune_strobe tune_word[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tune_strobe tune_word[*]}]

# AHB-LITE SLAVE
set fab_outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 10.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# INTERRUPT
set_output_delay {*}$fab_outside -max 9.0 [get_ports irq]
set_output_delay {*}$fab_outside -min 0.0 [get_ports irq]

# SCAN PORTS
# Chain 0 holds the fabric-domain flops and chains 1 to 7 the core-domain flops. A quarter of the chain clock's
# period is left to the tester on each side.
foreach {clock chains} {clk_fab {0} clk_core {1 2 3 4 5 6 7}} {
  set outside [at_mean_arrival $clock]
  set budget [expr {[get_property [get_clocks $clock] period] / 4.0}]
  foreach chain $chains {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}
