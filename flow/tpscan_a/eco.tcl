# ECO ROUND
# An ECO edits a saved stage database with the commands in ECO_EDITS and saves the result as its own stage.
load_stage $::env(ECO_FROM)
read_kit_liberty
read_mode func
source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage eco
