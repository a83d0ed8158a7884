set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# LAYOUT VIEWS
proc read_kit_lefs {} {
  global kit sram_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# CORNERS
# The SRAM fast views are characterised at -55 C, the cells at -40 C; both are the kit's fast corner.
proc read_kit_liberty {} {
  global kit sram_masters
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
}

# WIRE PARASITICS
proc set_kit_rc {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
