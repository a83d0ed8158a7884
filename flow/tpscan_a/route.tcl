# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GLOBAL ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ANTENNAS AND DETAILED ROUTING
set antenna_diode sg13g2_antennanp
set route_end_iteration 64
