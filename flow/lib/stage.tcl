# DATABASE PER STAGE
proc load_stage {stage} {
  global build
  set file $build/$stage.odb
  if {![file exists $file]} {
    error "stage: $file is missing; run its stage first"
  }
  read_db $file
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_verilog $build/$stage.v
}

# MODES
proc read_mode {mode} {
  global func_sdc shift_sdc build
  read_constraints [set ${mode}_sdc]
  set_kit_rc
}

proc check_mode {mode} {
  global build
  check_constrained $build/${mode}_check_setup.txt {rst_core_n rst_fab_n}
}
