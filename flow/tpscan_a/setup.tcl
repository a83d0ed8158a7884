set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tpscan_a"}]
set func_sdc constraints/tpscan_func.sdc
set shift_sdc constraints/tpscan_shift.sdc

# OUTLINE
# scripts/outline.tcl gives the width that the netlist needs at 49% utilization for this height. The first full
# netlist (3.17 mm2 of cells and macros) sets the height for about 2.5:1, and revision B moves only the east edge.
set die_width 4458.7
set die_height 1640.0
set core_margin 16.0                    ;# with the halo, column W meets the core edge and leaves no row beside it
set revision_a_utilization 49.0
set target_utilization $revision_a_utilization
set revision_b_utilization 55.0
set revision_b_die_width 3975.8       ;# from the same netlist at 55%; macros and pins must lie inside it

# FLOORPLAN
set row_height 3.78                  ;# the kit's CoreSite
set site_width 0.48
set macro_halo 4.0                   ;# rows cut around every SRAM
set channel_density 40.0             ;# placement ceiling in the channels between facing SRAMs, percent
# The west corridor opens the west ends of column W's channels, which the core edge closed.
set column_west_x {W 120.0 M 1045.0 E 1970.0}
set column_width 785.0

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set ahb_pin_span {120.0 905.0}
set channelizer_pin_span {1045.0 1830.0}
set west_corridor {16.0 120.0}
set fabric_corridor {905.0 1045.0}
set core_corridor {1830.0 1970.0}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5

# SCAN
set scan_chain_count 8
set scan_first_stage_pattern {*.stage1*}

# PLACEMENT
set place_density 0.60
set place_padding 1                   ;# sites added on each side of every cell
set place_routability_driven 0
set port_buffer sg13g2_buf_4          ;# the port drivers' size in the constraints
