source flow/settings.tcl
read_db $::env(FLOW_BUILD)/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/stage_reports.tcl
set reports $::env(FLOW_BUILD)/reports

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/final.spef
}

# REPORTS
write_corner_slack $reports/12_slack.txt
report_clock_skew -setup -digits 1 > $reports/12_clock_skew.txt
report_clock_skew -hold -digits 1 >> $reports/12_clock_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/12_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/12_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_electrical.txt
source flow/path_summary.tcl
write_path_summary $reports/12_worst_paths.txt 200
write_area $reports/12_area.txt
