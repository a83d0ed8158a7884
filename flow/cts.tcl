set block_name $::env(BLOCK)
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/$block_name/setup.tcl
source flow/$block_name/clock.tcl
set_thread_count 8

load_stage place
read_kit_liberty
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. SRAM clock pins are built
# separately, ahead of their registers.
# Obstruction-aware buffering merges each macro column with its channels into one blockage, so the tree served
# the registers in the channels from buffers outside the column: on the first routed revision A a buffer at
# y = 393 um drove leaf buffers and registers of the capture channels at y = 1,311 to 1,417 um (400 fF of wire),
# and sign-off read clock slew over 150 ps on 291 register clock pins, most of them in the channels. Without it,
# the buffers stand where their sinks are and legalisation puts them in the nearest rows.
detach_sram_clocks
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -balance_levels -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the built tree's mean arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_mode func
attach_sram_clocks $sram_clock_lead $sram_clock_tolerance $sram_clock_hang_delay $sram_clock_reach $sram_clock_buffer 3
detailed_placement
estimate_parasitics -placement
report_sram_clocks $build/cts_sram_clocks.txt
report_clock_skew -setup -corner slow > $build/cts_skew.txt

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10
# Setup repair can string long chains of rebuffer cells on a side path and then fail on them; on the first tree
# the chains held 152 cells. They are taken out by name and the repair runs once more from the cleaner netlist.
# remove_buffers with no names would strip every buffer, the clock tree too, so it runs only with a list.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend rebuffers [$inst getName]
  }
}
puts "cts: [llength $rebuffers] rebuffer cells from setup repair"
if {[llength $rebuffers] > 0} {
  remove_buffers {*}$rebuffers
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_passes 10
}
# The second repair can string a chain too: on the tree of commit 42661b4 it left 37 rebuffer cells in series, each
# driving only the next, on the timing integral's path (-0.733 ns after the tree, -0.769 at global route). A
# rebuffer cell with a single load is taken out again, and the last repair may only resize, swap and clone.
set series {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      lappend series [$inst getName]
    }
  }
}
puts "cts: [llength $series] rebuffer cells with a single load after the second setup repair"
if {[llength $series] > 0} {
  remove_buffers {*}$series
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin -max_passes 10 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Shift-mode hold: chains join neighbouring flops on different leaves, which functional mode never times.
read_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
read_mode func

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

global_connect
check_supplies
save_stage cts

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_stage_timing $build/cts_func_timing.txt cts func
read_mode shift
estimate_parasitics -placement
report_stage_timing $build/cts_shift_timing.txt cts shift
