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
# The SRAM fast views are characterised at -55 C, the cells at -40 C; both are the kit's fast corner. Placement and
# the tree judge the slow and fast corners; the repair stages add the typical one, whose Liberty limits (an SRAM
# input's slew, for one) are tighter than the slow corner's and are judged by sign-off too.
array set kit_cell_corner {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m40C}
array set kit_sram_corner {slow 1p08V_125C typ 1p20V_25C fast 1p32V_m55C}
proc read_kit_liberty {{corners {slow fast}}} {
  global kit sram_masters kit_cell_corner kit_sram_corner
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$kit_cell_corner($corner).lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_${corner}_$kit_sram_corner($corner).lib
    }
  }
}

# WIRE PARASITICS
proc set_kit_rc {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
