# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set sram_clock_lead 0.7            ;# SRAM clock ahead of its interface registers, slow corner, ns
set sram_clock_tolerance 0.1
set sram_clock_buffer sg13g2_buf_8
set sram_clock_hang_delay 0.25       ;# first guess, measured afterwards
set sram_clock_reach 800.0
set clock_gate_master sg13g2_slgcp_1  ;# the units' clock gates (RTL wrappers)

# TIMING REPAIR AFTER THE TREE
set setup_margin 0.05
set hold_margin 0.05
set repair_slew_margin 20           ;# percent of each limit kept free by the routed repair
set repair_cap_margin 20
set clock_slew_target 0.14          ;# ns at the typical corner, below sign-off's 150 ps on register clock pins
set clock_move_reach 200.0          ;# um from a slow clock driver to its loads' centre beyond which it moves there

# SRAM CLOCK LEAD AT SIGN-OFF
# The read path gains the lead and the SRAM's input holds keep it; outside this window one of the two binds.
array set sram_clock_lead_window_ns {min 0.5 max 0.9}
