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
# over the whole core and the tree stage's global route did not converge. Without padding the cells fill 54%, close
# to revision A's 56%.
# The routability mode is off, as in revision A. On the present netlist it inflated cells through 706 of the global
# placer's 1,107 iterations, ended at a weighted congestion of 1.18, and spread the cells over the whole core: 5.89 m
# of legalised HPWL against revision A's 5.41 m, and a global route of 10.30 m that needed 44 extra iterations and
# detoured tree and reset nets by over 1 ns. With the mode off the same floorplan placed in 476 iterations at 5.08 m
# and +0.110 ns, and its first global-route pass (no extra iterations) gave 7.53 m of wire against 8.48 m (run record
# "Revision A's sign-off ECO and revision B's placement").
set place_padding 0
set place_density 0.62
set place_routability_driven 0
