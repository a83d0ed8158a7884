# PARASITICS AS SIGN-OFF READS THEM
# Sign-off's timing check extracts the routed layout with OpenRCX and the kit's flow rules, with the cut
# resistances of the technology LEF, and reads the result with capacitance scaled for its corners: max RC at the
# slow corner (x1.12), min RC at the fast one (x0.88). The flow estimates and extracts the same way, so that its
# repairs judge the paths that sign-off will judge.
#
# Two faults of the earlier flow are answered here (run record "Extraction and repair at global route"):
# - extract_parasitics alone annotates nothing for timing: a session must write the SPEF and read it back. The
#   repair stage's own extraction and the clock report therefore timed routed nets without their wires.
# - The platform's set_layer_rc gives every via 2 ohm; the technology LEF gives 20 ohm (Via1 to Via4), 4 ohm
#   (TopVia1) and 2.2 ohm (TopVia2).
set rc_corner_scale {slow 1.12 typ 1.0 fast 0.88}

# The kit's layer values with the technology LEF's cut resistances, and each corner's capacitance scale.
proc set_signoff_rc {} {
  set_kit_rc
  set tech [ord::get_db_tech]
  foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} {
      error "parasitics: the technology gives $layer no resistance"
    }
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  # setRC.tcl's values, per micron, scaled by corner
  set layers {Metal1 8.54576E-03 1e-10 Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05}
  foreach name [sta::scenes] {
    if {![dict exists $::rc_corner_scale $name]} {
      error "parasitics: no capacitance scale for corner $name"
    }
    set scale [dict get $::rc_corner_scale $name]
    foreach {layer ohms farads} $layers {
      set_layer_rc -corner $name -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    set_wire_rc -corner $name -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $name -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }
}

# Extract the loaded routed database into SPEF_DIR: the nominal file and one file a corner, whose capacitance unit
# carries the corner's scale. extract_parasitics drops the router's patches from the database, so a session that
# extracts must not save it.
proc write_routed_spef {spef_dir} {
  file mkdir $spef_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef_dir/nominal.spef
  dict for {corner scale} $::rc_corner_scale {
    set in [open $spef_dir/nominal.spef r]
    set out [open $spef_dir/$corner.spef w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "parasitics: unexpected capacitance unit '$line' in $spef_dir/nominal.spef"
        }
        set line "*C_UNIT $scale PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      error "parasitics: $spef_dir/nominal.spef has no capacitance unit"
    }
  }
}

# ROUTED TIMING OF A MODE
# The SDC takes each port budget's reference from the mean clock arrival as it is read, so the mode is read again
# once the routed wires are, and the wires once more for the port loads that the mode sets.
proc read_mode_routed {mode spef_dir} {
  set_signoff_rc
  read_routed_spef $spef_dir
  read_mode $mode
  set_signoff_rc
  read_routed_spef $spef_dir
}

# Read each loaded corner's file.
proc read_routed_spef {spef_dir} {
  foreach corner [sta::scenes] {
    set file $spef_dir/$corner.spef
    if {![file exists $file]} {
      error "parasitics: $file is missing"
    }
    read_spef -corner $corner $file
  }
}
