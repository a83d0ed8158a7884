set block_name $::env(BLOCK)
set stage $::env(STAGE)
set mode $::env(MODE)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
set_thread_count 4

load_stage $stage
read_kit_liberty
read_mode $mode
check_mode $mode
estimate_parasitics -placement

report_stage_timing $build/${stage}_${mode}_timing.txt $stage $mode
