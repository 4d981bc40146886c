proc scene_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [list $worst $total]
}

# setup at the slow corner, hold at the fast one, both with the SDC's derates and uncertainty
proc write_reports {dir} {
  global slow_corner fast_corner

  estimate_parasitics -placement

  lassign [scene_slack $slow_corner max] setup_wns setup_tns
  lassign [scene_slack $fast_corner min] hold_wns hold_tns
  set summary [open $dir/summary.rpt w]
  puts $summary [format "setup %s wns %.3f tns %.3f" $slow_corner $setup_wns $setup_tns]
  puts $summary [format "hold %s wns %.3f tns %.3f" $fast_corner $hold_wns $hold_tns]
  puts $summary "cells [llength [get_cells *]]"
  close $summary

  report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -format end > $dir/setup_endpoints.rpt
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {fanout cap slew} > $dir/setup_paths.rpt
  report_checks -path_delay min -scenes $fast_corner -group_path_count 5 > $dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  utl::redirectFileBegin $dir/area.rpt
  report_design_area
  utl::redirectFileEnd
  report_cell_usage -file $dir/cells.rpt

  puts [exec cat $dir/summary.rpt]
  puts [exec cat $dir/area.rpt]
}

# slack on global-route parasitics
proc write_reports_routed {dir stage} {
  global slow_corner fast_corner
  lassign [scene_slack $slow_corner max] setup_wns setup_tns
  lassign [scene_slack $fast_corner min] hold_wns hold_tns
  set summary [open $dir/${stage}_summary.rpt w]
  puts $summary [format "setup %s wns %.3f tns %.3f" $slow_corner $setup_wns $setup_tns]
  puts $summary [format "hold %s wns %.3f tns %.3f" $fast_corner $hold_wns $hold_tns]
  puts $summary "cells [llength [get_cells *]]"
  close $summary
  report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {fanout cap slew} > $dir/${stage}_setup_paths.rpt
  report_checks -path_delay min -scenes $fast_corner -group_path_count 5 > $dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt
  puts [exec cat $dir/${stage}_summary.rpt]
}
