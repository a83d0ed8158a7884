# TIMING PER CORNER
# Setup at the slow corner and hold at the fast corner, with the worst paths of each.
proc report_stage_timing {file stage mode} {
  set setup_wns [sta::worst_slack -corner slow -max]
  set setup_tns [sta::total_negative_slack -corner slow -max]
  set hold_wns [sta::worst_slack -corner fast -min]
  set hold_tns [sta::total_negative_slack -corner fast -min]
  set summary [format "%s %s: setup slow WNS %.3f TNS %.3f ns, hold fast WNS %.3f TNS %.3f ns" \
    $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary
  set stream [open $file w]
  puts $stream $summary
  close $stream
  report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -corner fast -path_delay min -group_path_count 5 >> $file
  report_design_area >> $file
}
