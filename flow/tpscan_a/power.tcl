# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 stripes are the block's supply pins; the top level feeds them from TopMetal2 where it crosses them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 is the only signal layer that crosses an SRAM, so each one gets few straps joining its Metal4 VDD!,
# VDDARRAY! and VSS! pins to the TopMetal1 stripes above. VDD! covers only the periphery at the pin edge and
# VDDARRAY! only the array, so the VDD offsets and pitch put a strap over each region in R0 and in MX.
foreach {master vdd_offset vss_offset pitch width} {
  RM_IHPSG13_2P_512x32_c2_bm_bist 10.0 58.0 96.0 4.0
  RM_IHPSG13_1P_512x64_c2_bm_bist 10.0 46.0 72.0 4.0
  RM_IHPSG13_1P_64x64_c2_bm_bist   5.0 18.0 26.0 3.0
} {
  define_pdn_grid -macro -name $master -cells $master -voltage_domains CORE -halo 0 -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -nets VDD -width $width -pitch $pitch -offset $vdd_offset
  add_pdn_stripe -grid $master -layer Metal5 -nets VSS -width $width -pitch $pitch -offset $vss_offset
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
