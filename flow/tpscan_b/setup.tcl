# Revision B: revision A's netlist, macros, pins and chains, with the east edge moved west to 55% utilization.
# Everything that this file does not set is revision A's.
source flow/tpscan_a/setup.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tpscan_b"}]

# OUTLINE
# scripts/outline.tcl gives both widths from the one netlist; revision A's setup keeps them side by side.
set die_width $revision_b_die_width
set target_utilization $revision_b_utilization

# SCAN
# The chains are revision A's, in revision A's order (flow/lib/scan_order.tcl), so that the stitched netlist is
# the same. Stitched only after global placement, as in revision A, they ran 2.53 m from flop to flop against
# revision A's 0.39 m, since nothing held revision A's neighbours together (run record "Revision B with its chains
# placed"). The scan data inputs are therefore joined right after the flops are replaced, before the power grid and
# placement, and the placement stage then joins the scan enables and checks the order.
set scan_chain_order build/tpscan_a/chains.txt
# Scripts that read a saved database source this file without the flow library, and some source it twice.
if {[info commands replace_scan_flops] ne "" && [info commands replace_scan_flops_only] eq ""} {
  rename replace_scan_flops replace_scan_flops_only
}
proc replace_scan_flops {} {
  global scan_chain_order build
  replace_scan_flops_only
  stitch_scan_data_in_order $scan_chain_order $build/chains.txt
}
proc stitch_scan_chains {chain_file} {
  connect_scan_enables
  check_scan_order $chain_file
}

# PLACEMENT
# The core loses a tenth of its width while the macros, channels and corridors stay, so that revision A's padding of
# one site a side filled 66.9% of the free area, above the density target. The placer then spread the cells evenly
# over the whole core and the tree stage's global route did not converge. Without padding the cells fill 53.3%, close
# to revision A's 55.3%; the routability mode then widens cells where the estimate crowds. On probes from this
# floorplan, this setting gave the shortest wire of the three tried (record "Closure rebuild of both revisions",
# section "Revision B placement").
set place_padding 0
set place_density 0.62
set place_routability_driven 1
