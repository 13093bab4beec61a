set report $::env(STAGE_OUT).timing.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_design_area
