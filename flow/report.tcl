# stage figures: setup and hold at each corner, area
proc report_stage {stage} {
  puts "$stage: figures"
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner {slow fast} {
    puts "$stage: $corner corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  }
}
